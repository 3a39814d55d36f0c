// ============================================================================
// delay_wait_proof.sv : bound on a carrier's busy term, for proof
// ============================================================================

// Every input of the slope engine is free, so the symbol starts may come in
// any cycle. The busy term that the delay table waits on must never stay
// high for more than 7 cycles in a row. With BUSY_FROM_VALID set, the term
// is release 2.1's, slope_valid, and the proof must fail.
module bfx_delay_wait_proof
  import bfx_pkg::*;
#(
  parameter bit BUSY_FROM_VALID = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        symbol_start,
  input  logic [ROT_WIDTH-1:0]        rot_max,
  input  logic [15:0][15:0]           delay,
  input  logic                        bypass_valid,
  input  logic [3:0]                  bypass_subarray,
  input  logic [8:0]                  bypass_residue
);

  logic [15:0][ROT_WIDTH-1:0]  rotation;
  logic                        slope_valid;
  logic [2:0]                  slope_pair;
  logic [PHASE_WIDTH-1:0]      slope_lane0;
  logic [PHASE_WIDTH-1:0]      slope_lane1;
  logic                        carrier_busy;
  logic                        busy;

  bfx_delay_slope u_slope (.*);

  assign busy = BUSY_FROM_VALID ? slope_valid : carrier_busy;

  // cycles in a row with the term high, from the first reset on
  logic       started = 1'b0;
  logic [3:0] busy_cycles = 4'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n || !busy) begin
      busy_cycles <= 4'd0;
    end else if (busy_cycles != 4'd15) begin
      busy_cycles <= busy_cycles + 4'd1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_ff @(posedge clk) begin
    if (started && rst_n) begin
      assert (busy_cycles <= 4'd7);
    end
  end

endmodule
