// ============================================================================
// bfx_carrier_sequencer.sv : tone intake, lockstep issue and weight fetch
// ============================================================================

module bfx_carrier_sequencer
  import bfx_pkg::*;
#(
  parameter int CREDITS = 17
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // tone port
  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic         tone_sos,
  input  logic [127:0] tone_data,

  // control
  input  logic         enable,
  input  logic         enable_next,
  input  logic         active_bank,
  input  logic         swap_pending,
  output logic         swap,

  // output credits
  input  logic         out0_taken,
  input  logic         out1_taken,

  // issue to both lanes
  output logic         issue_valid,
  output logic [2:0]   issue_sub,
  output logic         issue_tone0,
  output logic         issue_odd,
  output logic [4:0]   issue_k,
  output logic [127:0] tone_word,

  // weight fetch
  output logic         fetch_ce,
  output logic [7:0]   fetch_addr,
  output logic         fill_valid,
  output logic         fill_slot,
  output logic         fill_quad
);

  localparam logic [5:0] LAST_GROUP  = 6'((TONES - 1) / GROUP_TONES);
  localparam logic [4:0] LAST_K      = 5'(GROUP_TONES - 1);
  localparam logic [4:0] LAST_TONE_K = 5'((TONES - 1) % GROUP_TONES);
  localparam int         ROOM        = CREDITS - LANE_SUBS;

  // ==========================================================================
  // Tone intake
  // ==========================================================================

  logic       held;
  logic [2:0] sub;
  logic       hold_tone0;
  logic       hold_last;
  logic [5:0] hold_group;
  logic [4:0] hold_k;
  logic       in_symbol;

  logic       accept;
  logic       take;
  logic       next_last;
  logic       held_next;
  logic [2:0] sub_next;

  // a tone without a symbol start outside a symbol is taken and dropped
  assign accept    = tone_valid && tone_ready;
  assign take      = accept && (tone_sos || in_symbol);
  assign next_last = (hold_group == LAST_GROUP) && (hold_k == LAST_TONE_K - 5'd1);

  always_comb begin
    held_next = held;
    sub_next  = sub;
    if (issue_valid) begin
      sub_next = sub + 3'd1;
      if (sub == 3'd7) begin
        held_next = 1'b0;
      end
    end
    if (!enable) begin
      held_next = 1'b0;
      sub_next  = 3'd0;
    end
    if (take) begin
      held_next = 1'b1;
      sub_next  = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held       <= 1'b0;
      sub        <= 3'd0;
      hold_tone0 <= 1'b0;
      hold_last  <= 1'b0;
      hold_group <= 6'd0;
      hold_k     <= 5'd0;
      in_symbol  <= 1'b0;
    end else begin
      held <= held_next;
      sub  <= sub_next;

      if (take && tone_sos) begin
        hold_tone0 <= 1'b1;
        hold_last  <= 1'b0;
        hold_group <= 6'd0;
        hold_k     <= 5'd0;
      end else if (take) begin
        hold_tone0 <= 1'b0;
        hold_last  <= next_last;
        if (hold_k == LAST_K) begin
          hold_group <= hold_group + 6'd1;
          hold_k     <= 5'd0;
        end else begin
          hold_k     <= hold_k + 5'd1;
        end
      end

      if (!enable) begin
        in_symbol <= 1'b0;
      end else if (take) begin
        in_symbol <= tone_sos || !next_last;
      end
    end
  end

  // ==========================================================================
  // Tone words
  // ==========================================================================

  // The lanes select their layer five cycles after the first issue of a
  // tone, so the word moves to the second register at that edge.
  logic [127:0] tone_held;
  logic [3:0]   first_delay;
  logic         take_clk;
  logic         word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_delay <= 4'd0;
    end else begin
      first_delay <= {first_delay[2:0], issue_valid && (sub == 3'd0)};
    end
  end

  bfx_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  bfx_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (first_delay[3]),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge take_clk) begin
    tone_held <= tone_data;
  end

  always_ff @(posedge word_clk) begin
    tone_word <= tone_held;
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic armed;
  logic next_tone0;
  logic idle;
  logic tone0_issue;

  // tone 0 waits for the first two groups
  assign issue_valid = enable && held && ((sub != 3'd0) || !hold_tone0 || armed);
  assign issue_sub   = sub;
  assign issue_tone0 = hold_tone0;
  assign issue_odd   = hold_group[0];
  assign issue_k     = hold_k;

  assign next_tone0  = (!held && !in_symbol) || (held && hold_tone0 && (sub == 3'd0));
  assign idle        = enable && !issue_valid && next_tone0;
  assign tone0_issue = issue_valid && hold_tone0 && (sub == 3'd0);

  // ==========================================================================
  // Weight fetch
  // ==========================================================================

  // Reads go out at steps 2 and 6 (3 and 7 for the second group of a symbol
  // start), so each word lands only after the last visit of the subarrays
  // whose slot it overwrites.
  logic       fetch_active;
  logic [2:0] fetch_step;
  logic       fetch_first;
  logic [5:0] fetch_group;
  logic       fetch_slot;

  logic       group_fetch;
  logic       last_fetch;
  logic       idle_fetch;
  logic       first_fetch;
  logic [6:0] fetch_word;

  assign group_fetch = issue_valid && (sub == 3'd0) && (hold_k == LAST_K) && !hold_last;
  assign last_fetch  = issue_valid && (sub == 3'd0) && hold_last;
  assign idle_fetch  = idle && ((!armed && !fetch_active) || swap_pending);
  assign first_fetch = last_fetch || idle_fetch;
  assign swap        = swap_pending && first_fetch;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      fetch_active <= 1'b0;
      fetch_step   <= 3'd0;
      fetch_first  <= 1'b0;
      fetch_group  <= 6'd0;
      fetch_slot   <= 1'b0;
    end else if (first_fetch || group_fetch) begin
      fetch_active <= 1'b1;
      fetch_step   <= 3'd1;
      fetch_first  <= first_fetch;
      fetch_group  <= hold_group + 6'd2;
      fetch_slot   <= hold_group[0];
    end else if (fetch_active) begin
      fetch_step <= fetch_step + 3'd1;
      if (fetch_step == 3'd7) begin
        fetch_active <= 1'b0;
      end
    end
  end

  always_comb begin
    fetch_ce = fetch_active && ((fetch_step == 3'd2) || (fetch_step == 3'd6));
    if (fetch_first && ((fetch_step == 3'd3) || (fetch_step == 3'd7))) begin
      fetch_ce = fetch_active;
    end

    // first groups in the order of words 0, 2, 1, 3
    if (fetch_first) begin
      fetch_word = {5'd0, fetch_step[0], fetch_step[2]};
    end else begin
      fetch_word = {fetch_group, fetch_step[2]};
    end
  end

  assign fetch_addr = {active_bank, fetch_word};

  // a restart drops the word of a read still in flight
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fetch_ce && !first_fetch;
    end
  end

  always_ff @(posedge clk) begin
    fill_slot <= fetch_first ? fetch_step[0] : fetch_slot;
    fill_quad <= fetch_step[2];
  end

  // Tone 0 may go once subarrays 0 to 3 have their first groups, after
  // step 4, because subarrays 4 to 7 follow four cycles behind their words.
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      armed <= 1'b0;
    end else if (first_fetch || tone0_issue) begin
      armed <= 1'b0;
    end else if (fetch_active && fetch_first && (fetch_step == 3'd4)) begin
      armed <= 1'b1;
    end
  end

  // fetches never overlap, but for a restart after a swap
  always_ff @(posedge clk) begin
    if (rst_n && enable) begin
      assert (!(group_fetch && fetch_active));
      assert (!(last_fetch && fetch_active));
    end
  end

  // ==========================================================================
  // Output credits
  // ==========================================================================

  logic [4:0] in_flight0;
  logic [4:0] in_flight1;
  logic [4:0] in_flight0_next;
  logic [4:0] in_flight1_next;
  logic [4:0] remaining;
  logic       ready_next;

  assign in_flight0_next = in_flight0 + 5'(issue_valid) - 5'(out0_taken);
  assign in_flight1_next = in_flight1 + 5'(issue_valid) - 5'(out1_taken);
  assign remaining       = 5'(held_next);

  // room for the last sample of the tone in hand and all eight of the next
  assign ready_next = enable_next
                   && (!held_next || (sub_next == 3'd7))
                   && ((in_flight0_next + remaining) <= 5'(ROOM))
                   && ((in_flight1_next + remaining) <= 5'(ROOM));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight0 <= 5'd0;
      in_flight1 <= 5'd0;
      tone_ready <= 1'b0;
    end else begin
      in_flight0 <= in_flight0_next;
      in_flight1 <= in_flight1_next;
      tone_ready <= ready_next;
    end
  end

endmodule
