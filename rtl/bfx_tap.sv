// ============================================================================
// bfx_tap.sv : IEEE 1149.1 test access port with MBIST registers
// ============================================================================

module bfx_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MBIST request to the core
  output logic        mbist_req,
  output logic [19:0] mbist_mask,
  input  logic        mbist_ack,

  // MBIST status from the core
  input  logic        status_busy,
  input  logic        status_done,
  input  logic        status_refused,
  input  logic [19:0] status_fail
);

  // ==========================================================================
  // Controller states and instructions
  // ==========================================================================

  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0]  IDCODE        = 4'h1;
  localparam logic [3:0]  MBIST_CTRL    = 4'h8;
  localparam logic [3:0]  MBIST_STATUS  = 4'h9;
  localparam logic [3:0]  IR_CAPTURE    = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE  = 32'h0BF7_0001;

  // ==========================================================================
  // Core status synchronizers
  // ==========================================================================

  // These flops have no reset and keep what they held when tck stopped, so
  // after trst_n they are trusted only through the handshake rules below.
  logic core_ack;
  logic core_refused;
  logic core_done;
  logic core_busy;

  bfx_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk      (tck),
    .async_in ({mbist_ack, status_refused, status_done, status_busy}),
    .sync_out ({core_ack, core_refused, core_done, core_busy})
  );

  // ==========================================================================
  // State machine
  // ==========================================================================

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET : state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE    : state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN   : state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR       : state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR         : state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR         : state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR         : state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR         : state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR        : state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN   : state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR       : state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR         : state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR         : state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR         : state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR         : state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR        : state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  // Update-IR loads at the rising edge that leaves the state, half a cycle
  // after the falling edge of the standard. No data register is captured
  // before that edge, so the difference cannot be seen at the pins.
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // ==========================================================================
  // MBIST handshake and status
  // ==========================================================================

  // A new request waits until the acknowledge of the last one is seen low,
  // so stale synchronizer contents after trst_n can only delay a request.
  logic        handshake_idle;
  logic [22:0] status_word;

  assign handshake_idle = !mbist_req && !core_ack;

  // Done, refused and fail read 0 until the handshake has completed, since
  // an accepted start clears them while their synchronized copies can still
  // be high. Fail is not synchronized and is read only under a settled done.
  assign status_word = {
    status_fail & {20{handshake_idle && core_done}},
    core_refused && handshake_idle,
    core_done && handshake_idle,
    core_busy
  };

  // ==========================================================================
  // Data registers
  // ==========================================================================

  logic [31:0] data_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= 32'h0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE       : data_shift <= IDCODE_VALUE;
        MBIST_CTRL   : data_shift <= {11'h0, mbist_mask, 1'b0};
        MBIST_STATUS : data_shift <= {9'h0, status_word};
        default      : data_shift <= 32'h0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE       : data_shift <= {tdi, data_shift[31:1]};
        MBIST_CTRL   : data_shift <= {11'h0, tdi, data_shift[20:1]};
        MBIST_STATUS : data_shift <= {9'h0, tdi, data_shift[22:1]};
        default      : data_shift <= {31'h0, tdi};
      endcase
    end
  end

  // Test-Logic-Reset reached through tms clears the request and mask as
  // trst_n does. An update while the last handshake is still open is dropped
  // whole, so the mask never changes under a raised request.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_req  <= 1'b0;
      mbist_mask <= 20'h0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_req  <= 1'b0;
      mbist_mask <= 20'h0;
    end else if ((state == UPDATE_DR) && (instruction == MBIST_CTRL) && handshake_idle) begin
      mbist_req  <= data_shift[0];
      mbist_mask <= data_shift[20:1];
    end else if (core_ack) begin
      mbist_req  <= 1'b0;
    end
  end

  // ==========================================================================
  // Test data out
  // ==========================================================================

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
