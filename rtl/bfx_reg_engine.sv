// ============================================================================
// bfx_reg_engine.sv : core-side register access and top registers
// ============================================================================

module bfx_reg_engine
  import bfx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // crossing from the front end
  input  logic                 request,
  input  logic                 hold_we,
  input  logic [15:0]          hold_addr,
  input  logic [31:0]          hold_wdata,
  output logic                 core_up,
  output logic                 core_idle,
  output logic                 core_ack,
  output logic [31:0]          core_rdata,

  // status and error sources
  input  logic [3:0]           carrier_enable,
  input  logic [3:0]           carrier_error,
  input  logic                 bist_busy,
  input  logic                 bist_done,
  input  logic [3:0]           early_error,
  input  logic [3:0]           missing_error,
  input  logic                 bist_refused,

  // delay table
  output logic                 table_request,
  output logic [5:0]           table_entry,
  output logic [15:0]          table_delay,
  output logic [8:0]           table_residue,
  output logic [ROT_WIDTH-1:0] rot_max,
  input  logic                 table_done,
  input  logic [31:0]          table_rdata,

  // configuration bus
  output logic [3:0]           cfg_req,
  output logic                 cfg_we,
  output logic [11:0]          cfg_addr,
  output logic [31:0]          cfg_wdata,
  input  logic [3:0]           cfg_ack,
  input  logic [3:0][31:0]     cfg_rdata
);

  localparam logic [31:0]          ID_VALUE  = 32'h4246_5801;
  localparam logic [ROT_WIDTH-1:0] ROT_RESET = ROT_WIDTH'(ROT_LIMIT);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    DECODE,
    TABLE_WRITE,
    CONFIG,
    RESPOND
  } state_t;

  // ==========================================================================
  // Request capture
  // ==========================================================================

  logic        request_sync;
  logic [3:0]  settle;
  logic        awake;
  state_t      state;
  state_t      state_next;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  bfx_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The engine waits 15 cycles after reset before it takes a request. An
  // acknowledge cut short by the reset has then passed the front end's
  // synchronizer before new read data can replace the data held for it.
  assign awake = (settle == 4'hF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!awake) begin
      settle <= settle + 4'd1;
    end
  end

  // The fields were held two synchronizer cycles before request_sync rose.
  always_ff @(posedge clk) begin
    if (state == IDLE && state_next == LOOKUP) begin
      access_we    <= hold_we;
      access_addr  <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       is_top;
  logic       is_delay;
  logic       is_carrier;
  logic       is_broadcast;
  logic [1:0] carrier_index;
  logic [3:0] window;

  assign window        = access_addr[15:12];
  assign is_top        = (access_addr[15:2] == 14'd0);
  assign is_delay      = (access_addr[15:6] == 10'd1);
  assign is_carrier    = (window >= 4'd1) && (window <= 4'd4);
  assign is_broadcast  = (window == 4'd5);
  assign carrier_index = 2'(window - 4'd1);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [3:0] cfg_left;

  assign cfg_left = cfg_req & ~cfg_ack;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_sync && awake) begin
          state_next = LOOKUP;
        end
      end
      // the delay table registers the addressed entry
      LOOKUP: begin
        state_next = DECODE;
      end
      DECODE: begin
        if (is_delay && access_we) begin
          state_next = TABLE_WRITE;
        end else if (is_carrier || (is_broadcast && access_we)) begin
          state_next = CONFIG;
        end else begin
          state_next = RESPOND;
        end
      end
      TABLE_WRITE: begin
        if (table_done) begin
          state_next = RESPOND;
        end
      end
      CONFIG: begin
        if (cfg_left == 4'd0) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      core_up   <= 1'b0;
      core_idle <= 1'b0;
      core_ack  <= 1'b0;
    end else begin
      state     <= state_next;
      core_up   <= awake;
      core_idle <= (state_next == IDLE);
      core_ack  <= (state_next == RESPOND);
    end
  end

  // ==========================================================================
  // Top registers
  // ==========================================================================

  logic [8:0]           error;
  logic                 top_write;
  logic [8:0]           error_clear;
  logic [31:0]          top_rdata;

  assign top_write   = (state == DECODE) && is_top && access_we;
  assign error_clear = (top_write && access_addr[1:0] == 2'd3) ? access_wdata[8:0] : 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rot_max <= ROT_RESET;
      error   <= '0;
    end else begin
      error <= (error & ~error_clear) | {bist_refused, missing_error, early_error};
      if (top_write && access_addr[1:0] == 2'd2) begin
        rot_max <= (access_wdata[6:0] > ROT_RESET) ? ROT_RESET : access_wdata[6:0];
      end
    end
  end

  always_comb begin
    case (access_addr[1:0])
      2'd0:    top_rdata = ID_VALUE;
      2'd1:    top_rdata = {22'd0, bist_done, bist_busy, carrier_error, carrier_enable};
      2'd2:    top_rdata = {25'd0, rot_max};
      default: top_rdata = {23'd0, error};
    endcase
  end

  // ==========================================================================
  // Delay split
  // ==========================================================================

  logic [ROT_WIDTH-1:0] whole;
  logic                 saturate;

  assign whole    = access_wdata[15:9];
  assign saturate = (whole >= rot_max);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_request <= 1'b0;
    end else if (state == DECODE) begin
      table_request <= is_delay && access_we;
    end else if (table_done) begin
      table_request <= 1'b0;
    end
  end

  // Residue for a write that lands at a symbol start. ROT_MAX cannot change
  // until this access is complete.
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      table_residue <= saturate ? 9'd0 : access_wdata[8:0];
    end
  end

  assign table_entry = access_addr[5:0];
  assign table_delay = access_wdata[15:0];

  // ==========================================================================
  // Configuration bus
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= '0;
    end else if (state == DECODE && is_carrier) begin
      cfg_req <= 4'd1 << carrier_index;
    end else if (state == DECODE && is_broadcast && access_we) begin
      cfg_req <= 4'hF;
    end else begin
      cfg_req <= cfg_left;
    end
  end

  assign cfg_we    = access_we;
  assign cfg_addr  = access_addr[11:0];
  assign cfg_wdata = access_wdata;

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      if (access_we) begin
        core_rdata <= '0;
      end else if (is_top) begin
        core_rdata <= top_rdata;
      end else if (is_delay) begin
        core_rdata <= table_rdata;
      end else begin
        core_rdata <= '0;
      end
    end else if (state == CONFIG && !access_we && cfg_ack[carrier_index]) begin
      core_rdata <= cfg_rdata[carrier_index];
    end
  end

endmodule
