// ============================================================================
// bfx_carrier_outfifo.sv : lane output FIFO with a registered head
// ============================================================================

module bfx_carrier_outfifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_BITS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // from the lane
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  // output port
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             taken
);

  localparam int DEPTH = 2 ** DEPTH_BITS;

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [DEPTH_BITS-1:0] write_ptr;
  logic [DEPTH_BITS-1:0] read_ptr;
  logic [DEPTH_BITS:0]   used;

  logic head_free;
  logic from_store;
  logic bypass;
  logic store;

  assign taken      = out_valid && out_ready;
  assign head_free  = !out_valid || out_ready;
  assign from_store = head_free && (used != '0);
  assign bypass     = head_free && (used == '0) && in_valid;
  assign store      = in_valid && !bypass;

  // ==========================================================================
  // Storage
  // ==========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    bfx_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && (write_ptr == DEPTH_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_data;
    end

    assign entry[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      used      <= '0;
    end else begin
      if (store) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (from_store) begin
        read_ptr <= read_ptr + 1'b1;
      end
      used <= used + (DEPTH_BITS+1)'(store) - (DEPTH_BITS+1)'(from_store);
    end
  end

  // ==========================================================================
  // Head register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= from_store || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      out_data <= entry[read_ptr];
    end else if (bypass) begin
      out_data <= in_data;
    end
  end

  // credits in the sequencer keep the storage from overflowing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store && !from_store && (used == (DEPTH_BITS+1)'(DEPTH))));
    end
  end

endmodule
