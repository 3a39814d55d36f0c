// ============================================================================
// bfx_rotation.sv : rotation capture and rotation port
// ============================================================================

module bfx_rotation
  import bfx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [3:0]                    capture,
  input  logic [63:0][ROT_WIDTH-1:0]    rotation,
  input  logic [3:0]                    symbol_leave,

  output logic                          rot_valid,
  output logic [1:0]                    rot_carrier,
  output logic [16*ROT_WIDTH-1:0]       rot_shift
);

  logic [3:0][16*ROT_WIDTH-1:0] word;
  logic [3:0]                   due;
  logic [1:0]                   serve;
  logic [3:0]                   served;

  // Capture per carrier
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (capture[c]) begin
        word[c] <= rotation[16*c +: 16];
      end
    end
  end

  // Lowest carrier first
  always_comb begin
    if (due[0]) begin
      serve = 2'd0;
    end else if (due[1]) begin
      serve = 2'd1;
    end else if (due[2]) begin
      serve = 2'd2;
    end else begin
      serve = 2'd3;
    end
  end

  assign served = (due != 4'd0) ? (4'd1 << serve) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due         <= '0;
      rot_valid   <= 1'b0;
      rot_carrier <= 2'd0;
    end else begin
      due       <= (due & ~served) | symbol_leave;
      rot_valid <= (due != 4'd0);
      if (due != 4'd0) begin
        rot_carrier <= serve;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (due != 4'd0) begin
      rot_shift <= word[serve];
    end
  end

endmodule
