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
    string path;
    if (!$value$plusargs("sram_fault=%s", name)) begin
      return 1'b0;
    end
    path = plain_path(where);
    name = plain_path(name);
    if (name.len() == 0 || name.len() > path.len()) begin
      return 1'b0;
    end
    if (path.len() > name.len() && path[path.len() - name.len() - 1] != ".") begin
      return 1'b0;
    end
    return path.substr(path.len() - name.len(), path.len() - 1) == name;
  endfunction

  // A flattened netlist writes a path such as "\u_u_psram1.u_macro ", so
  // escapes and spaces are dropped and a doubled "u_" prefix is folded.
  function automatic string plain_path(string text);
    string plain;
    plain = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\" && text[i] != " ") begin
        plain = {plain, text.substr(i, i)};
      end
    end
    for (int i = 0; i + 4 <= plain.len(); i++) begin
      if (plain.substr(i, i + 3) == "u_u_" && (i == 0 || plain[i - 1] == ".")) begin
        plain = {plain.substr(0, i + 1), plain.substr(i + 4, plain.len() - 1)};
        i = i - 1;
      end
    end
    return plain;
  endfunction

endmodule
