// ============================================================================
// bfx_carrier.sv : partition of one carrier, two lanes
// ============================================================================

module bfx_carrier
  import bfx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // tone input
  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic         tone_sos,
  input  logic [127:0] tone_data,

  // lane outputs
  output logic         out0_valid,
  input  logic         out0_ready,
  output logic [4:0]   out0_tag,
  output logic [31:0]  out0_data,
  output logic         out1_valid,
  input  logic         out1_ready,
  output logic [4:0]   out1_tag,
  output logic [31:0]  out1_data,

  // configuration
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // slope bus
  input  logic         slope_valid,
  input  logic [2:0]   slope_pair,
  input  logic [23:0]  slope_lane0,
  input  logic [23:0]  slope_lane1,

  // status
  output logic         enable,
  output logic         error,

  // memory BIST
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [3:0]   mbist_fail,

  // scan, stitched after synthesis
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // test_mode and the chain inputs have no load until the chains are stitched
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // output FIFO storage, one more sample in its head register
  localparam int OUT_DEPTH_BITS = 4;
  localparam int OUT_CREDITS    = 2 ** OUT_DEPTH_BITS + 1;

  assign scan_out = 4'b0000;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic        enable_next;
  logic        active_bank;
  logic        swap_pending;
  logic        swap;
  logic [31:0] layer_map;

  logic              fetch_ce;
  logic [7:0]        fetch_addr;
  logic [1:0]        weight_ce;
  logic [1:0]        weight_we;
  logic [1:0][7:0]   weight_addr;
  logic [1:0][127:0] weight_wdata;
  logic [1:0][127:0] weight_rdata;

  logic             issue_valid;
  logic [1:0][7:0]  lane_addr;
  logic [1:0]       phasor_ce;
  logic [1:0]       phasor_we;
  logic [1:0][7:0]  phasor_addr;
  logic [1:0][31:0] phasor_wdata;
  logic [1:0][31:0] phasor_rdata;

  bfx_carrier_config u_config (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .enable       (enable),
    .enable_next  (enable_next),
    .error        (error),
    .active_bank  (active_bank),
    .swap_pending (swap_pending),
    .swap         (swap),
    .layer_map    (layer_map),
    .fetch_ce     (fetch_ce),
    .fetch_addr   (fetch_addr),
    .weight_ce    (weight_ce),
    .weight_we    (weight_we),
    .weight_addr  (weight_addr),
    .weight_wdata (weight_wdata),
    .lane_read    (issue_valid),
    .lane_addr    (lane_addr),
    .phasor_ce    (phasor_ce),
    .phasor_we    (phasor_we),
    .phasor_addr  (phasor_addr),
    .phasor_wdata (phasor_wdata),
    .phasor_rdata (phasor_rdata)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic         out0_taken;
  logic         out1_taken;
  logic [2:0]   issue_sub;
  logic         issue_tone0;
  logic         issue_odd;
  logic [4:0]   issue_k;
  logic [127:0] tone_word;
  logic         fill_valid;
  logic         fill_slot;
  logic         fill_quad;

  bfx_carrier_sequencer #(
    .CREDITS (OUT_CREDITS)
  ) u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tone_valid   (tone_valid),
    .tone_ready   (tone_ready),
    .tone_sos     (tone_sos),
    .tone_data    (tone_data),
    .enable       (enable),
    .enable_next  (enable_next),
    .active_bank  (active_bank),
    .swap_pending (swap_pending),
    .swap         (swap),
    .out0_taken   (out0_taken),
    .out1_taken   (out1_taken),
    .issue_valid  (issue_valid),
    .issue_sub    (issue_sub),
    .issue_tone0  (issue_tone0),
    .issue_odd    (issue_odd),
    .issue_k      (issue_k),
    .tone_word    (tone_word),
    .fetch_ce     (fetch_ce),
    .fetch_addr   (fetch_addr),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_quad    (fill_quad)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [1:0]       sample_valid;
  logic [1:0][3:0]  sample_tag;
  logic [1:0][31:0] sample_data;

  bfx_lane u_lane0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slope_valid  (slope_valid),
    .slope_pair   (slope_pair),
    .slope_value  (slope_lane0),
    .issue_valid  (issue_valid),
    .issue_sub    (issue_sub),
    .issue_tone0  (issue_tone0),
    .issue_odd    (issue_odd),
    .issue_k      (issue_k),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_quad    (fill_quad),
    .weight_rdata (weight_rdata[0]),
    .layer_map    (layer_map[15:0]),
    .tone_word    (tone_word),
    .phasor_addr  (lane_addr[0]),
    .phasor_rdata (phasor_rdata[0]),
    .sample_valid (sample_valid[0]),
    .sample_tag   (sample_tag[0]),
    .sample_data  (sample_data[0])
  );

  bfx_lane u_lane1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slope_valid  (slope_valid),
    .slope_pair   (slope_pair),
    .slope_value  (slope_lane1),
    .issue_valid  (issue_valid),
    .issue_sub    (issue_sub),
    .issue_tone0  (issue_tone0),
    .issue_odd    (issue_odd),
    .issue_k      (issue_k),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_quad    (fill_quad),
    .weight_rdata (weight_rdata[1]),
    .layer_map    (layer_map[31:16]),
    .tone_word    (tone_word),
    .phasor_addr  (lane_addr[1]),
    .phasor_rdata (phasor_rdata[1]),
    .sample_valid (sample_valid[1]),
    .sample_tag   (sample_tag[1]),
    .sample_data  (sample_data[1])
  );

  // ==========================================================================
  // Output FIFOs
  // ==========================================================================

  logic [3:0] out0_head;
  logic [3:0] out1_head;

  bfx_carrier_outfifo #(
    .WIDTH      (36),
    .DEPTH_BITS (OUT_DEPTH_BITS)
  ) u_outfifo0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (sample_valid[0]),
    .in_data   ({sample_tag[0], sample_data[0]}),
    .out_valid (out0_valid),
    .out_ready (out0_ready),
    .out_data  ({out0_head, out0_data}),
    .taken     (out0_taken)
  );

  bfx_carrier_outfifo #(
    .WIDTH      (36),
    .DEPTH_BITS (OUT_DEPTH_BITS)
  ) u_outfifo1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (sample_valid[1]),
    .in_data   ({sample_tag[1], sample_data[1]}),
    .out_valid (out1_valid),
    .out_ready (out1_ready),
    .out_data  ({out1_head, out1_data}),
    .taken     (out1_taken)
  );

  // lane bit of the subarray number
  assign out0_tag = {out0_head[3], 1'b0, out0_head[2:0]};
  assign out1_tag = {out1_head[3], 1'b1, out1_head[2:0]};

  // ==========================================================================
  // SRAMs and BIST
  // ==========================================================================

  logic [3:0] bist_sel;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_wbit;
  logic       bist_check;
  logic       bist_ebit;
  logic [3:0] bist_mismatch;

  /* verilator lint_off UNUSEDSIGNAL */
  // done marks the end of a run, so busy has no port
  logic mbist_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  bfx_mbist #(
    .PORTS (4)
  ) u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (mbist_start),
    .select        (4'b1111),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_ebit     (bist_ebit),
    .bist_mismatch (bist_mismatch)
  );

  bfx_sram_256x128 u_wsram0 (
    .clk           (clk),
    .ce            (weight_ce[0]),
    .we            (weight_we[0]),
    .addr          (weight_addr[0]),
    .wdata         (weight_wdata[0]),
    .rdata         (weight_rdata[0]),
    .bist_sel      (bist_sel[0]),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_ebit     (bist_ebit),
    .bist_mismatch (bist_mismatch[0])
  );

  bfx_sram_256x128 u_wsram1 (
    .clk           (clk),
    .ce            (weight_ce[1]),
    .we            (weight_we[1]),
    .addr          (weight_addr[1]),
    .wdata         (weight_wdata[1]),
    .rdata         (weight_rdata[1]),
    .bist_sel      (bist_sel[1]),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_ebit     (bist_ebit),
    .bist_mismatch (bist_mismatch[1])
  );

  bfx_sram_256x32 u_psram0 (
    .clk           (clk),
    .ce            (phasor_ce[0]),
    .we            (phasor_we[0]),
    .addr          (phasor_addr[0]),
    .wdata         (phasor_wdata[0]),
    .rdata         (phasor_rdata[0]),
    .bist_sel      (bist_sel[2]),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_ebit     (bist_ebit),
    .bist_mismatch (bist_mismatch[2])
  );

  bfx_sram_256x32 u_psram1 (
    .clk           (clk),
    .ce            (phasor_ce[1]),
    .we            (phasor_we[1]),
    .addr          (phasor_addr[1]),
    .wdata         (phasor_wdata[1]),
    .rdata         (phasor_rdata[1]),
    .bist_sel      (bist_sel[3]),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_ebit     (bist_ebit),
    .bist_mismatch (bist_mismatch[3])
  );

endmodule
