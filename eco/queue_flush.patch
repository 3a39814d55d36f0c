--- a/rtl/bfx_reg_front.sv
+++ b/rtl/bfx_reg_front.sv
@@ -86,19 +86,29 @@
   assign write_next = write_pointer + 3'd1;
 
   // The pointer survives a reset of this domain alone, so that writes already
-  // acknowledged are still carried out. Both resets together empty the queue,
-  // and the drain follows through the flush handshake, so that both sides
-  // agree even where the two resets only just overlap.
+  // acknowledged are still carried out. Both resets together empty the queue
+  // through the flush handshake, so that both sides agree even where the two
+  // resets only just overlap. The flush and the pointer never change at one
+  // edge, because they cross on separate synchronizers: the pointer is
+  // zeroed only once the drain has answered the flush, and so follows every
+  // change of the pointer while the flush stands, and the flush falls two
+  // cycles after the last zeroing, when the zeroed pointer has crossed.
+  logic [1:0] flush_wait;
+
   always_ff @(posedge clk) begin
     if (!rst_n && !up_sync) begin
-      flush <= 1'b1;
-    end else if (flush_ack_sync) begin
-      flush <= 1'b0;
+      flush      <= 1'b1;
+      flush_wait <= 2'd0;
+    end else if (flush && flush_ack_sync) begin
+      if (flush_wait == 2'd2) begin
+        flush <= 1'b0;
+      end
+      flush_wait <= flush_wait + 2'd1;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n && !up_sync) begin
+    if (flush && flush_ack_sync) begin
       write_pointer <= '0;
       write_gray    <= '0;
     end else if (take) begin
--- a/rtl/bfx_reg_drain.sv
+++ b/rtl/bfx_reg_drain.sv
@@ -54,6 +54,7 @@
 
   logic [2:0] read_pointer;
   logic [2:0] read_next;
+  logic [2:0] write_pointer;
   logic       pending;
   logic       take;
   logic       done;
@@ -63,19 +64,26 @@
   assign done      = request && core_ack;
   assign read_next = read_pointer + 3'd1;
 
+  assign write_pointer[2] = write_gray_sync[2];
+  assign write_pointer[1] = write_gray_sync[2] ^ write_gray_sync[1];
+  assign write_pointer[0] = write_gray_sync[2] ^ write_gray_sync[1] ^ write_gray_sync[0];
+
   // The pointer moves only once the engine has answered, so an entry cut
-  // short by a core reset alone is carried out again after it.
+  // short by a core reset alone is carried out again after it. While the
+  // flush stands, the pointer follows the write pointer, which the front end
+  // moves only after this side has answered, so the queue is empty whenever
+  // the flush falls.
   always_ff @(posedge clk) begin
     if (flush_sync) begin
-      read_pointer <= '0;
-      read_gray    <= '0;
+      read_pointer <= write_pointer;
+      read_gray    <= write_gray_sync;
     end else if (done) begin
       read_pointer <= read_next;
       read_gray    <= read_next ^ (read_next >> 1);
     end
   end
 
-  // acknowledged once the pointer is zero
+  // answered once no access can be taken
   always_ff @(posedge clk) begin
     flush_ack <= flush_sync;
   end
