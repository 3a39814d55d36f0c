// ============================================================================
// start_hold_proof.sv : the partition's tone_ready as the end of a tone 0
// ============================================================================

// The top lets a symbol start act once the previous symbol's tone 0 has
// been issued to the lanes. It cannot see the lanes, so it takes the first
// cycle after the partition has taken that tone 0 in which the partition's
// tone_ready is high, and lets the start act in the cycle after. This
// harness gives the partition's sequencer every input free, keeps the top's
// flag as the top forms it, and proves that a taken tone 0 still short of
// its subarray 7 visit is always covered by the flag. The slopes that a
// start sends reach the shadows three cycles after it acts at the earliest,
// so no tone-0 visit can take a later symbol's slope.
//
// With RELEASE_AT_TAKE set, the flag ends as soon as the partition takes the
// tone, as if the top released the start there, and the proof must fail.
module bfx_start_hold_proof
  import bfx_pkg::*;
#(
  parameter bit RELEASE_AT_TAKE = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tone_valid,
  input  logic         tone_sos,
  input  logic [127:0] tone_data,
  input  logic         enable_next,
  input  logic         active_bank,
  input  logic         swap_pending,
  input  logic         out0_taken,
  input  logic         out1_taken
);

  logic         tone_ready;
  logic         enable = 1'b0;
  logic         swap;
  logic         issue_valid;
  logic [2:0]   issue_sub;
  logic         issue_tone0;
  logic         issue_odd;
  logic [4:0]   issue_k;
  logic [127:0] tone_word;
  logic         fetch_ce;
  logic [7:0]   fetch_addr;
  logic         fill_valid;
  logic         fill_slot;
  logic         fill_quad;

  bfx_carrier_sequencer u_sequencer (.*);

  // The enable is the configuration register of CTRL[0], and enable_next
  // the value it takes at the next edge; it is cleared by the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_next;
    end
  end

  // ==========================================================================
  // The top's flag and the tone 0 in the partition
  // ==========================================================================

  logic taken_start;
  logic visit_last;
  logic flag = 1'b0;
  logic open_tone0 = 1'b0;

  assign taken_start = tone_valid && tone_ready && tone_sos;
  assign visit_last  = issue_valid && issue_tone0 && (issue_sub == 3'd7);

  // The top resets its flags while the carrier is disabled.
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      flag       <= 1'b0;
      open_tone0 <= 1'b0;
    end else begin
      flag       <= RELEASE_AT_TAKE ? 1'b0 : ((flag && !tone_ready) || taken_start);
      open_tone0 <= (open_tone0 && !visit_last) || taken_start;
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The last two are steps of the induction: the partition raises
  // tone_ready only while it holds no tone or the one it holds is at its
  // last subarray, and an open tone 0 is the one it holds.
  always_ff @(posedge clk) begin
    if (started && rst_n) begin
      assert (!open_tone0 || flag);
      assert (!tone_ready || !u_sequencer.held || (u_sequencer.sub == 3'd7));
      assert (!open_tone0 || (u_sequencer.held && u_sequencer.hold_tone0));
    end
  end

endmodule

// The clock gates of the sequencer clock only its tone-word registers,
// which no control signal reads, so for the proof they pass every edge.
module bfx_clock_gate (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable,
  input  logic test_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
