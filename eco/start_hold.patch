--- a/rtl/bfx_ingress.sv
+++ b/rtl/bfx_ingress.sv
@@ -96,8 +96,6 @@
   assign missing_beat = accept && !port_sos && !held_valid && locked && symbol_done;
   assign early_beat   = start_beat && locked && !symbol_done;
 
-  assign symbol_start = start_beat;
-
   // ==========================================================================
   // FIFO state
   // ==========================================================================
@@ -115,6 +113,11 @@
   logic [127:0] out_data;
   logic         out_taken;
   logic [127:0] sram_rdata;
+  logic         first_out;
+  logic         first_lanes;
+  logic         first_open;
+  logic         start_waiting;
+  logic         tone_taken;
 
   logic         write_tone;
   logic         write_start;
@@ -132,6 +135,25 @@
   assign symbol_leave = read_start;
 
   // ==========================================================================
+  // Previous tone 0 and symbol start
+  // ==========================================================================
+
+  // A symbol start acts only once the previous symbol's tone 0 has been
+  // issued to the lanes, because the carrier keeps one start address, one
+  // saved rotation word and one shadow slope for each subarray. That tone 0
+  // is open from its write into the FIFO (start_valid), through the output
+  // and strip registers (first_out), until the partition has taken it and
+  // raised tone_ready again (first_lanes): the partition raises tone_ready
+  // only in the cycle in which the tone it holds issues its last subarray,
+  // or while it holds none.
+  assign tone_taken = tone_valid && tone_ready;
+  assign first_open = start_valid || first_out || first_lanes;
+
+  // A start decoded while a tone 0 is open waits, with its first beat held
+  // and the port closed, and acts in the first cycle in which none is.
+  assign symbol_start = start_beat ? !first_open : (start_waiting && !first_open);
+
+  // ==========================================================================
   // Ready
   // ==========================================================================
 
@@ -147,9 +169,16 @@
   logic         start_offered;
 
   assign new_tone         = (start_beat || first_beat) && !held_valid;
+  logic         first_out_next;
+  logic         first_lanes_next;
+  logic         first_open_next;
+
   assign held_valid_next  = start_beat || first_beat || (held_valid && !accept);
   assign held_sos_next    = (start_beat || first_beat) ? port_sos : held_sos;
   assign start_valid_next = (start_valid && !read_start) || write_start;
+  assign first_out_next   = (first_out && !(tone_taken && tone_sos)) || read_start;
+  assign first_lanes_next = (first_lanes && !tone_ready) || (tone_taken && tone_sos);
+  assign first_open_next  = start_valid_next || first_out_next || first_lanes_next;
 
   // The count moves by one at most, so both neighbours are formed from the
   // register and the decode only selects.
@@ -169,14 +198,14 @@
   // closed in this cycle is followed only by its second beat.
   assign room_next = !full_next || (held_valid_next && !ready_q);
 
-  // A symbol start decoded while the previous tone 0 is still in the FIFO is
-  // held until that tone has left, because only one start address is kept.
-  assign hold_next = held_valid_next && held_sos_next && start_valid_next;
+  // A symbol start decoded while the previous tone 0 is open is held until
+  // that tone has been issued to the lanes.
+  assign hold_next = held_valid_next && held_sos_next && first_open_next;
 
   // A symbol start taken at this edge is decoded only in the next cycle. The
-  // port closes behind it at once whenever a tone 0 is stored or being
+  // port closes behind it at once whenever a tone 0 is open or being
   // written, so no beat follows a start that will be held.
-  assign start_stored  = start_valid || write_start;
+  assign start_stored  = first_open || write_start;
   assign start_offered = ing_valid && ing_sos && ready_q;
 
   // ==========================================================================
@@ -241,10 +270,16 @@
       start_addr   <= '0;
       read_pending <= 1'b0;
       read_sos     <= 1'b0;
+      first_out     <= 1'b0;
+      first_lanes   <= 1'b0;
+      start_waiting <= 1'b0;
     end else begin
       read_pending <= read_issue;
       read_sos     <= read_start;
       start_valid  <= start_valid_next;
+      first_out     <= first_out_next;
+      first_lanes   <= first_lanes_next;
+      start_waiting <= start_beat ? first_open : (start_waiting && first_open);
       reserved     <= reserved_next;
 
       if (write_tone) begin
