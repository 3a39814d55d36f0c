diff -ruN a/tb/bfx_tb.sv b/tb/bfx_tb.sv
--- a/tb/bfx_tb.sv	2026-12-27 10:00:35.414587410 +0000
+++ b/tb/bfx_tb.sv	2026-12-27 10:00:35.631240868 +0000
@@ -38,6 +38,16 @@
   // judged only where the queue has room.
   localparam int ENTRY_CYCLES = 12;
 
+  // Delay writes against blocking streams (release 2.2). The acknowledge
+  // of a read-back crosses into reg_clk with the clocks' phase, so the
+  // read-back is held to the read bound plus 2 cycles.
+  localparam int READBACK_CYCLES = READ_CYCLES + 2;
+  localparam int STREAM_LEAD     = 64;
+  localparam int STREAM_HOLD     = 320;
+  localparam int STREAM_TONES    = 8;
+  localparam int END_OFFSETS     = 25;
+  localparam int ERROR_OFFSETS   = 40;
+
   localparam int PARSE_DISCARD = 0;
   localparam int PARSE_SYMBOL  = 1;
   localparam int PARSE_WAIT    = 2;
@@ -394,6 +404,12 @@
   longint      reg_ack_edge       = 0;
   int          reg_ack_delay      = 0;
 
+  // read-back watch of the delay-wait case
+  bit          readback_watch     = 1'b0;
+  int          readback_edges     = 0;
+  string       readback_name      = "";
+  int          readback_longest   = 0;
+
   // ==========================================================================
   // Register queue model
   // ==========================================================================
@@ -456,6 +472,9 @@
 
   real watchdog_ns = 1_000_000.0;
 
+  // the run's own checks are over, so the RTL probes may report
+  bit checks_done = 1'b0;
+
   // ==========================================================================
   // Procedures of the runs
   // ==========================================================================
@@ -2280,6 +2299,172 @@
               "core reset between beats",
               $sformatf("carrier %0d: %0d symbols after the reset", c, symbol_opened[c] - opened_at_reset));
       end
