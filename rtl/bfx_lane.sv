// ============================================================================
// bfx_lane.sv : weight, phase ramp and data path of one lane
// ============================================================================

module bfx_lane
  import bfx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // slope bus
  input  logic                   slope_valid,
  input  logic [2:0]             slope_pair,
  input  logic [PHASE_WIDTH-1:0] slope_value,

  // issue
  input  logic                   issue_valid,
  input  logic [2:0]             issue_sub,
  input  logic                   issue_tone0,
  input  logic                   issue_odd,
  input  logic [4:0]             issue_k,

  // weight fill
  input  logic                   fill_valid,
  input  logic                   fill_slot,
  input  logic                   fill_quad,
  input  logic [127:0]           weight_rdata,

  // layer map and tone
  input  logic [15:0]            layer_map,
  input  logic [127:0]           tone_word,

  // phasor table
  output logic [7:0]             phasor_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // only the top W bits of each half are used
  input  logic [31:0]            phasor_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // samples
  output logic                   sample_valid,
  output logic [3:0]             sample_tag,
  output logic [31:0]            sample_data
);

  localparam int W             = WEIGHT_WIDTH;

  // operand splits of the two-stage products
  localparam int PHASOR_LOW    = W / 2;
  localparam int PHASOR_HIGH   = W - PHASOR_LOW;
  localparam int COMBINED_LOW  = (W + 1) / 2;
  localparam int COMBINED_HIGH = W + 1 - COMBINED_LOW;
  localparam int ROTOR_UPPER   = W + PHASOR_HIGH + 1;
  localparam int ROTOR_LOWER   = W + PHASOR_LOW + 2;
  localparam int MIX_UPPER     = 16 + COMBINED_HIGH + 1;
  localparam int MIX_LOWER     = 16 + COMBINED_LOW + 2;

  // interpolation factors K[k] = (1024 k + 12) div 24, ten bits
  function automatic logic [319:0] factor_table();
    logic [319:0] factors;
    factors = '0;
    for (int k = 0; k < GROUP_TONES; k++) begin
      factors[10*k +: 10] = 10'((1024 * k + GROUP_TONES / 2) / GROUP_TONES);
    end
    return factors;
  endfunction

  localparam logic [319:0] FACTORS = factor_table();

  // trailing zero bits of CENTER_BIN, which every start phase shares
  function automatic int zero_bits();
    int count;
    count = 0;
    while (count < PHASE_WIDTH && !CENTER_BIN[count]) begin
      count++;
    end
    return count;
  endfunction

  localparam int START_ZEROS = zero_bits();
  localparam int START_BITS  = PHASE_WIDTH - START_ZEROS;

  localparam logic signed [W-1:0]  WEIGHT_MAX   = {1'b0, {(W-1){1'b1}}};
  localparam logic signed [W-1:0]  WEIGHT_MIN   = {1'b1, {(W-1){1'b0}}};
  localparam logic signed [W+2:0]  COMBINED_MAX = (W+3)'(2 ** W - 1);
  localparam logic signed [W+2:0]  COMBINED_MIN = -(W+3)'(2 ** W);
  localparam logic signed [W+19:0] SAMPLE_MAX   = (W+20)'(32767);
  localparam logic signed [W+19:0] SAMPLE_MIN   = -(W+20)'(32768);

  // ==========================================================================
  // Slope shadows
  // ==========================================================================

  logic                   slope_load;
  logic [2:0]             slope_index;
  logic [PHASE_WIDTH-1:0] slope_held;
  logic [START_BITS-1:0]  slope_scaled;
  logic [START_BITS-1:0]  slope_start;
  logic                   slope_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slope_load <= 1'b0;
    end else begin
      slope_load <= slope_valid;
    end
  end

  bfx_clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (slope_valid),
    .test_enable (scan_en),
    .gated_clk   (slope_clk)
  );

  always_ff @(posedge slope_clk) begin
    slope_index <= slope_pair;
    slope_held  <= slope_value;
  end

  // start phase, -CENTER_BIN * slope by shift and add
  always_comb begin
    slope_scaled = '0;
    for (int i = START_ZEROS; i < PHASE_WIDTH; i++) begin
      if (CENTER_BIN[i]) begin
        slope_scaled = slope_scaled + START_BITS'(slope_held << (i - START_ZEROS));
      end
    end
    slope_start = -slope_scaled;
  end

  // ==========================================================================
  // Issue: phase accumulators, weight cache, layers
  // ==========================================================================

  logic [PHASE_WIDTH-1:0] shadow_slope [LANE_SUBS];
  logic [START_BITS-1:0]  shadow_start [LANE_SUBS];
  logic [PHASE_WIDTH-1:0] accumulator  [LANE_SUBS];
  logic [PHASE_WIDTH-1:0] active_slope [LANE_SUBS];
  logic [1:0]             layer        [LANE_SUBS];
  logic [2*W-1:0]         slot_a       [LANE_SUBS];
  logic [2*W-1:0]         slot_b       [LANE_SUBS];

  logic [PHASE_WIDTH-1:0] phase;
  logic [PHASE_WIDTH-1:0] step;
  logic [PHASE_WIDTH-1:0] phase_next;

  // phase of this visit
  always_comb begin
    phase      = issue_tone0 ? {shadow_start[issue_sub], START_ZEROS'(0)} : accumulator[issue_sub];
    step       = issue_tone0 ? shadow_slope[issue_sub] : active_slope[issue_sub];
    phase_next = phase + step;
  end

  assign phasor_addr = phase[PHASE_WIDTH-3 -: 8];

  for (genvar s = 0; s < LANE_SUBS; s++) begin : g_sub
    logic                   visit;
    logic                   shadow_clk;
    logic                   accumulator_clk;
    logic                   active_clk;
    logic [PHASE_WIDTH-1:0] shadow_slope_q;
    logic [START_BITS-1:0]  shadow_start_q;
    logic [PHASE_WIDTH-1:0] accumulator_q;
    logic [PHASE_WIDTH-1:0] active_slope_q;
    logic [1:0]             layer_q;

    assign visit = issue_valid && (issue_sub == 3'(s));

    bfx_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (slope_load && (slope_index == 3'(s))),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    bfx_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (visit),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk)
    );

    bfx_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (visit && issue_tone0),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow_slope_q <= slope_held;
      shadow_start_q <= slope_start;
    end

    always_ff @(posedge accumulator_clk) begin
      accumulator_q <= phase_next;
    end

    always_ff @(posedge active_clk) begin
      active_slope_q <= shadow_slope_q;
    end

    // layer of the symbol, taken at its tone-0 visit
    always_ff @(posedge clk) begin
      if (visit && issue_tone0) begin
        layer_q <= layer_map[2*s +: 2];
      end
    end

    assign shadow_slope[s] = shadow_slope_q;
    assign shadow_start[s] = shadow_start_q;
    assign accumulator[s]  = accumulator_q;
    assign active_slope[s] = active_slope_q;
    assign layer[s]        = layer_q;
  end

  // Weight cache. Slots a and b alternate as low and high group, so a fill
  // overwrites the low group of a subarray only after its last visit with it.
  for (genvar q = 0; q < 2; q++) begin : g_quad
    logic           a_clk;
    logic           b_clk;
    logic [2*W-1:0] a_q [4];
    logic [2*W-1:0] b_q [4];

    bfx_clock_gate u_a_gate (
      .clk         (clk),
      .enable      (fill_valid && !fill_slot && (fill_quad == 1'(q))),
      .test_enable (scan_en),
      .gated_clk   (a_clk)
    );

    bfx_clock_gate u_b_gate (
      .clk         (clk),
      .enable      (fill_valid && fill_slot && (fill_quad == 1'(q))),
      .test_enable (scan_en),
      .gated_clk   (b_clk)
    );

    always_ff @(posedge a_clk) begin
      for (int f = 0; f < 4; f++) begin
        a_q[f] <= {weight_rdata[32*f+31 -: W], weight_rdata[32*f+15 -: W]};
      end
    end

    always_ff @(posedge b_clk) begin
      for (int f = 0; f < 4; f++) begin
        b_q[f] <= {weight_rdata[32*f+31 -: W], weight_rdata[32*f+15 -: W]};
      end
    end

    for (genvar f = 0; f < 4; f++) begin : g_field
      assign slot_a[4*q+f] = a_q[f];
      assign slot_b[4*q+f] = b_q[f];
    end
  end

  // ==========================================================================
  // Stage 1: issue
  // ==========================================================================

  logic                stage1_valid;
  logic [2:0]          stage1_sub;
  logic                stage1_tone0;
  logic [4:0]          stage1_k;
  logic [1:0]          stage1_quadrant;
  logic signed [W-1:0] stage1_low_re;
  logic signed [W-1:0] stage1_low_im;
  logic signed [W-1:0] stage1_high_re;
  logic signed [W-1:0] stage1_high_im;

  logic [2*W-1:0] weight_low;
  logic [2*W-1:0] weight_high;

  assign weight_low  = issue_odd ? slot_b[issue_sub] : slot_a[issue_sub];
  assign weight_high = issue_odd ? slot_a[issue_sub] : slot_b[issue_sub];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_sub      <= issue_sub;
    stage1_tone0    <= issue_tone0;
    stage1_k        <= issue_k;
    stage1_quadrant <= phase[PHASE_WIDTH-1 -: 2];
    stage1_low_re   <= weight_low[W-1:0];
    stage1_low_im   <= weight_low[2*W-1:W];
    stage1_high_re  <= weight_high[W-1:0];
    stage1_high_im  <= weight_high[2*W-1:W];
  end

  // ==========================================================================
  // Stage 2: phasor read, weight difference
  // ==========================================================================

  logic                stage2_valid;
  logic [2:0]          stage2_sub;
  logic                stage2_tone0;
  logic [1:0]          stage2_quadrant;
  logic signed [W-1:0] stage2_cos;
  logic signed [W-1:0] stage2_sin;
  logic signed [W:0]   stage2_delta_re;
  logic signed [W:0]   stage2_delta_im;
  logic signed [W-1:0] stage2_low_re;
  logic signed [W-1:0] stage2_low_im;
  logic [9:0]          stage2_factor;

  logic signed [W:0] delta_re;
  logic signed [W:0] delta_im;

  assign delta_re = stage1_high_re - stage1_low_re;
  assign delta_im = stage1_high_im - stage1_low_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_sub      <= stage1_sub;
    stage2_tone0    <= stage1_tone0;
    stage2_quadrant <= stage1_quadrant;
    stage2_cos      <= phasor_rdata[15 -: W];
    stage2_sin      <= phasor_rdata[31 -: W];
    stage2_delta_re <= delta_re;
    stage2_delta_im <= delta_im;
    stage2_low_re   <= stage1_low_re;
    stage2_low_im   <= stage1_low_im;
    stage2_factor   <= FACTORS[10*stage1_k +: 10];
  end

  // ==========================================================================
  // Stage 3: quadrant, interpolation multiply
  // ==========================================================================

  logic                stage3_valid;
  logic [2:0]          stage3_sub;
  logic                stage3_tone0;
  logic signed [W-1:0] stage3_phasor_re;
  logic signed [W-1:0] stage3_phasor_im;
  logic signed [W+5:0] stage3_upper_re;
  logic signed [W+5:0] stage3_upper_im;
  logic signed [W+5:0] stage3_lower_re;
  logic signed [W+5:0] stage3_lower_im;
  logic signed [W-1:0] stage3_low_re;
  logic signed [W-1:0] stage3_low_im;

  logic signed [W-1:0] minus_cos;
  logic signed [W-1:0] minus_sin;
  logic signed [W-1:0] phasor_re;
  logic signed [W-1:0] phasor_im;
  logic signed [5:0]   factor_upper;
  logic signed [5:0]   factor_lower;
  logic signed [W+5:0] upper_re;
  logic signed [W+5:0] upper_im;
  logic signed [W+5:0] lower_re;
  logic signed [W+5:0] lower_im;

  // saturating negation
  assign minus_cos = (stage2_cos == WEIGHT_MIN) ? WEIGHT_MAX : -stage2_cos;
  assign minus_sin = (stage2_sin == WEIGHT_MIN) ? WEIGHT_MAX : -stage2_sin;

  always_comb begin
    case (stage2_quadrant)
      2'd0: begin
        phasor_re = stage2_cos;
        phasor_im = stage2_sin;
      end
      2'd1: begin
        phasor_re = minus_sin;
        phasor_im = stage2_cos;
      end
      2'd2: begin
        phasor_re = minus_cos;
        phasor_im = minus_sin;
      end
      default: begin
        phasor_re = stage2_sin;
        phasor_im = minus_cos;
      end
    endcase
  end

  // d * K split in two halves of K
  assign factor_upper = $signed({1'b0, stage2_factor[9:5]});
  assign factor_lower = $signed({1'b0, stage2_factor[4:0]});
  assign upper_re     = stage2_delta_re * factor_upper;
  assign upper_im     = stage2_delta_im * factor_upper;
  assign lower_re     = stage2_delta_re * factor_lower;
  assign lower_im     = stage2_delta_im * factor_lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_sub       <= stage2_sub;
    stage3_tone0     <= stage2_tone0;
    stage3_phasor_re <= phasor_re;
    stage3_phasor_im <= phasor_im;
    stage3_upper_re  <= upper_re;
    stage3_upper_im  <= upper_im;
    stage3_lower_re  <= lower_re;
    stage3_lower_im  <= lower_im;
    stage3_low_re    <= stage2_low_re;
    stage3_low_im    <= stage2_low_im;
  end

  // ==========================================================================
  // Stage 4: interpolation add
  // ==========================================================================

  logic                stage4_valid;
  logic [2:0]          stage4_sub;
  logic                stage4_tone0;
  logic signed [W-1:0] stage4_weight_re;
  logic signed [W-1:0] stage4_weight_im;
  logic signed [W-1:0] stage4_phasor_re;
  logic signed [W-1:0] stage4_phasor_im;

  logic signed [W+10:0] scaled_re;
  logic signed [W+10:0] scaled_im;
  logic signed [W-1:0]  weight_re;
  logic signed [W-1:0]  weight_im;

  assign scaled_re = ((W+11)'(stage3_upper_re) <<< 5) + (W+11)'(stage3_lower_re) + (W+11)'(512);
  assign scaled_im = ((W+11)'(stage3_upper_im) <<< 5) + (W+11)'(stage3_lower_im) + (W+11)'(512);
  assign weight_re = stage3_low_re + W'(scaled_re >>> 10);
  assign weight_im = stage3_low_im + W'(scaled_im >>> 10);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_sub       <= stage3_sub;
    stage4_tone0     <= stage3_tone0;
    stage4_weight_re <= weight_re;
    stage4_weight_im <= weight_im;
    stage4_phasor_re <= stage3_phasor_re;
    stage4_phasor_im <= stage3_phasor_im;
  end

  // ==========================================================================
  // Stage 5: w * p, partial sums
  // ==========================================================================

  logic                          stage5_valid;
  logic [2:0]                    stage5_sub;
  logic                          stage5_tone0;
  logic signed [ROTOR_UPPER-1:0] stage5_upper_re;
  logic signed [ROTOR_UPPER-1:0] stage5_upper_im;
  logic signed [ROTOR_LOWER-1:0] stage5_lower_re;
  logic signed [ROTOR_LOWER-1:0] stage5_lower_im;

  logic signed [PHASOR_HIGH-1:0] phasor_re_upper;
  logic signed [PHASOR_HIGH-1:0] phasor_im_upper;
  logic signed [PHASOR_LOW:0]    phasor_re_lower;
  logic signed [PHASOR_LOW:0]    phasor_im_lower;
  logic signed [ROTOR_UPPER-1:0] rotor_upper_re;
  logic signed [ROTOR_UPPER-1:0] rotor_upper_im;
  logic signed [ROTOR_LOWER-1:0] rotor_lower_re;
  logic signed [ROTOR_LOWER-1:0] rotor_lower_im;

  assign phasor_re_upper = stage4_phasor_re[W-1:PHASOR_LOW];
  assign phasor_im_upper = stage4_phasor_im[W-1:PHASOR_LOW];
  assign phasor_re_lower = $signed({1'b0, stage4_phasor_re[PHASOR_LOW-1:0]});
  assign phasor_im_lower = $signed({1'b0, stage4_phasor_im[PHASOR_LOW-1:0]});

  assign rotor_upper_re = stage4_weight_re * phasor_re_upper - stage4_weight_im * phasor_im_upper;
  assign rotor_upper_im = stage4_weight_re * phasor_im_upper + stage4_weight_im * phasor_re_upper;
  assign rotor_lower_re = stage4_weight_re * phasor_re_lower - stage4_weight_im * phasor_im_lower;
  assign rotor_lower_im = stage4_weight_re * phasor_im_lower + stage4_weight_im * phasor_re_lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5_sub      <= stage4_sub;
    stage5_tone0    <= stage4_tone0;
    stage5_upper_re <= rotor_upper_re;
    stage5_upper_im <= rotor_upper_im;
    stage5_lower_re <= rotor_lower_re;
    stage5_lower_im <= rotor_lower_im;
  end

  // ==========================================================================
  // Stage 6: w * p, rounding to Q2.(W-1), layer select
  // ==========================================================================

  logic               stage6_valid;
  logic [2:0]         stage6_sub;
  logic               stage6_tone0;
  logic signed [W:0]  stage6_combined_re;
  logic signed [W:0]  stage6_combined_im;
  logic signed [15:0] stage6_data_re;
  logic signed [15:0] stage6_data_im;

  logic signed [2*W+1:0] rotor_re;
  logic signed [2*W+1:0] rotor_im;
  logic signed [W+2:0]   rounded_re;
  logic signed [W+2:0]   rounded_im;
  logic signed [W:0]     combined_re;
  logic signed [W:0]     combined_im;
  logic [31:0]           layer_sample;

  assign rotor_re   = ((2*W+2)'(stage5_upper_re) <<< PHASOR_LOW) + (2*W+2)'(stage5_lower_re) + (2*W+2)'(2 ** (W-2));
  assign rotor_im   = ((2*W+2)'(stage5_upper_im) <<< PHASOR_LOW) + (2*W+2)'(stage5_lower_im) + (2*W+2)'(2 ** (W-2));
  assign rounded_re = (W+3)'(rotor_re >>> (W-1));
  assign rounded_im = (W+3)'(rotor_im >>> (W-1));

  always_comb begin
    if (rounded_re > COMBINED_MAX) begin
      combined_re = COMBINED_MAX[W:0];
    end else if (rounded_re < COMBINED_MIN) begin
      combined_re = COMBINED_MIN[W:0];
    end else begin
      combined_re = rounded_re[W:0];
    end

    if (rounded_im > COMBINED_MAX) begin
      combined_im = COMBINED_MAX[W:0];
    end else if (rounded_im < COMBINED_MIN) begin
      combined_im = COMBINED_MIN[W:0];
    end else begin
      combined_im = rounded_im[W:0];
    end
  end

  assign layer_sample = tone_word[32*layer[stage5_sub] +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage6_sub         <= stage5_sub;
    stage6_tone0       <= stage5_tone0;
    stage6_combined_re <= combined_re;
    stage6_combined_im <= combined_im;
    stage6_data_re     <= layer_sample[15:0];
    stage6_data_im     <= layer_sample[31:16];
  end

  // ==========================================================================
  // Stage 7: x * c, partial sums
  // ==========================================================================

  logic                        stage7_valid;
  logic [2:0]                  stage7_sub;
  logic                        stage7_tone0;
  logic signed [MIX_UPPER-1:0] stage7_upper_re;
  logic signed [MIX_UPPER-1:0] stage7_upper_im;
  logic signed [MIX_LOWER-1:0] stage7_lower_re;
  logic signed [MIX_LOWER-1:0] stage7_lower_im;

  logic signed [COMBINED_HIGH-1:0] combined_re_upper;
  logic signed [COMBINED_HIGH-1:0] combined_im_upper;
  logic signed [COMBINED_LOW:0]    combined_re_lower;
  logic signed [COMBINED_LOW:0]    combined_im_lower;
  logic signed [MIX_UPPER-1:0]     mix_upper_re;
  logic signed [MIX_UPPER-1:0]     mix_upper_im;
  logic signed [MIX_LOWER-1:0]     mix_lower_re;
  logic signed [MIX_LOWER-1:0]     mix_lower_im;

  assign combined_re_upper = stage6_combined_re[W:COMBINED_LOW];
  assign combined_im_upper = stage6_combined_im[W:COMBINED_LOW];
  assign combined_re_lower = $signed({1'b0, stage6_combined_re[COMBINED_LOW-1:0]});
  assign combined_im_lower = $signed({1'b0, stage6_combined_im[COMBINED_LOW-1:0]});

  assign mix_upper_re = stage6_data_re * combined_re_upper - stage6_data_im * combined_im_upper;
  assign mix_upper_im = stage6_data_re * combined_im_upper + stage6_data_im * combined_re_upper;
  assign mix_lower_re = stage6_data_re * combined_re_lower - stage6_data_im * combined_im_lower;
  assign mix_lower_im = stage6_data_re * combined_im_lower + stage6_data_im * combined_re_lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage7_sub      <= stage6_sub;
    stage7_tone0    <= stage6_tone0;
    stage7_upper_re <= mix_upper_re;
    stage7_upper_im <= mix_upper_im;
    stage7_lower_re <= mix_lower_re;
    stage7_lower_im <= mix_lower_im;
  end

  // ==========================================================================
  // Stage 8: x * c, rounding and saturation to Q1.15
  // ==========================================================================

  logic signed [W+19:0] mix_re;
  logic signed [W+19:0] mix_im;
  logic signed [W+19:0] output_re;
  logic signed [W+19:0] output_im;
  logic signed [15:0]   sample_re;
  logic signed [15:0]   sample_im;

  assign mix_re    = ((W+20)'(stage7_upper_re) <<< COMBINED_LOW) + (W+20)'(stage7_lower_re) + (W+20)'(2 ** (W-2));
  assign mix_im    = ((W+20)'(stage7_upper_im) <<< COMBINED_LOW) + (W+20)'(stage7_lower_im) + (W+20)'(2 ** (W-2));
  assign output_re = mix_re >>> (W-1);
  assign output_im = mix_im >>> (W-1);

  always_comb begin
    if (output_re > SAMPLE_MAX) begin
      sample_re = 16'sh7fff;
    end else if (output_re < SAMPLE_MIN) begin
      sample_re = 16'sh8000;
    end else begin
      sample_re = output_re[15:0];
    end

    if (output_im > SAMPLE_MAX) begin
      sample_im = 16'sh7fff;
    end else if (output_im < SAMPLE_MIN) begin
      sample_im = 16'sh8000;
    end else begin
      sample_im = output_im[15:0];
    end
  end

  assign sample_valid = stage7_valid;
  assign sample_tag   = {stage7_tone0, stage7_sub};
  assign sample_data  = {sample_im, sample_re};

endmodule
