// ============================================================================
// bfx_delay_slope.sv : slope bus of one partition
// ============================================================================

module bfx_delay_slope
  import bfx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   symbol_start,
  input  logic [15:0][8:0]       fraction,
  input  logic [15:0]            saturated,

  // table write landing in this cycle
  input  logic                   bypass_valid,
  input  logic [3:0]             bypass_subarray,
  input  logic [8:0]             bypass_residue,

  // slope bus
  output logic                   slope_valid,
  output logic [2:0]             slope_pair,
  output logic [PHASE_WIDTH-1:0] slope_lane0,
  output logic [PHASE_WIDTH-1:0] slope_lane1
);

  logic [2:0]             next_pair;
  logic                   valid_next;
  logic [2:0]             pair_next;
  logic [8:0]             residue_lane0;
  logic [8:0]             residue_lane1;
  logic [PHASE_WIDTH-1:0] table_lane0;
  logic [PHASE_WIDTH-1:0] table_lane1;
  logic [PHASE_WIDTH-1:0] bypass_slope;

  // A start during a send is not restarted, because the carrier's entries
  // cannot change before the send ends and it carries the same values.
  assign valid_next = symbol_start || (slope_valid && (slope_pair != 3'd7));
  assign pair_next  = slope_valid ? slope_pair + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slope_valid <= 1'b0;
      slope_pair  <= 3'd0;
      next_pair   <= 3'd0;
    end else begin
      slope_valid <= valid_next;
      slope_pair  <= pair_next;
      next_pair   <= valid_next ? pair_next + 3'd1 : 3'd0;
    end
  end

  // Slope is -(32 r) mod 2^24
  always_comb begin
    residue_lane0 = saturated[{1'b0, next_pair}] ? 9'd0 : fraction[{1'b0, next_pair}];
    residue_lane1 = saturated[{1'b1, next_pair}] ? 9'd0 : fraction[{1'b1, next_pair}];
  end

  assign table_lane0  = PHASE_WIDTH'(0) - PHASE_WIDTH'({residue_lane0, 5'd0});
  assign table_lane1  = PHASE_WIDTH'(0) - PHASE_WIDTH'({residue_lane1, 5'd0});
  assign bypass_slope = PHASE_WIDTH'(0) - PHASE_WIDTH'({bypass_residue, 5'd0});

  // Pair 0 leaves at the start edge and reads the table as that edge leaves
  // it, the same state that the later pairs and the rotation capture see.
  always_ff @(posedge clk) begin
    if (bypass_valid && (bypass_subarray == {1'b0, next_pair})) begin
      slope_lane0 <= bypass_slope;
    end else begin
      slope_lane0 <= table_lane0;
    end
    if (bypass_valid && (bypass_subarray == {1'b1, next_pair})) begin
      slope_lane1 <= bypass_slope;
    end else begin
      slope_lane1 <= table_lane1;
    end
  end

endmodule
