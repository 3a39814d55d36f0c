// ============================================================================
// bfx_mbist_ctrl.sv : core-side MBIST start, status and FIFO engine
// ============================================================================

module bfx_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // TAP handshake
  input  logic        tap_req,
  input  logic [19:0] tap_mask,
  output logic        tap_ack,

  // status
  output logic        busy,
  output logic        done,
  output logic        refused,
  output logic [19:0] fail,
  output logic        refused_pulse,

  // partition engines
  input  logic [3:0]  carrier_enable,
  output logic [3:0]  carrier_start,
  input  logic [3:0]  carrier_done,
  input  logic [15:0] carrier_fail,

  // ingress FIFO wrappers
  output logic [3:0]  fifo_bist_sel,
  output logic        fifo_bist_ce,
  output logic        fifo_bist_we,
  output logic [7:0]  fifo_bist_addr,
  output logic        fifo_bist_wbit,
  output logic        fifo_bist_check,
  output logic        fifo_bist_ebit,
  input  logic [3:0]  fifo_bist_mismatch
);

  // ==========================================================================
  // Start decision
  // ==========================================================================

  logic request;

  bfx_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (tap_req),
    .sync_out (request)
  );

  logic arrival;
  logic accept;
  logic refuse;

  assign arrival = request && !tap_ack;
  assign accept  = arrival && (carrier_enable == 4'h0) && !busy;
  assign refuse  = arrival && !accept;

  logic [19:0] mask;
  logic [3:0]  requested;
  logic [3:0]  started;

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    assign requested[c] = |tap_mask[4*c +: 4];
    assign started[c]   = |mask[4*c +: 4];
  end

  // ==========================================================================
  // FIFO engine
  // ==========================================================================

  // The engine runs on every accepted start, even with no FIFO selected.
  // Its busy time covers the cycles in which a partition's done still shows
  // the previous run after its start pulse.
  logic       fifo_done;
  logic [3:0] fifo_fail;

  // The control's own busy covers the engine's, so that pin is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  bfx_mbist #(
    .PORTS (4)
  ) u_fifo_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (accept),
    .select        (tap_mask[19:16]),
    .busy          (),
    .done          (fifo_done),
    .fail          (fifo_fail),
    .bist_sel      (fifo_bist_sel),
    .bist_ce       (fifo_bist_ce),
    .bist_we       (fifo_bist_we),
    .bist_addr     (fifo_bist_addr),
    .bist_wbit     (fifo_bist_wbit),
    .bist_check    (fifo_bist_check),
    .bist_ebit     (fifo_bist_ebit),
    .bist_mismatch (fifo_bist_mismatch)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Run state and handshake
  // ==========================================================================

  logic finished;

  assign finished = busy && fifo_done && ((carrier_done | ~started) == 4'hF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_ack       <= 1'b0;
      busy          <= 1'b0;
      done          <= 1'b0;
      refused       <= 1'b0;
      refused_pulse <= 1'b0;
      fail          <= 20'h0;
      mask          <= 20'h0;
      carrier_start <= 4'h0;
    end else begin
      refused_pulse <= refuse;
      carrier_start <= requested & {4{accept}};

      if (arrival) begin
        tap_ack <= 1'b1;
      end else if (!request) begin
        tap_ack <= 1'b0;
      end

      if (accept) begin
        busy    <= 1'b1;
        done    <= 1'b0;
        refused <= 1'b0;
        fail    <= 20'h0;
        mask    <= tap_mask;
      end else if (finished) begin
        busy    <= 1'b0;
        done    <= 1'b1;
        fail    <= {fifo_fail, carrier_fail} & mask;
      end

      if (refuse) begin
        refused <= 1'b1;
      end
    end
  end

endmodule