+
+      delay_wait_case();
+      error_clear_case();
+    endtask
+
+    // ========================================================================
+    // Run: sos_errors, delay writes against blocking streams
+    // ========================================================================
+
+    // Carrier c takes symbol starts that complete no tone from cycle start
+    // on, one every spacing cycles for length cycles, then a short symbol
+    // whose start follows the last of them by the same spacing. A spacing
+    // of 1 or 8 puts a start in the last cycle of every slope send.
+    static function automatic void queue_blocking_stream(int c, int spacing, longint start, int length);
+      for (int i = 0; i < length / spacing; i++) begin
+        queue_beat(c, random_beat(), 1'b1, (i == 0) ? 0 : spacing - 1, (i == 0) ? start : 0);
+      end
+      queue_beat(c, random_beat(), 1'b1, spacing - 1, 0);
+      queue_beat(c, random_beat(), 1'b0, 0, 0);
+      for (int t = 1; t < STREAM_TONES; t++) begin
+        queue_tone(c, random_tone(), 1'b0, 0);
+      end
+    endfunction
+
+    // a delay whose rotation and residue both differ from the old one
+    static function automatic logic [15:0] fresh_delay(logic [15:0] old);
+      logic [15:0] value;
+      do begin
+        value = 16'($urandom_range(36863, 0));
+      end while (value[15:9] == old[15:9] || value[8:0] == old[8:0]);
+      return value;
+    endfunction
+
+    static task automatic delay_read_back(int c, int s, string name);
+      logic [31:0] data;
+      logic [31:0] expected;
+      bit          known;
+      int          delay;
+      readback_name  = $sformatf("DELAY[%0d][%0d]", c, s);
+      readback_watch = 1'b1;
+      reg_read(delay_address(c, s), data);
+      readback_watch = 1'b0;
+      delay    = int'(reg_ack_edge - reg_first_edge);
+      expected = model_read(delay_address(c, s), known);
+      check(data === expected, name, $sformatf("read-back of DELAY[%0d][%0d] gave %h, expected %h", c, s, data, expected));
+      if (delay <= READBACK_CYCLES) begin
+        pass(name);
+      end
+      if (delay > readback_longest) begin
+        readback_longest = delay;
+      end
+    endtask
+
+    // One write to DELAY[c][s] while carrier c takes a blocking stream that
+    // starts phase cycles after a fixed point and runs for length cycles.
+    // The write is made STREAM_LEAD cycles after that point, and read back
+    // at once. With second set, another write to carrier c is followed by a
+    // write and a read-back on carrier other while the stream still runs.
+    static task automatic delay_wait_round(int spacing, int c, int s, int phase, int length, bit second, int other);
+      longint base;
+      @(posedge reg_clk);
+      base = cycle + 8;
+      queue_blocking_stream(c, spacing, base + phase, length);
+      wait_until_cycle(base + STREAM_LEAD);
+      reg_write(delay_address(c, s), 32'(fresh_delay(model_delay[c][s])));
+      delay_read_back(c, s, "q9 read-back");
+      if (second) begin
+        reg_write(delay_address(c, (s + 7) % SUBARRAYS), 32'(fresh_delay(model_delay[c][(s + 7) % SUBARRAYS])));
+        reg_write(delay_address(other, s), 32'(fresh_delay(model_delay[other][s])));
+        delay_read_back(other, s, "q9 second carrier");
+        delay_read_back(c, (s + 7) % SUBARRAYS, "q9 read-back");
+      end
+      finish_traffic(WAIT_LIMIT);
+    endtask
+
+    static task automatic delay_wait_case();
+      int spacing;
+      int c;
+      int s;
+      int phase;
+      require("q9 read-back");
+      require("q9 second carrier");
+
+      // every phasor entry, so that any residue is checked at egress
+      disable_all();
+      load_phasor_table(-1, 32767);
+      enable_all();
+
+      // Spacing 1 on carrier 1 and 8 on carrier 3, each on a pair-0 entry
+      // and on another.
+      for (int kind = 0; kind < 2; kind++) begin
+        spacing = (kind == 0) ? 1 : 8;
+        c       = (kind == 0) ? 1 : 3;
+        for (int entry = 0; entry < 2; entry++) begin
+          s = (entry == 0) ? 8 * kind : 5 + 10 * kind;
+
+          // The stream outlasts the read-back bound, and its phase takes all
+          // eight positions in a slope send.
+          for (phase = 0; phase < 8; phase++) begin
+            delay_wait_round(spacing, c, s, phase, STREAM_LEAD + STREAM_HOLD, 1'b1, (c + 1) % CARRIERS);
+          end
+
+          // The short symbol starts 0 to 24 cycles after the point at which
+          // the write is made, so that the write lands after the last send,
+          // at the end of it, or at a start, the short symbol's own included.
+          for (int offset = 0; offset < END_OFFSETS; offset++) begin
+            phase = offset % spacing;
+            delay_wait_round(spacing, c, s, phase, STREAM_LEAD + offset - phase, 1'b0, 0);
+          end
+        end
+      end
+      note($sformatf("delay read-backs against blocking streams answered within %0d reg_clk cycles", readback_longest));
+      reg_write(ADDR_ERROR, 32'h1FF);
+      reg_expect(ADDR_ERROR, 32'h000, "q9 read-back");
+    endtask
+
+    // ========================================================================
+    // Run: sos_errors, W1C write against the set of the same ERROR bit
+    // ========================================================================
+
+    // Each step sends one early start on carrier 0 at a later cycle against
+    // a W1C write of ERROR[0] issued at a fixed point. The bit must read 0
+    // while the start comes before the clear and 1 from the step at which
+    // they meet, so the steps give exactly one rise.
+    static task automatic error_clear_case();
+      logic [31:0] data;
+      bit          value [ERROR_OFFSETS];
+      int          rises;
+      int          falls;
+      string       trace;
+      require("q10 clear against set");
+
+      // inside a symbol, so each start below is early
+      queue_beat(0, random_beat(), 1'b1, 0, 0);
+      wait_ingress_idle(4'h1);
+      reg_write(ADDR_ERROR, 32'h1FF);
+      reg_expect(ADDR_ERROR, 32'h000, "q10 clear against set");
+
+      trace = "";
+      for (int offset = 0; offset < ERROR_OFFSETS; offset++) begin
+        @(posedge reg_clk);
+        queue_beat(0, random_beat(), 1'b1, 0, cycle + offset);
+        reg_write(ADDR_ERROR, 32'h001);
+        wait_ingress_idle(4'h1);
+        wait_cycles(8);
+        reg_read(ADDR_ERROR, data);
+        check(data[31:1] === '0, "q10 clear against set", $sformatf("ERROR %h with only carrier 0 flagged", data));
+        value[offset] = (data[0] === 1'b1);
+        trace         = {trace, value[offset] ? "1" : "0"};
+        reg_write(ADDR_ERROR, 32'h001);
+        reg_expect(ADDR_ERROR, 32'h000, "q10 clear against set");
+        model_error = '0;
+      end
+      rises = 0;
+      falls = 0;
+      for (int offset = 1; offset < ERROR_OFFSETS; offset++) begin
+        if (value[offset] && !value[offset - 1]) begin
+          rises++;
+        end
+        if (!value[offset] && value[offset - 1]) begin
+          falls++;
+        end
+      end
+      check(!value[0] && value[ERROR_OFFSETS - 1] && rises == 1 && falls == 0, "q10 clear against set",
+            {"ERROR[0] after the W1C write, by start offset: ", trace});
+      note({"ERROR[0] after the W1C write, by start offset: ", trace});
     endtask
 
     // ========================================================================
@@ -3083,6 +3268,21 @@
     return oldest;
   endfunction
 
+  function automatic bit symbol_empty(int c, longint symbol);
+    int slot;
+    slot = int'(symbol % SLOTS);
+    return symbol_closed[c][slot] && symbol_count[c][slot] == 0;
+  endfunction
+
+  // stream k has sent every tone of the closed symbol at its pointer
+  function automatic bit stream_passed(int k);
+    int c;
+    int slot;
+    c    = k / LANES;
+    slot = int'(out_symbol[k] % SLOTS);
+    return out_tone[k] >= symbol_count[c][slot] && (symbol_closed[c][slot] || symbol_truncated[c][slot]);
+  endfunction
+
   function automatic void open_symbol(int c);
     longint symbol;
     int     slot;
@@ -3095,6 +3295,18 @@
     while (rot_symbol[c] < symbol && symbol_truncated[c][int'(rot_symbol[c] % SLOTS)]) begin
       rot_symbol[c]++;
     end
+
+    // Closed symbols with nothing left to send are passed here as the next
+    // sample would pass them, so a stream of starts that complete no tone
+    // does not fill the records.
+    while (rot_symbol[c] < symbol && symbol_empty(c, rot_symbol[c])) begin
+      rot_symbol[c]++;
+    end
+    for (int k = LANES * c; k < LANES * c + LANES; k++) begin
+      while (out_symbol[k] < symbol && stream_passed(k)) begin
+        finish_stream_symbol(k);
+      end
+    end
     if (symbol - oldest_symbol(c) >= SLOTS) begin
       bench::fail($sformatf("testbench: more than %0d symbols of carrier %0d in flight", SLOTS, c));
     end
@@ -4416,6 +4628,7 @@
         bench::fail({"unknown run +test=", test_name});
       end
     endcase
+    checks_done = 1'b1;
     bench::wait_cycles(50);
 
     // nothing may still be owed at the end
@@ -4467,4 +4680,17 @@
     $finish;
   end
 
+  // A read-back of the delay-wait case that is still out after its bound
+  // is reported at once, while the stream may still hold it.
+  always @(posedge reg_clk) begin : readback_monitor
+    if (!readback_watch) begin
+      readback_edges = 0;
+    end else if (reg_req === 1'b1 && reg_we === 1'b0 && reg_ack !== 1'b1) begin
+      readback_edges++;
+      if (readback_edges == READBACK_CYCLES + 1) begin
+        bench::fail($sformatf("q9: read-back of %s not returned within %0d reg_clk cycles", readback_name, READBACK_CYCLES));
+      end
+    end
+  end
+
 endmodule
diff -ruN a/tb/bfx_tb_probe_pkg.sv b/tb/bfx_tb_probe_pkg.sv
--- a/tb/bfx_tb_probe_pkg.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/bfx_tb_probe_pkg.sv	2026-12-27 10:00:35.419816672 +0000
@@ -0,0 +1,12 @@
+// ============================================================================
+// bfx_tb_probe_pkg.sv : landing counts of the testbench's RTL probes
+// ============================================================================
+
+package bfx_tb_probe_pkg;
+
+  // delay-table writes that landed, by what the carrier's slope bus did
+  int landings_at_start = 0;
+  int landings_send_end = 0;
+  int landings_idle     = 0;
+
+endpackage
diff -ruN a/tb/bfx_tb_slope_probe.sv b/tb/bfx_tb_slope_probe.sv
--- a/tb/bfx_tb_slope_probe.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/bfx_tb_slope_probe.sv	2026-12-27 10:00:35.422314159 +0000
@@ -0,0 +1,37 @@
+// ============================================================================
+// bfx_tb_slope_probe.sv : delay-table landings against symbol starts
+// ============================================================================
+
+// Bound into every slope unit, where bypass_valid marks a write to the
+// unit's own carrier landing in this cycle. A landing during a send with no
+// start in that cycle is one at the edge that ends the send. The netlists
+// have no such module, so the bind applies to RTL runs alone.
+module bfx_tb_slope_probe (
+  input logic clk,
+  input logic rst_n,
+  input logic symbol_start,
+  input logic slope_valid,
+  input logic bypass_valid
+);
+
+  always @(posedge clk) begin
+    if (rst_n === 1'b1 && bypass_valid === 1'b1) begin
+      if (symbol_start === 1'b1) begin
+        bfx_tb_probe_pkg::landings_at_start++;
+      end else if (slope_valid === 1'b1) begin
+        bfx_tb_probe_pkg::landings_send_end++;
+      end else begin
+        bfx_tb_probe_pkg::landings_idle++;
+      end
+    end
+  end
+
+endmodule
+
+bind bfx_delay_slope bfx_tb_slope_probe u_tb_slope_probe (
+  .clk          (clk),
+  .rst_n        (rst_n),
+  .symbol_start (symbol_start),
+  .slope_valid  (slope_valid),
+  .bypass_valid (bypass_valid)
+);
diff -ruN a/tb/bfx_tb_table_probe.sv b/tb/bfx_tb_table_probe.sv
--- a/tb/bfx_tb_table_probe.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/bfx_tb_table_probe.sv	2026-12-27 10:00:35.422377548 +0000
@@ -0,0 +1,126 @@
+// ============================================================================
+// bfx_tb_table_probe.sv : delay-table wait and ERROR collisions
+// ============================================================================
+
+// Bound into the register engine, which holds the table request and the
+// ERROR register. The netlists have no such module, so the bind applies to
+// RTL runs alone. Every failure is kept until the testbench has finished its
+// own checks, so that a run still reaches them first.
+module bfx_tb_table_probe (
+  input logic       clk,
+  input logic       rst_n,
+  input logic       table_request,
+  input logic       table_done,
+  input logic [8:0] error,
+  input logic [8:0] error_clear,
+  input logic [8:0] error_set
+);
+
+  localparam int WAIT_LIMIT = 7;
+
+  string      test_name;
+  int         wait_cycles = 0;
+  int         wait_max    = 0;
+  int         wait_over   = 0;
+  int         collisions  = 0;
+  int         set_lost    = 0;
+  logic [8:0] collided    = '0;
+  bit         reported    = 1'b0;
+  string      problems;
+
+  initial begin
+    if (!$value$plusargs("test=%s", test_name)) begin
+      test_name = "";
+    end
+  end
+
+  // ==========================================================================
+  // Table request wait
+  // ==========================================================================
+
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      wait_cycles = 0;
+    end else if (table_request === 1'b1 && table_done !== 1'b1) begin
+      wait_cycles++;
+      if (wait_cycles == WAIT_LIMIT + 1) begin
+        wait_over++;
+        $display("PROBE at %0.1f ns: a delay-table request has waited %0d core cycles", $realtime, wait_cycles);
+      end
+    end else begin
+      if (table_request === 1'b1 && wait_cycles > wait_max) begin
+        wait_max = wait_cycles;
+      end
+      wait_cycles = 0;
+    end
+  end
+
+  // ==========================================================================
+  // W1C write against a set of the same ERROR bit
+  // ==========================================================================
+
+  // The set wins, so every bit that met its clear reads 1 in the next cycle.
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      collided = '0;
+    end else begin
+      if ((collided & ~error) != 9'd0) begin
+        set_lost++;
+        $display("PROBE at %0.1f ns: ERROR %h lost bits %h that were set while cleared", $realtime, error, collided);
+      end
+      collided = error_clear & error_set;
+      if (collided != 9'd0) begin
+        collisions++;
+      end
+    end
+  end
+
+  // ==========================================================================
+  // Report
+  // ==========================================================================
+
+  always @(posedge clk) begin
+    if (bfx_tb.checks_done && !reported) begin
+      reported = 1'b1;
+      problems = "";
+      if (wait_cycles > wait_max) begin
+        wait_max = wait_cycles;
+      end
+      if (wait_over > 0) begin
+        problems = {problems, $sformatf(" %0d table requests waited over %0d cycles;", wait_over, WAIT_LIMIT)};
+      end
+      if (set_lost > 0) begin
+        problems = {problems, $sformatf(" %0d ERROR sets lost to a clear in the same cycle;", set_lost)};
+      end
+      $display("NOTE probe: longest table wait %0d cycles; landings %0d at a symbol start, %0d at the end of a send, %0d idle; %0d ERROR collisions",
+               wait_max, bfx_tb_probe_pkg::landings_at_start, bfx_tb_probe_pkg::landings_send_end,
+               bfx_tb_probe_pkg::landings_idle, collisions);
+      if (test_name == "sos_errors") begin
+        $display("FIGURE table_wait_max %0d", wait_max);
+        if (bfx_tb_probe_pkg::landings_at_start == 0) begin
+          problems = {problems, " no delay-table write landed at a symbol start;"};
+        end
+        if (bfx_tb_probe_pkg::landings_send_end == 0) begin
+          problems = {problems, " no delay-table write landed at the end of a send without a start;"};
+        end
+        if (collisions == 0) begin
+          problems = {problems, " no W1C write of ERROR met the set of the same bit;"};
+        end
+      end
+      if (problems != "") begin
+        $error("probe:%s", problems);
+      end
+    end
+  end
+
+endmodule
+
+bind bfx_reg_engine bfx_tb_table_probe u_tb_table_probe (
+  .clk           (clk),
+  .rst_n         (rst_n),
+  .table_request (table_request),
+  .table_done    (table_done),
+  .error         (error),
+  .error_clear   (error_clear),
+  .error_set     ({bist_refused, missing_error, early_error})
+);
