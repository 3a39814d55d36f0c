// ============================================================================
// bfx_ingress.sv : carrier ingress, tone assembly and FIFO
// ============================================================================

module bfx_ingress
  import bfx_pkg::*;
#(
  parameter bit TONE_STRIP = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  // ingress stream
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic         ing_sos,
  input  logic [63:0]  ing_data,

  // partition tone port
  output logic         tone_valid,
  input  logic         tone_ready,
  output logic         tone_sos,
  output logic [127:0] tone_data,

  // control and events
  input  logic         carrier_enable,
  input  logic         bist_busy,
  output logic         symbol_start,
  output logic         symbol_leave,
  output logic         early_error,
  output logic         missing_error,

  // FIFO BIST port
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_check,
  input  logic         bist_ebit,
  output logic         bist_mismatch
);

  localparam logic [9:0] LAST_TONE = 10'(TONES);
  localparam logic [8:0] FULL      = 9'd256;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         enable_q;
  logic         ready_q;
  logic         port_valid;
  logic         port_sos;
  logic [63:0]  port_data;

  assign ing_ready = ready_q;

  // Every beat is registered at the port and decoded in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || !enable_q) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ing_valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    port_sos  <= ing_sos;
    port_data <= ing_data;
  end

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic         locked;
  logic [9:0]   tone_count;
  logic         held_valid;
  logic         held_sos;
  logic [63:0]  held_data;

  logic         accept;
  logic         start_beat;
  logic         second_beat;
  logic         first_beat;
  logic         missing_beat;
  logic         early_beat;
  logic         symbol_done;

  assign symbol_done  = (tone_count == LAST_TONE);
  assign accept       = port_valid && enable_q;
  assign start_beat   = accept && port_sos;
  assign second_beat  = accept && !port_sos && held_valid;
  assign first_beat   = accept && !port_sos && !held_valid && locked && !symbol_done;
  assign missing_beat = accept && !port_sos && !held_valid && locked && symbol_done;
  assign early_beat   = start_beat && locked && !symbol_done;

  assign symbol_start = start_beat;

  // ==========================================================================
  // FIFO state
  // ==========================================================================

  logic [7:0]   write_addr;
  logic [7:0]   read_addr;
  logic [8:0]   stored;
  logic [8:0]   reserved;
  logic         start_valid;
  logic [7:0]   start_addr;
  logic         read_pending;
  logic         read_sos;
  logic         out_valid;
  logic         out_sos;
  logic [127:0] out_data;
  logic         out_taken;
  logic [127:0] sram_rdata;

  logic         write_tone;
  logic         write_start;
  logic         read_issue;
  logic         read_start;

  // A tone is written in the cycle in which its second beat is decoded.
  assign write_tone  = second_beat;
  assign write_start = second_beat && held_sos;

  // The read waits for an empty output register, so rdata is always taken
  // in the cycle after the read, before the next access can disturb it.
  assign read_issue   = (stored != 9'd0) && !write_tone && !read_pending && !out_valid;
  assign read_start   = read_issue && start_valid && (read_addr == start_addr);
  assign symbol_leave = read_start;

  // ==========================================================================
  // Ready
  // ==========================================================================

  logic         held_valid_next;
  logic         held_sos_next;
  logic         start_valid_next;
  logic [8:0]   reserved_next;
  logic         full_next;
  logic         room_next;
  logic         hold_next;
  logic         new_tone;
  logic         start_stored;
  logic         start_offered;

  assign new_tone         = (start_beat || first_beat) && !held_valid;
  assign held_valid_next  = start_beat || first_beat || (held_valid && !accept);
  assign held_sos_next    = (start_beat || first_beat) ? port_sos : held_sos;
  assign start_valid_next = (start_valid && !read_start) || write_start;

  // The count moves by one at most, so both neighbours are formed from the
  // register and the decode only selects.
  always_comb begin
    case ({new_tone, read_issue})
      2'b10:   reserved_next = reserved + 9'd1;
      2'b01:   reserved_next = reserved - 9'd1;
      default: reserved_next = reserved;
    endcase
  end

  assign full_next = ((reserved == FULL) && !(read_issue && !new_tone))
                  || ((reserved == FULL - 9'd1) && new_tone && !read_issue);

  // Ready is decided before the beat taken at this edge has been decoded,
  // so that beat may still begin a tone. A held first beat with the port
  // closed in this cycle is followed only by its second beat.
  assign room_next = !full_next || (held_valid_next && !ready_q);

  // A symbol start decoded while the previous tone 0 is still in the FIFO is
  // held until that tone has left, because only one start address is kept.
  assign hold_next = held_valid_next && held_sos_next && start_valid_next;

  // A symbol start taken at this edge is decoded only in the next cycle. The
  // port closes behind it at once whenever a tone 0 is stored or being
  // written, so no beat follows a start that will be held.
  assign start_stored  = start_valid || write_start;
  assign start_offered = ing_valid && ing_sos && ready_q;

  // ==========================================================================
  // Beat and tone registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q      <= 1'b0;
      early_error   <= 1'b0;
      missing_error <= 1'b0;
    end else begin
      enable_q      <= carrier_enable;
      early_error   <= early_beat;
      missing_error <= missing_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable_q) begin
      ready_q    <= 1'b0;
      locked     <= 1'b0;
      tone_count <= '0;
      held_valid <= 1'b0;
      held_sos   <= 1'b0;
    end else begin
      ready_q    <= !bist_busy && room_next && !hold_next && !(start_offered && start_stored);
      held_valid <= held_valid_next;
      held_sos   <= held_sos_next;

      if (start_beat) begin
        locked <= 1'b1;
      end else if (missing_beat) begin
        locked <= 1'b0;
      end

      if (start_beat) begin
        tone_count <= '0;
      end else if (second_beat) begin
        tone_count <= tone_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_beat || first_beat) begin
      held_data <= port_data;
    end
  end

  // ==========================================================================
  // FIFO pointers and start address
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || !enable_q) begin
      write_addr   <= '0;
      read_addr    <= '0;
      stored       <= '0;
      reserved     <= '0;
      start_valid  <= 1'b0;
      start_addr   <= '0;
      read_pending <= 1'b0;
      read_sos     <= 1'b0;
    end else begin
      read_pending <= read_issue;
      read_sos     <= read_start;
      start_valid  <= start_valid_next;
      reserved     <= reserved_next;

      if (write_tone) begin
        write_addr <= write_addr + 8'd1;
        stored     <= stored + 9'd1;
      end else if (read_issue) begin
        read_addr  <= read_addr + 8'd1;
        stored     <= stored - 9'd1;
      end

      if (write_start) begin
        start_addr <= write_addr;
      end
    end
  end

  bfx_sram_256x128 u_fifo_sram (
    .clk           (clk),
    .ce            (write_tone || read_issue),
    .we            (write_tone),
    .addr          (write_tone ? write_addr : read_addr),
    .wdata         ({port_data, held_data}),
    .rdata         (sram_rdata),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_ebit     (bist_ebit),
    .bist_mismatch (bist_mismatch)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || !enable_q) begin
      out_valid <= 1'b0;
      out_sos   <= 1'b0;
    end else if (read_pending) begin
      out_valid <= 1'b1;
      out_sos   <= read_sos;
    end else if (out_taken) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      out_data <= sram_rdata;
    end
  end

  // ==========================================================================
  // Strip register toward the partition
  // ==========================================================================

  if (TONE_STRIP) begin : g_strip

    logic         strip_valid;
    logic         strip_sos;
    logic [127:0] strip_data;

    assign out_taken = out_valid && !strip_valid;

    always_ff @(posedge clk) begin
      if (!rst_n || !enable_q) begin
        strip_valid <= 1'b0;
        strip_sos   <= 1'b0;
      end else if (out_taken) begin
        strip_valid <= 1'b1;
        strip_sos   <= out_sos;
      end else if (tone_ready) begin
        strip_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (out_taken) begin
        strip_data <= out_data;
      end
    end

    assign tone_valid = strip_valid;
    assign tone_sos   = strip_sos;
    assign tone_data  = strip_data;

  end else begin : g_direct

    assign out_taken  = out_valid && tone_ready;
    assign tone_valid = out_valid;
    assign tone_sos   = out_sos;
    assign tone_data  = out_data;

  end

endmodule
