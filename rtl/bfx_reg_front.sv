// ============================================================================
// bfx_reg_front.sv : register port front end in the reg_clk domain
// ============================================================================

module bfx_reg_front (
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // crossing to the core engine
  output logic        request,
  output logic        hold_we,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_up,
  input  logic        core_idle,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    HOLD,
    REDO
  } state_t;

  logic       up_sync;
  logic       idle_sync;
  logic       ack_sync;
  state_t     state;
  logic       stale;
  logic [1:0] guard;
  logic       take;
  logic       fresh_ack;

  bfx_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk      (clk),
    .async_in ({core_up, core_idle, core_ack}),
    .sync_out ({up_sync, idle_sync, ack_sync})
  );

  assign take      = (state == IDLE) && reg_req && !reg_ack && up_sync && idle_sync && !ack_sync;
  assign fresh_ack = ack_sync && !stale && up_sync;

  // An acknowledge can still be in the synchronizer when the core is reset.
  // One seen together with the reset is trusted only after ack_sync has been
  // low, and the request stays up three cycles after reg_ack, so that a core
  // reset just before reg_ack still finds it and carries the access out again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      request   <= 1'b0;
      stale     <= 1'b0;
      guard     <= '0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (!ack_sync) begin
        stale <= 1'b0;
      end else if (!up_sync) begin
        stale <= 1'b1;
      end

      if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (take) begin
            state   <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (fresh_ack) begin
            state     <= HOLD;
            guard     <= 2'd3;
            reg_ack   <= 1'b1;
            reg_rdata <= core_rdata;
          end
        end
        HOLD: begin
          if (!up_sync) begin
            state <= REDO;
          end else if (guard == 2'd0) begin
            state   <= IDLE;
            request <= 1'b0;
          end else begin
            guard <= guard - 2'd1;
          end
        end
        REDO: begin
          if (fresh_ack) begin
            state   <= IDLE;
            request <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The held request has no reset, so an access that the core has already
  // seen keeps stable fields through a reset of this domain alone.
  always_ff @(posedge clk) begin
    if (take) begin
      hold_we    <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

endmodule
