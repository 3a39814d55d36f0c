// ============================================================================
// bfx_sram_bist_port.sv : BIST multiplexers and compare of an SRAM
// ============================================================================

module bfx_sram_bist_port #(
  parameter int WIDTH = 128
) (
  // functional side
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,

  // BIST side
  input  logic             bist_sel,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_wbit,
  input  logic             bist_check,
  input  logic             bist_ebit,
  output logic             bist_mismatch,

  // macro side
  output logic             macro_ce,
  output logic             macro_we,
  output logic [7:0]       macro_addr,
  output logic [WIDTH-1:0] macro_wdata,
  input  logic [WIDTH-1:0] macro_rdata
);

  logic bist_side;

  // Select buffer, named so that the mbist mode can hold the muxes by case analysis
  BUFx2_ASAP7_75t_R u_bist_sel (
    .A (bist_sel),
    .Y (bist_side)
  );

  assign macro_ce    = bist_side ? bist_ce : ce;
  assign macro_we    = bist_side ? bist_we : we;
  assign macro_addr  = bist_side ? bist_addr : addr;
  assign macro_wdata = bist_side ? {WIDTH{bist_wbit}} : wdata;

  assign bist_mismatch = bist_check & (macro_rdata != {WIDTH{bist_ebit}});

endmodule
