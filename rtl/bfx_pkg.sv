// ============================================================================
// bfx_pkg.sv : shared sizes of vinita-bfx
// ============================================================================

package bfx_pkg;

  // weight and phasor component width, Q1.(W-1)
  localparam int WEIGHT_WIDTH = 14;

  // symbol geometry
  localparam int TONES         = 792;
  localparam int GROUP_TONES   = 24;
  localparam int GROUPS        = 34;
  localparam int LANE_SUBS     = 8;
  localparam int CENTER_BIN    = 396;

  // delay split
  localparam int ROT_WIDTH     = 7;
  localparam int ROT_LIMIT     = 72;
  localparam int PHASE_WIDTH   = 24;

endpackage
