// ============================================================================
// bfx_top_skid.sv : registered valid/ready stage with a skid entry
// ============================================================================

module bfx_top_skid #(
  parameter int WIDTH = 37
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             advance;
  logic             accept;

  assign in_ready = !skid_valid;
  assign advance  = !out_valid || out_ready;
  assign accept   = in_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      out_valid  <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid entry follows the input while empty, so ready at the output
  // drives only the output register's load.
  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
