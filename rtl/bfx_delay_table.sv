// ============================================================================
// bfx_delay_table.sv : per-subarray delays and their split
// ============================================================================

module bfx_delay_table
  import bfx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // write request, held until write_enable
  input  logic                          write_request,
  input  logic [5:0]                    write_entry,
  input  logic [15:0]                   write_delay,
  input  logic [3:0]                    carrier_busy,
  output logic                          write_enable,

  // limit of the rotation
  input  logic [ROT_WIDTH-1:0]          rot_max,
  input  logic [3:0]                    symbol_start,

  // register read, split with the current limit
  input  logic [5:0]                    read_entry,
  output logic [31:0]                   read_data,

  // split values of every entry, carrier c at entries 16c to 16c+15
  output logic [63:0][ROT_WIDTH-1:0]    rotation,
  output logic [63:0][8:0]              fraction,
  output logic [63:0]                   saturated
);

  logic [63:0][15:0]          delay;
  logic [3:0][ROT_WIDTH-1:0]  symbol_limit;
  logic [3:0][ROT_WIDTH-1:0]  limit;

  // A carrier's entries stay fixed while its slopes are on the bus.
  assign write_enable = write_request && !carrier_busy[write_entry[5:4]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (write_enable) begin
      delay[write_entry] <= write_delay;
    end
  end

  // Limit per symbol
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        symbol_limit[c] <= ROT_WIDTH'(ROT_LIMIT);
      end else if (symbol_start[c]) begin
        symbol_limit[c] <= rot_max;
      end
    end
  end

  // Pair 0 is formed in the start cycle itself, so that cycle takes the
  // limit straight from the register.
  for (genvar c = 0; c < 4; c++) begin : g_limit
    assign limit[c] = symbol_start[c] ? rot_max : symbol_limit[c];
  end

  // Split at use: d >= 512 * limit saturates to n = limit and r = 0
  for (genvar e = 0; e < 64; e++) begin : g_split
    assign saturated[e] = (delay[e][15:9] >= limit[e / 16]);
    assign rotation[e]  = saturated[e] ? limit[e / 16] : delay[e][15:9];
    assign fraction[e]  = saturated[e] ? 9'd0 : delay[e][8:0];
  end

  // Register view
  logic [15:0]          read_delay;
  logic                 read_saturated;
  logic [ROT_WIDTH-1:0] read_rotation;

  assign read_delay     = delay[read_entry];
  assign read_saturated = (read_delay[15:9] >= rot_max);
  assign read_rotation  = read_saturated ? rot_max : read_delay[15:9];
  assign read_data      = {read_saturated, 8'd0, read_rotation, read_delay};

endmodule
