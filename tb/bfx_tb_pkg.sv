// ============================================================================
// bfx_tb_pkg.sv : reference arithmetic of the testbench
// ============================================================================

package bfx_tb_pkg;

  import bfx_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int W             = WEIGHT_WIDTH;
  localparam int CARRIERS      = 4;
  localparam int LANES         = 2;
  localparam int STREAMS       = 8;
  localparam int SUBARRAYS     = 16;
  localparam int PHASOR_WORDS  = 256;
  localparam int FIFO_TONES    = 256;
  localparam int SRAMS         = 20;
  localparam int SYMBOL_CYCLES = TONES * LANE_SUBS;
  localparam int BIST_CYCLES   = 2560;

  localparam logic [31:0] CHIP_ID = 32'h4246_5801;
  localparam logic [31:0] IDCODE  = 32'h0BF7_0001;

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_STATUS    = 16'h0001;
  localparam logic [15:0] ADDR_ROT_MAX   = 16'h0002;
  localparam logic [15:0] ADDR_ERROR     = 16'h0003;
  localparam logic [15:0] ADDR_DELAY     = 16'h0040;
  localparam logic [15:0] ADDR_BROADCAST = 16'h5000;

  localparam logic [11:0] PART_CTRL         = 12'h000;
  localparam logic [11:0] PART_BANK         = 12'h001;
  localparam logic [11:0] PART_PERROR       = 12'h002;
  localparam logic [11:0] PART_LAYER_NEXT   = 12'h010;
  localparam logic [11:0] PART_LAYER_ACTIVE = 12'h020;
  localparam logic [11:0] PART_PHASOR       = 12'h100;
  localparam logic [11:0] PART_WEIGHT       = 12'h800;

  function automatic logic [15:0] partition_address(int carrier, logic [11:0] offset);
    return 16'h1000 + 16'(carrier) * 16'h1000 + 16'(offset);
  endfunction

  function automatic logic [15:0] broadcast_address(logic [11:0] offset);
    return ADDR_BROADCAST + 16'(offset);
  endfunction

  function automatic logic [15:0] delay_address(int carrier, int subarray);
    return ADDR_DELAY + 16'(16 * carrier + subarray);
  endfunction

  function automatic logic [11:0] phasor_offset(int lane, int index);
    return PART_PHASOR + 12'(256 * lane + index);
  endfunction

  function automatic logic [11:0] weight_offset(int lane, int group, int slot);
    return PART_WEIGHT + 12'(1024 * lane + 16 * group + slot);
  endfunction

  // --------------------------------------------------------------------------
  // Fixed point
  // --------------------------------------------------------------------------

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // upper W bits of a Q1.15 half
  function automatic longint top_bits(logic [15:0] half);
    longint full;
    full = longint'($signed(half));
    return full >>> (16 - W);
  endfunction

  function automatic longint round_product(longint value, int bits);
    return saturate((value + (longint'(1) <<< (W - 2))) >>> (W - 1), bits);
  endfunction

  function automatic longint negate(longint value);
    return saturate(-value, W);
  endfunction

  function automatic longint interpolation_factor(int k);
    return longint'((1024 * k + 12) / 24);
  endfunction

  // --------------------------------------------------------------------------
  // Phase
  // --------------------------------------------------------------------------

  function automatic logic [23:0] phase_at(int tone, logic [23:0] slope);
    longint product;
    product = (longint'(tone) - longint'(CENTER_BIN)) * longint'(slope);
    return product[23:0];
  endfunction

  function automatic logic [23:0] slope_of(logic [8:0] residue);
    return 24'd0 - {10'd0, residue, 5'd0};
  endfunction

  // --------------------------------------------------------------------------
  // Delay split
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       saturated;
    logic [6:0] rotation;
    logic [8:0] residue;
  } split_t;

  function automatic split_t delay_split(logic [15:0] delay, int rotation_limit);
    split_t split;
    if (int'(delay) >= 512 * rotation_limit) begin
      split.saturated = 1'b1;
      split.rotation  = 7'(rotation_limit);
      split.residue   = 9'd0;
    end else begin
      split.saturated = 1'b0;
      split.rotation  = delay[15:9];
      split.residue   = delay[8:0];
    end
    return split;
  endfunction

  function automatic logic [31:0] delay_readback(logic [15:0] delay, split_t split);
    return {split.saturated, 8'd0, split.rotation, delay};
  endfunction

  // --------------------------------------------------------------------------
  // Lane sample
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] sample;
    logic        wide_weight;
  } lane_result_t;

  // wide_weight marks a combined weight outside the W-bit range
  function automatic lane_result_t lane_sample(
    logic [127:0] tone_word,
    logic [1:0]   layer,
    logic [31:0]  weight_now,
    logic [31:0]  weight_next,
    int           k,
    logic [31:0]  phasor_entry,
    logic [1:0]   quadrant
  );
    lane_result_t result;
    logic [31:0]  x;
    longint       x_real;
    longint       x_imag;
    longint       w_real;
    longint       w_imag;
    longint       step_real;
    longint       step_imag;
    longint       cos_value;
    longint       sin_value;
    longint       p_real;
    longint       p_imag;
    longint       c_real;
    longint       c_imag;
    longint       y_real;
    longint       y_imag;
    longint       limit;

    x      = tone_word[32 * layer +: 32];
    x_real = longint'($signed(x[15:0]));
    x_imag = longint'($signed(x[31:16]));

    // interpolated weight
    w_real    = top_bits(weight_now[15:0]);
    w_imag    = top_bits(weight_now[31:16]);
    step_real = top_bits(weight_next[15:0]) - w_real;
    step_imag = top_bits(weight_next[31:16]) - w_imag;
    w_real    = w_real + ((step_real * interpolation_factor(k) + 512) >>> 10);
    w_imag    = w_imag + ((step_imag * interpolation_factor(k) + 512) >>> 10);

    // quadrant of the phasor
    cos_value = top_bits(phasor_entry[15:0]);
    sin_value = top_bits(phasor_entry[31:16]);
    case (quadrant)
      2'd0: begin
        p_real = cos_value;
        p_imag = sin_value;
      end
      2'd1: begin
        p_real = negate(sin_value);
        p_imag = cos_value;
      end
      2'd2: begin
        p_real = negate(cos_value);
        p_imag = negate(sin_value);
      end
      default: begin
        p_real = sin_value;
        p_imag = negate(cos_value);
      end
    endcase

    // combined weight and output
    c_real = round_product(w_real * p_real - w_imag * p_imag, W + 1);
    c_imag = round_product(w_real * p_imag + w_imag * p_real, W + 1);
    y_real = round_product(x_real * c_real - x_imag * c_imag, 16);
    y_imag = round_product(x_real * c_imag + x_imag * c_real, 16);

    limit              = (longint'(1) <<< (W - 1)) - 1;
    result.sample      = {y_imag[15:0], y_real[15:0]};
    result.wide_weight = (c_real > limit) || (c_imag > limit) || (c_real < -limit - 1) || (c_imag < -limit - 1);
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Quarter-wave phasor table
  // --------------------------------------------------------------------------

  function automatic logic [31:0] quarter_wave(int index, int amplitude);
    real    angle;
    integer cos_part;
    integer sin_part;
    angle    = 6.283185307179586 * real'(index) / 1024.0;
    cos_part = $rtoi(real'(amplitude) * $cos(angle) + 0.5);
    sin_part = $rtoi(real'(amplitude) * $sin(angle) + 0.5);
    return {sin_part[15:0], cos_part[15:0]};
  endfunction

endpackage
