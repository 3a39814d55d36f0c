// ============================================================================
// bfx_egress.sv : one egress stream from a partition lane
// ============================================================================

module bfx_egress #(
  parameter bit STRIP = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  // partition lane
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [4:0]  in_tag,
  input  logic [31:0] in_data,

  // egress port
  output logic        eg_valid,
  input  logic        eg_ready,
  output logic [4:0]  eg_tag,
  output logic [31:0] eg_data
);

  logic        port_valid;
  logic        port_ready;
  logic [36:0] port_data;

  if (STRIP) begin : g_strip

    bfx_top_skid #(
      .WIDTH (37)
    ) u_strip (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (in_valid),
      .in_ready  (in_ready),
      .in_data   ({in_tag, in_data}),
      .out_valid (port_valid),
      .out_ready (port_ready),
      .out_data  (port_data)
    );

  end else begin : g_direct

    assign port_valid = in_valid;
    assign in_ready   = port_ready;
    assign port_data  = {in_tag, in_data};

  end

  bfx_top_skid #(
    .WIDTH (37)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (port_valid),
    .in_ready  (port_ready),
    .in_data   (port_data),
    .out_valid (eg_valid),
    .out_ready (eg_ready),
    .out_data  ({eg_tag, eg_data})
  );

endmodule
