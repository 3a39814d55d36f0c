// ============================================================================
// bfx_sram_256x32.sv : 256x32 SRAM with its BIST port
// ============================================================================

module bfx_sram_256x32 (
  input  logic         clk,

  // functional port
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata,

  // BIST port
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_check,
  input  logic         bist_ebit,
  output logic         bist_mismatch
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [31:0]  macro_wdata;

  bfx_sram_bist_port #(
    .WIDTH (32)
  ) u_bist_port (
    .ce            (ce),
    .we            (we),
    .addr          (addr),
    .wdata         (wdata),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_ebit     (bist_ebit),
    .bist_mismatch (bist_mismatch),
    .macro_ce      (macro_ce),
    .macro_we      (macro_we),
    .macro_addr    (macro_addr),
    .macro_wdata   (macro_wdata),
    .macro_rdata   (rdata)
  );

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
