diff -ruN a/rtl/bfx_delay_slope.sv b/rtl/bfx_delay_slope.sv
--- a/rtl/bfx_delay_slope.sv
+++ b/rtl/bfx_delay_slope.sv
@@ -24,7 +24,10 @@
   output logic                        slope_valid,
   output logic [2:0]                  slope_pair,
   output logic [PHASE_WIDTH-1:0]      slope_lane0,
-  output logic [PHASE_WIDTH-1:0]      slope_lane1
+  output logic [PHASE_WIDTH-1:0]      slope_lane1,
+
+  // the carrier's table entries are in use: pairs 0 to 6 of a send
+  output logic                        carrier_busy
 );
 
   logic [2:0]             next_pair;
@@ -62,6 +65,14 @@
     end
   end
 
+  // next_pair equals slope_valid ? slope_pair + 1 : 0 in every reachable
+  // state, so this is slope_valid && slope_pair != 7. Pair 7's slopes have
+  // left and the rotations were captured at pair 0, so a write may land at
+  // the edge that ends pair 7. A send that begins at that edge forms its
+  // pair 0 through the landing-write path and reads the written table from
+  // then on.
+  assign carrier_busy = (next_pair != 3'd0);
+
   // ==========================================================================
   // Limit of the symbol
   // ==========================================================================
diff -ruN a/rtl/bfx_delay_table.sv b/rtl/bfx_delay_table.sv
--- a/rtl/bfx_delay_table.sv
+++ b/rtl/bfx_delay_table.sv
@@ -24,7 +24,8 @@
   output logic [63:0][15:0]      delay
 );
 
-  // A carrier's entries stay fixed while its slopes are on the bus.
+  // A carrier's entries stay fixed while the slopes of pairs 0 to 6 are on
+  // the bus (release 2.2; release 2.1 held them for all 8 pairs).
   assign write_enable = write_request && !carrier_busy[write_entry[5:4]];
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/bfx_top.sv b/rtl/bfx_top.sv
--- a/rtl/bfx_top.sv
+++ b/rtl/bfx_top.sv
@@ -364,6 +364,7 @@
   logic [3:0][23:0]           slope_lane0;
   logic [3:0][23:0]           slope_lane1;
   logic [3:0]                 rotation_capture;
+  logic [3:0]                 carrier_busy;
 
   bfx_delay_table u_delay_table (
     .clk           (core_clk),
@@ -371,7 +372,7 @@
     .write_request (table_request),
     .write_entry   (table_entry),
     .write_delay   (table_delay),
-    .carrier_busy  (slope_valid),
+    .carrier_busy  (carrier_busy),
     .write_enable  (table_write),
     .rot_max       (rot_max),
     .read_entry    (table_entry),
@@ -394,7 +395,8 @@
       .slope_valid     (slope_valid[c]),
       .slope_pair      (slope_pair[c]),
       .slope_lane0     (slope_lane0[c]),
-      .slope_lane1     (slope_lane1[c])
+      .slope_lane1     (slope_lane1[c]),
+      .carrier_busy    (carrier_busy[c])
     );
 
     // Capture in the cycle of pair 0, as the table stood after the start edge
