// ============================================================================
// bfx_sram_model.sv : behaviour of a single-port SRAM macro
// ============================================================================

// Writes replace the word (the kit's model ORs them in). A read returns the
// word as it was before a write in the same cycle. With the plusarg
// +sram_fault=NAME, a macro whose path ends in NAME holds bit 0 of word 37
// at 0 on every read.

module bfx_sram_model #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [WIDTH-1:0] wd_in,
  output logic [WIDTH-1:0] rd_out,
  input  string            path
);

  localparam logic [7:0] FAULT_WORD = 8'd37;

  logic [WIDTH-1:0] mem [256];
  logic             faulty;

  initial begin
    #0;
    faulty = fault_match(path);
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (faulty && addr_in == FAULT_WORD) begin
        rd_out[0] <= 1'b0;
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  function automatic logic fault_match(string where);
    string name;
    if (!$value$plusargs("sram_fault=%s", name)) begin
      return 1'b0;
    end
    if (name.len() == 0 || name.len() > where.len()) begin
      return 1'b0;
    end
    return where.substr(where.len() - name.len(), where.len() - 1) == name;
  endfunction

endmodule
