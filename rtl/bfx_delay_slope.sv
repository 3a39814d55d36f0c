// ============================================================================
// bfx_delay_slope.sv : delay split and slope bus of one partition
// ============================================================================

module bfx_delay_slope
  import bfx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        symbol_start,
  input  logic [ROT_WIDTH-1:0]        rot_max,
  input  logic [15:0][15:0]           delay,

  // table write landing in this cycle
  input  logic                        bypass_valid,
  input  logic [3:0]                  bypass_subarray,
  input  logic [8:0]                  bypass_residue,

  // split rotations, for the rotation capture
  output logic [15:0][ROT_WIDTH-1:0]  rotation,

  // slope bus
  output logic                        slope_valid,
  output logic [2:0]                  slope_pair,
  output logic [PHASE_WIDTH-1:0]      slope_lane0,
  output logic [PHASE_WIDTH-1:0]      slope_lane1
);

  logic [2:0]             next_pair;
  logic                   valid_next;
  logic [2:0]             pair_next;
  logic [ROT_WIDTH-1:0]   symbol_limit;
  logic [ROT_WIDTH-1:0]   limit;
  logic [15:0]            delay_lane0;
  logic [15:0]            delay_lane1;
  logic [8:0]             residue_lane0;
  logic [8:0]             residue_lane1;
  logic [PHASE_WIDTH-1:0] table_lane0;
  logic [PHASE_WIDTH-1:0] table_lane1;
  logic [PHASE_WIDTH-1:0] bypass_slope;

  // ==========================================================================
  // Pair sequence
  // ==========================================================================

  // A start during a send is not restarted, because the carrier's entries
  // and limit cannot change before the send ends, so it carries the same
  // values.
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

  // ==========================================================================
  // Limit of the symbol
  // ==========================================================================

  // Pair 0 is formed in every cycle in which no later pair is due, so that a
  // start finds it ready. It takes the limit straight from the register,
  // and the snapshot taken at the same edge serves the rest of the send.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_limit <= ROT_WIDTH'(ROT_LIMIT);
    end else if (next_pair == 3'd0) begin
      symbol_limit <= rot_max;
    end
  end

  assign limit = (next_pair == 3'd0) ? rot_max : symbol_limit;

  // ==========================================================================
  // Split at use
  // ==========================================================================

  // d >= 512 * limit saturates to n = limit and r = 0. The capture takes the
  // rotations in the cycle of pair 0, when the snapshot is the limit.
  for (genvar s = 0; s < 16; s++) begin : g_rotation
    assign rotation[s] = (delay[s][15:9] >= symbol_limit) ? symbol_limit : delay[s][15:9];
  end

  // ==========================================================================
  // Slope bus
  // ==========================================================================

  assign delay_lane0   = delay[{1'b0, next_pair}];
  assign delay_lane1   = delay[{1'b1, next_pair}];
  assign residue_lane0 = (delay_lane0[15:9] >= limit) ? 9'd0 : delay_lane0[8:0];
  assign residue_lane1 = (delay_lane1[15:9] >= limit) ? 9'd0 : delay_lane1[8:0];

  // Slope is -(32 r) mod 2^24
  assign table_lane0  = PHASE_WIDTH'(0) - PHASE_WIDTH'({residue_lane0, 5'd0});
  assign table_lane1  = PHASE_WIDTH'(0) - PHASE_WIDTH'({residue_lane1, 5'd0});
  assign bypass_slope = PHASE_WIDTH'(0) - PHASE_WIDTH'({bypass_residue, 5'd0});

  // Pair 0 leaves at the start edge and reads the table as that edge leaves
  // it, the same state that the later pairs and the rotation capture see.
  // The write residue was split with the ROT_MAX of this cycle.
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
