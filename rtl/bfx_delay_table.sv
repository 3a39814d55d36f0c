// ============================================================================
// bfx_delay_table.sv : per-subarray delays and their register view
// ============================================================================

module bfx_delay_table
  import bfx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // write request, held until write_enable
  input  logic                   write_request,
  input  logic [5:0]             write_entry,
  input  logic [15:0]            write_delay,
  input  logic [3:0]             carrier_busy,
  output logic                   write_enable,

  // register read, split with the current limit
  input  logic [ROT_WIDTH-1:0]   rot_max,
  input  logic [5:0]             read_entry,
  output logic [31:0]            read_data,

  // every entry, carrier c at entries 16c to 16c+15
  output logic [63:0][15:0]      delay
);

  // A carrier's entries stay fixed while its slopes are on the bus.
  assign write_enable = write_request && !carrier_busy[write_entry[5:4]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (write_enable) begin
      delay[write_entry] <= write_delay;
    end
  end

  // Register view
  logic [15:0]          read_delay;
  logic                 read_saturated;
  logic [ROT_WIDTH-1:0] read_rotation;

  // The entry is registered first, so the split below starts from a flop.
  always_ff @(posedge clk) begin
    read_delay <= delay[read_entry];
  end

  assign read_saturated = (read_delay[15:9] >= rot_max);
  assign read_rotation  = read_saturated ? rot_max : read_delay[15:9];
  assign read_data      = {read_saturated, 8'd0, read_rotation, read_delay};

endmodule
