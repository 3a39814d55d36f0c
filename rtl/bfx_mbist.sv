// ============================================================================
// bfx_mbist.sv : March C- engine for SRAMs tested in parallel
// ============================================================================

module bfx_mbist #(
  parameter int PORTS = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  // run control
  input  logic             start,
  input  logic [PORTS-1:0] select,
  output logic             busy,
  output logic             done,
  output logic [PORTS-1:0] fail,

  // BIST port of the wrappers
  output logic [PORTS-1:0] bist_sel,
  output logic             bist_ce,
  output logic             bist_we,
  output logic [7:0]       bist_addr,
  output logic             bist_wbit,
  output logic             bist_check,
  output logic             bist_ebit,
  input  logic [PORTS-1:0] bist_mismatch
);

  // ==========================================================================
  // March elements
  // ==========================================================================

  // element 0   up   (w0)
  // element 1   up   (r0, w1)
  // element 2   up   (r1, w0)
  // element 3   down (r0, w1)
  // element 4   down (r1, w0)
  // element 5   up   (r0)
  localparam logic [2:0] FIRST_ELEMENT = 3'd0;
  localparam logic [2:0] LAST_ELEMENT  = 3'd5;

  logic [2:0] element;
  logic       second;
  logic [7:0] word;

  logic       paired;
  logic       at_end;

  assign paired = (element != FIRST_ELEMENT) && (element != LAST_ELEMENT);
  assign at_end = &word;

  // ==========================================================================
  // Next access
  // ==========================================================================

  logic [2:0] element_next;
  logic       second_next;
  logic [7:0] word_next;
  logic       last_access;
  logic       descending_next;
  logic       write_next;
  logic       bit_next;

  always_comb begin
    element_next = element;
    second_next  = 1'b0;
    word_next    = word;
    last_access  = 1'b0;

    if (paired && !second) begin
      second_next = 1'b1;
    end else begin
      word_next = word + 8'd1;
      if (at_end && (element == LAST_ELEMENT)) begin
        last_access = 1'b1;
      end else if (at_end) begin
        element_next = element + 3'd1;
      end
    end
  end

  // Every element counts its words up, and the descending elements address
  // the complement of the count.
  assign descending_next = (element_next == 3'd3) || (element_next == 3'd4);

  // The data bit is the write value on a write and the expected value on a
  // read, so the compare takes it one cycle later as bist_ebit.
  assign write_next = (element_next == FIRST_ELEMENT) || second_next;
  assign bit_next   = ((element_next == 3'd2) || (element_next == 3'd4)) ^ second_next;

  // ==========================================================================
  // Sequencer and result
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      fail       <= '0;
      bist_sel   <= '0;
      bist_ce    <= 1'b0;
      bist_we    <= 1'b0;
      bist_addr  <= 8'h00;
      bist_wbit  <= 1'b0;
      bist_check <= 1'b0;
      bist_ebit  <= 1'b0;
      element    <= FIRST_ELEMENT;
      second     <= 1'b0;
      word       <= 8'h00;
    end else if (start && !busy) begin
      busy       <= 1'b1;
      done       <= 1'b0;
      fail       <= '0;
      bist_sel   <= select;
      bist_ce    <= 1'b1;
      bist_we    <= 1'b1;
      bist_addr  <= 8'h00;
      bist_wbit  <= 1'b0;
      bist_check <= 1'b0;
      element    <= FIRST_ELEMENT;
      second     <= 1'b0;
      word       <= 8'h00;
    end else if (busy) begin
      // compare of the previous read
      fail       <= fail | (bist_sel & bist_mismatch);
      bist_check <= bist_ce & ~bist_we;
      bist_ebit  <= bist_wbit;

      // step or finish
      if (bist_ce) begin
        bist_ce   <= ~last_access;
        bist_we   <= write_next;
        bist_addr <= word_next ^ {8{descending_next}};
        bist_wbit <= bit_next;
        element   <= element_next;
        second    <= second_next;
        word      <= word_next;
      end else begin
        busy     <= 1'b0;
        done     <= 1'b1;
        bist_sel <= '0;
      end
    end
  end

endmodule
