diff -ruN a/tb/bfx_tb.sv b/tb/bfx_tb.sv
--- a/tb/bfx_tb.sv
+++ b/tb/bfx_tb.sv
@@ -48,6 +48,15 @@
   localparam int END_OFFSETS     = 25;
   localparam int ERROR_OFFSETS   = 40;
 
+  // Symbol starts held behind the previous tone 0 (release 2.3). The
+  // previous symbol's rotation word must be out within ACT_MARGIN cycles of
+  // the edge at which the start acts.
+  localparam int ACT_MARGIN    = 5;
+  localparam int HOLD_TONES    = 200;
+  localparam int HOLD_STARTS   = 3;
+  localparam int SLOW_LOW      = 5;
+  localparam int SLOW_HIGH     = 25;
+
   localparam int PARSE_DISCARD = 0;
   localparam int PARSE_SYMBOL  = 1;
   localparam int PARSE_WAIT    = 2;
@@ -260,7 +269,7 @@
   int           symbol_count         [CARRIERS][SLOTS];
   bit           symbol_closed        [CARRIERS][SLOTS];
   bit           symbol_truncated     [CARRIERS][SLOTS];
-  bit           symbol_phase_free    [CARRIERS][SLOTS];
+  longint       symbol_act_time      [CARRIERS][SLOTS];
   bit           symbol_has_prev      [CARRIERS][SLOTS];
   longint       symbol_sos_time      [CARRIERS][SLOTS];
   longint       symbol_tone0_time    [CARRIERS][SLOTS];
@@ -280,6 +289,9 @@
   logic [3:0]   symbol_viable        [CARRIERS][SLOTS];
   bit           symbol_reported      [CARRIERS][SLOTS];
   logic [31:0]  symbol_dc_out        [CARRIERS][SLOTS][SUBARRAYS];
+  logic [31:0]  symbol_start_out     [CARRIERS][SLOTS][SUBARRAYS];
+  int           symbol_checked       [CARRIERS][SLOTS];
+  int           symbol_mismatched    [CARRIERS][SLOTS];
   logic [31:0]  symbol_weight        [CARRIERS][SLOTS][2][LANES][GROUPS][LANE_SUBS];
   bit           symbol_weight_known  [CARRIERS][SLOTS][2][LANES][GROUPS][LANE_SUBS];
   logic [1:0]   symbol_layer         [CARRIERS][SLOTS][2][SUBARRAYS];
@@ -292,6 +304,7 @@
   logic [63:0] parse_first      [CARRIERS];
   longint      parse_first_time [CARRIERS];
   bit          epoch_has_symbol [CARRIERS];
+  bit          start_pending    [CARRIERS];
 
   // egress pointers
   longint      out_symbol       [STREAMS];
@@ -349,7 +362,6 @@
   int     vector_passes            = 0;
   int     reference_passes         = 0;
   int     rotation_hold_passes     = 0;
-  int     unchecked_samples        = 0;
   int     delay_pairs              = 0;
   int     settled_next             = 0;
   int     settled_later            = 0;
@@ -359,8 +371,9 @@
   bit     reload_active            = 1'b0;
   int     reload_refused [CARRIERS] = '{default: 0};
   real    peak_from_ns             = 0.0;
-  int     rotation_log_carrier [$];
-  longint rotation_log_cycle   [$];
+  int           rotation_log_carrier [$];
+  longint       rotation_log_cycle   [$];
+  logic [111:0] rotation_log_word    [$];
 
   // vectors run
   bit           vectors_mode                             = 1'b0;
@@ -550,6 +563,7 @@
       parse_state[c]      = PARSE_DISCARD;
       parse_held[c]       = 1'b0;
       epoch_has_symbol[c] = 1'b0;
+      start_pending[c]    = 1'b0;
       carrier_stalled[c]  = 1'b0;
     endfunction
 
@@ -2104,6 +2118,7 @@
       // four symbol starts in one cycle, twice in a row
       rotation_log_carrier.delete();
       rotation_log_cycle.delete();
+      rotation_log_word.delete();
       start = cycle + 50;
       for (int c = 0; c < CARRIERS; c++) begin
         queue_tone_at(c, random_tone(), 1'b1, start);
@@ -2302,6 +2317,7 @@
 
       delay_wait_case();
       error_clear_case();
+      start_hold_cases();
     endtask
 
     // ========================================================================
@@ -2468,6 +2484,371 @@
     endtask
 
     // ========================================================================
+    // Run: sos_errors, symbol starts held behind the previous tone 0
+    // ========================================================================
+
+    static task automatic start_hold_cases();
+      hold_behind_one_tone(2);
+      hold_behind_one_tone(0);
+      hold_behind_full_fifo(FIFO_TONES);
+      hold_behind_full_fifo(FIFO_TONES + 1);
+      hold_four_carriers();
+    endtask
+
+    // Case results are printed past the cap of fail, so that a case still
+    // names itself after a long run of sample mismatches.
+    static function automatic void verdict(bit condition, string name, string detail);
+      if (condition) begin
+        pass(name);
+      end else begin
+        failures++;
+        $display("BENCH FAIL at %s: %s: %s", now_ns(), name, detail);
+      end
+    endfunction
+
+    static function automatic string word_difference(logic [111:0] word, logic [111:0] expected);
+      for (int s = 0; s < SUBARRAYS; s++) begin
+        if (word[7 * s +: 7] !== expected[7 * s +: 7]) begin
+          return $sformatf("subarray %0d n = %0d, expected %0d", s, word[7 * s +: 7], expected[7 * s +: 7]);
+        end
+      end
+      return "the expected rotations";
+    endfunction
+
+    static function automatic void clear_rotation_log();
+      rotation_log_carrier.delete();
+      rotation_log_cycle.delete();
+      rotation_log_word.delete();
+    endfunction
+
+    // Since the log was cleared, carrier c must have sent exactly one word
+    // for each symbol from first on, named in turn by the letters of labels,
+    // each with the rotations that its start took and ahead of its first
+    // egress sample.
+    static function automatic void check_words(string name, int c, longint first, string labels);
+      int           seen;
+      int           slot;
+      string        label;
+      logic [111:0] expected;
+      seen = 0;
+      foreach (rotation_log_carrier[i]) begin
+        if (rotation_log_carrier[i] == c) begin
+          if (seen < labels.len()) begin
+            slot     = int'((first + seen) % SLOTS);
+            label    = labels.substr(seen, seen);
+            expected = rotation_word(c, slot, 0);
+            verdict(symbol_versions[c][slot] == 1, name,
+                    $sformatf("carrier %0d: symbol %s: start acted with %0d table versions", c, label, symbol_versions[c][slot]));
+            verdict(rotation_log_word[i] === expected, name,
+                    $sformatf("carrier %0d: symbol %s: rotation word at cycle %0d has %s", c, label, rotation_log_cycle[i],
+                              word_difference(rotation_log_word[i], expected)));
+            verdict(rotation_log_cycle[i] < symbol_first_out[c][slot], name,
+                    $sformatf("carrier %0d: symbol %s: rotation word at cycle %0d, first egress sample at cycle %0d", c, label,
+                              rotation_log_cycle[i], symbol_first_out[c][slot]));
+          end
+          seen++;
+        end
+      end
+      verdict(seen == labels.len(), name, $sformatf("carrier %0d: %0d rotation words for %0d symbols", c, seen, labels.len()));
+    endfunction
+
+    static function automatic void check_samples(string name, int c, longint symbol, string label, int tones, string slopes);
+      int slot;
+      slot = int'(symbol % SLOTS);
+      verdict(symbol_checked[c][slot] == SUBARRAYS * tones && symbol_mismatched[c][slot] == 0, name,
+              $sformatf("carrier %0d: symbol %s: %0d of %0d samples differ from the reference with %s (%0d expected)",
+                        c, label, symbol_mismatched[c][slot], symbol_checked[c][slot], slopes, SUBARRAYS * tones));
+    endfunction
+
+    // tone 0 of every subarray against the reference with the symbol's own slopes
+    static function automatic void check_start_samples(string name, int c, longint symbol, string label);
+      int          slot;
+      int          differ;
+      string       first_difference;
+      logic [31:0] expected;
+      bit          known;
+      bit          wide;
+      slot             = int'(symbol % SLOTS);
+      differ           = 0;
+      first_difference = "";
+      for (int s = 0; s < SUBARRAYS; s++) begin
+        expected = predict(c, slot, 0, s / LANE_SUBS, s % LANE_SUBS, 0, known, wide);
+        if (symbol_start_out[c][slot][s] !== expected) begin
+          if (differ == 0) begin
+            first_difference = $sformatf(", subarray %0d gave %h, expected %h", s, symbol_start_out[c][slot][s], expected);
+          end
+          differ++;
+        end
+      end
+      verdict(symbol_tag_seen[c][slot] == SUBARRAYS && differ == 0, name,
+              $sformatf("carrier %0d: symbol %s: %0d of %0d tone-0 samples differ from the reference with its own slopes%s",
+                        c, label, differ, symbol_tag_seen[c][slot], first_difference));
+    endfunction
+
+    // The case's early starts flag ERROR, which is read and cleared.
+    static task automatic clear_start_errors(string name);
+      reg_expect_model(ADDR_ERROR, name);
+      reg_write(ADDR_ERROR, 32'h1FF);
+      reg_expect(ADDR_ERROR, 32'h000, name);
+    endtask
+
+    // Carrier c takes A of HOLD_TONES tones at full rate and B of one tone
+    // right behind it. Once B is taken, every delay of the carrier changes
+    // and is read back, and C follows while B's tone 0 still waits in the
+    // FIFO. C's start may act only once B's tone 0 has been issued, so B
+    // keeps the rotations and slopes of its own start. While C is held, a
+    // second set of delays and a lower ROT_MAX are written and read back,
+    // and C must take both. ROT_MAX is restored once C has acted.
+    static task automatic hold_behind_one_tone(int c);
+      string       name;
+      longint      first;
+      int          failed_before;
+      int          slot_b;
+      int          slot_c;
+      logic [15:0] original [SUBARRAYS];
+      logic [15:0] second   [SUBARRAYS];
+      int          limit_before;
+      int          limit;
+      int          lowest;
+      int          highest;
+      longint      answered;
+      bit          answered_held;
+      int          waited;
+      int          saturated;
+      int          differ_b;
+      int          differ_c;
+      split_t      split;
+      name = "start hold one tone";
+      require(name);
+      for (int k = 0; k < STREAMS; k++) begin
+        ready_mode[k] = READY_HIGH;
+      end
+      failed_before = failures;
+      clear_rotation_log();
+      for (int s = 0; s < SUBARRAYS; s++) begin
+        original[s] = model_delay[c][s];
+      end
+      limit_before = model_rot_limit;
+      first        = symbol_opened[c];
+      queue_tone_at(c, random_tone(), 1'b1, cycle + 20);
+      for (int t = 1; t < HOLD_TONES; t++) begin
+        queue_tone(c, random_tone(), 1'b0, 0);
+      end
+      queue_tone(c, random_tone(), 1'b1, 0);
+      wait_symbol_taken(c, first + 2);
+
+      // every rotation and residue of the carrier changes
+      for (int s = 0; s < SUBARRAYS; s++) begin
+        reg_write(delay_address(c, s), 32'(fresh_delay(model_delay[c][s])));
+      end
+      reg_expect_model(delay_address(c, SUBARRAYS - 1), name);
+      queue_symbol(c, TONES, 0, 0);
+
+      // second set and ROT_MAX while C is held
+      wait_symbol_taken(c, first + 3);
+      lowest  = ROT_LIMIT;
+      highest = 0;
+      for (int s = 0; s < SUBARRAYS; s++) begin
+        second[s] = fresh_delay(model_delay[c][s]);
+        reg_write(delay_address(c, s), 32'(second[s]));
+        if (int'(second[s][15:9]) < lowest) begin
+          lowest = int'(second[s][15:9]);
+        end
+        if (int'(second[s][15:9]) > highest) begin
+          highest = int'(second[s][15:9]);
+        end
+      end
+
+      // Half-way between the lowest and highest rotation, so the upper
+      // subarrays saturate at a lower n.
+      limit = (lowest + highest) / 2;
+      reg_write(ADDR_ROT_MAX, 32'(limit));
+      reg_expect_model(delay_address(c, SUBARRAYS - 1), name);
+      answered      = cycle;
+      answered_held = start_pending[c] && symbol_opened[c] == first + 3;
+
+      // ROT_MAX restored once C has acted
+      waited = 0;
+      while (start_pending[c] && waited < WAIT_LIMIT) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (start_pending[c]) begin
+        fail($sformatf("carrier %0d: start of C never acted", c));
+      end
+      reg_write(ADDR_ROT_MAX, 32'(limit_before));
+      reg_expect_model(ADDR_ROT_MAX, name);
+      finish_traffic(WAIT_LIMIT);
+      clear_start_errors(name);
+
+      // reference rotations and slopes of B and C
+      slot_b    = int'((first + 1) % SLOTS);
+      slot_c    = int'((first + 2) % SLOTS);
+      saturated = 0;
+      differ_b  = 0;
+      differ_c  = 0;
+      for (int s = 0; s < SUBARRAYS; s++) begin
+        split = delay_split(original[s], limit_before);
+        if (symbol_rotation[c][slot_b][0][s] != split.rotation ||
+            symbol_slope[c][slot_b][0][s] != slope_of(split.residue)) begin
+          differ_b++;
+        end
+        split = delay_split(second[s], limit);
+        if (symbol_rotation[c][slot_c][0][s] != split.rotation ||
+            symbol_slope[c][slot_c][0][s] != slope_of(split.residue)) begin
+          differ_c++;
+        end
+        if (split.rotation != delay_split(second[s], limit_before).rotation) begin
+          saturated++;
+        end
+      end
+
+      verdict(failures == failed_before, name, $sformatf("carrier %0d: %0d failures while the case ran", c, failures - failed_before));
+      verdict(symbol_sos_time[c][slot_c] < symbol_rotation_time[c][slot_b], name,
+              $sformatf("testbench: carrier %0d: C taken at cycle %0d, after the rotation word of B at %0d", c,
+                        symbol_sos_time[c][slot_c], symbol_rotation_time[c][slot_b]));
+      verdict(answered_held, name,
+              $sformatf("testbench: carrier %0d: second delays read back at cycle %0d, after C acted at %0d", c,
+                        answered, symbol_act_time[c][slot_c]));
+      verdict(saturated > 0, name, $sformatf("testbench: carrier %0d: ROT_MAX %0d changes no rotation of C", c, limit));
+      verdict(differ_b == 0, name,
+              $sformatf("testbench: carrier %0d: reference of B differs from the delays before the first set in %0d subarrays",
+                        c, differ_b));
+      verdict(differ_c == 0, name,
+              $sformatf("testbench: carrier %0d: reference of C differs from the second delays with ROT_MAX %0d in %0d subarrays",
+                        c, limit, differ_c));
+      check_words(name, c, first, "ABC");
+      check_samples(name, c, first + 1, "B", 1, "its own slopes");
+      check_samples(name, c, first + 2, "C", TONES, $sformatf("the second delays and ROT_MAX %0d", limit));
+      note({$sformatf("%s: carrier %0d: B taken at cycle %0d, C taken at %0d, second delays read back at %0d, ", name, c,
+                      symbol_sos_time[c][slot_b], symbol_sos_time[c][slot_c], answered),
+            $sformatf("C acting at %0d, rotation word of B at %0d, ROT_MAX %0d lowers %0d rotations", symbol_act_time[c][slot_c],
+                      symbol_rotation_time[c][slot_b], limit, saturated)});
+    endtask
+
+    // Every carrier drains a full symbol P at a slow egress, with A of tones
+    // tones behind it. Once A is taken, every delay of the carrier changes
+    // and is read back, and B is offered while A's tone 0 is still in the
+    // FIFO. B's start may act only once A's tone 0 has been issued, so A is
+    // formed with its own slopes and B with the new ones. The egress speeds
+    // up once B's tone-0 samples are out.
+    static task automatic hold_behind_full_fifo(int tones);
+      string  name;
+      longint first [CARRIERS];
+      int     failed_before;
+      int     slot_a;
+      int     slot_b;
+      bit     slow;
+      name = $sformatf("start hold %0d tones", tones);
+      require(name);
+      failed_before = failures;
+      clear_rotation_log();
+      slow = 1'b1;
+      fork
+        // ready high in 5 to 25 % of cycles, drawn again every 64 cycles
+        while (slow) begin
+          for (int k = 0; k < STREAMS; k++) begin
+            ready_mode[k]    = READY_RANDOM;
+            ready_percent[k] = $urandom_range(SLOW_HIGH, SLOW_LOW);
+          end
+          wait_cycles(64);
+        end
+        begin
+          for (int c = 0; c < CARRIERS; c++) begin
+            first[c] = symbol_opened[c];
+            queue_symbol(c, TONES, 0, 0);
+            queue_symbol(c, tones, 0, 0);
+          end
+          for (int c = 0; c < CARRIERS; c++) begin
+            wait_symbol_taken(c, first[c] + 2);
+          end
+          for (int c = 0; c < CARRIERS; c++) begin
+            for (int s = 0; s < SUBARRAYS; s++) begin
+              reg_write(delay_address(c, s), 32'(fresh_delay(model_delay[c][s])));
+            end
+            for (int s = 0; s < SUBARRAYS; s++) begin
+              reg_expect_model(delay_address(c, s), name);
+            end
+          end
+          for (int c = 0; c < CARRIERS; c++) begin
+            verdict(!symbol_rotation_seen[c][int'((first[c] + 1) % SLOTS)], name,
+                    $sformatf("testbench: carrier %0d: tone 0 of A left the FIFO before B was offered", c));
+            queue_symbol(c, TONES, 0, 0);
+          end
+          for (int k = 0; k < STREAMS; k++) begin
+            wait_stream_tone(k, first[k / LANES] + 2, 0);
+          end
+          slow = 1'b0;
+        end
+      join
+      for (int k = 0; k < STREAMS; k++) begin
+        ready_mode[k] = READY_HIGH;
+      end
+      finish_traffic(WAIT_LIMIT);
+      clear_start_errors(name);
+
+      verdict(failures == failed_before, name, $sformatf("%0d failures while the case ran", failures - failed_before));
+      for (int c = 0; c < CARRIERS; c++) begin
+        slot_a = int'((first[c] + 1) % SLOTS);
+        slot_b = int'((first[c] + 2) % SLOTS);
+        verdict(symbol_sos_time[c][slot_b] < symbol_first_out[c][slot_a], name,
+                $sformatf("testbench: carrier %0d: B taken at cycle %0d, after the first sample of A at %0d", c,
+                          symbol_sos_time[c][slot_b], symbol_first_out[c][slot_a]));
+        for (int s = 0; s < SUBARRAYS; s++) begin
+          verdict(symbol_slope[c][slot_a][0][s] != symbol_slope[c][slot_b][0][s], name,
+                  $sformatf("testbench: carrier %0d: A and B share the slope of subarray %0d", c, s));
+        end
+        check_words(name, c, first[c], "PAB");
+        check_start_samples(name, c, first[c] + 1, "A");
+        check_samples(name, c, first[c] + 1, "A", tones, "its own slopes");
+        check_samples(name, c, first[c] + 2, "B", TONES, "the new delays");
+        note($sformatf("%s: carrier %0d: B taken at cycle %0d and acting at %0d, first sample of A at %0d, of B at %0d",
+                       name, c, symbol_sos_time[c][slot_b], symbol_act_time[c][slot_b], symbol_first_out[c][slot_a],
+                       symbol_first_out[c][slot_b]));
+      end
+    endtask
+
+    // Every carrier takes HOLD_STARTS one-tone symbols back to back and then
+    // a full one, the same beats in the same cycles on all four. Each start
+    // behind a one-tone symbol is held, and every symbol must still get
+    // exactly one word with its carrier's rotations, ahead of its samples.
+    static task automatic hold_four_carriers();
+      string  name;
+      longint first [CARRIERS];
+      longint start;
+      int     failed_before;
+      string  trace;
+      int     slot;
+      name = "start hold four carriers";
+      require(name);
+      failed_before = failures;
+      clear_rotation_log();
+      start = cycle + 20;
+      for (int c = 0; c < CARRIERS; c++) begin
+        first[c] = symbol_opened[c];
+        queue_tone_at(c, random_tone(), 1'b1, start);
+        for (int m = 1; m < HOLD_STARTS; m++) begin
+          queue_tone(c, random_tone(), 1'b1, 0);
+        end
+        queue_symbol(c, TONES, 0, 0);
+      end
+      finish_traffic(WAIT_LIMIT);
+      clear_start_errors(name);
+
+      verdict(failures == failed_before, name, $sformatf("%0d failures while the case ran", failures - failed_before));
+      trace = "";
+      for (int c = 0; c < CARRIERS; c++) begin
+        check_words(name, c, first[c], "ABCD");
+        trace = {trace, $sformatf(" carrier %0d", c)};
+        for (int m = 0; m <= HOLD_STARTS; m++) begin
+          slot  = int'((first[c] + m) % SLOTS);
+          trace = {trace, $sformatf(" %0d/%0d/%0d", symbol_sos_time[c][slot], symbol_act_time[c][slot], symbol_rotation_time[c][slot])};
+        end
+      end
+      note({name, ": taken/acting/word cycles by carrier:", trace});
+    endtask
+
+    // ========================================================================
     // Run: backpressure
     // ========================================================================
 
@@ -3286,8 +3667,6 @@
   function automatic void open_symbol(int c);
     longint symbol;
     int     slot;
-    int     previous;
-    bit     differ;
     symbol = symbol_opened[c];
     slot   = int'(symbol % SLOTS);
 
@@ -3314,9 +3693,9 @@
     symbol_count[c][slot]         = 0;
     symbol_closed[c][slot]        = 1'b0;
     symbol_truncated[c][slot]     = 1'b0;
-    symbol_phase_free[c][slot]    = 1'b0;
     symbol_has_prev[c][slot]      = epoch_has_symbol[c];
     symbol_sos_time[c][slot]      = cycle;
+    symbol_act_time[c][slot]      = NEVER;
     symbol_tone0_time[c][slot]    = NEVER;
     symbol_first_out[c][slot]     = NEVER;
     symbol_last_tone_out[c][slot] = NEVER;
@@ -3329,35 +3708,43 @@
     symbol_bank_base[c][slot]     = 1'b0;
     symbol_ambiguous[c][slot]     = -1;
     symbol_reported[c][slot]      = 1'b0;
+    symbol_checked[c][slot]       = 0;
+    symbol_mismatched[c][slot]    = 0;
+
+    // no table is taken before the start acts
+    symbol_versions[c][slot] = 0;
+    start_pending[c]         = 1'b1;
+
+    epoch_has_symbol[c] = 1'b1;
+    symbol_opened[c]    = symbol + 1;
+  endfunction
+
+  // A start acts in the cycle in which ingress is first ready after its
+  // first beat, which a held start reaches only once the previous tone 0 has
+  // been issued to the lanes. The carrier's table is taken then, and the
+  // previous symbol's rotation word must already be out or follow within
+  // ACT_MARGIN cycles.
+  function automatic void start_acted(int c);
+    longint symbol;
+    int     slot;
+    int     previous;
+    symbol                   = symbol_opened[c] - 1;
+    slot                     = int'(symbol % SLOTS);
+    start_pending[c]         = 1'b0;
+    symbol_act_time[c][slot] = cycle;
     capture_delays(c, slot);
 
-    // A short symbol shares its slopes with the next one.
-    if (epoch_has_symbol[c]) begin
+    if (symbol_has_prev[c][slot]) begin
       previous = int'((symbol - 1) % SLOTS);
-      if (symbol_count[c][previous] < FIFO_TONES && symbol_count[c][previous] < TONES) begin
-        differ = (symbol_versions[c][previous] != 1) || (symbol_versions[c][slot] != 1);
-        for (int s = 0; s < SUBARRAYS; s++) begin
-          if (symbol_slope[c][previous][0][s] != symbol_slope[c][slot][0][s]) begin
-            differ = 1'b1;
-          end
-        end
-        if (differ) begin
-          symbol_phase_free[c][previous] = 1'b1;
+      if (symbol_count[c][previous] > 0 && !symbol_truncated[c][previous]) begin
+        if (symbol_rotation_seen[c][previous]) begin
+          bench::pass("tone 0 left the FIFO");
+        end else begin
+          rot_deadline[c]   = cycle + ACT_MARGIN;
+          rot_due_symbol[c] = symbol - 1;
         end
       end
     end
-
-    // the previous tone 0 must have left the FIFO
-    if (epoch_has_symbol[c]) begin
-      previous = int'((symbol - 1) % SLOTS);
-      if (!symbol_rotation_seen[c][previous] && symbol_count[c][previous] > 0 && !symbol_truncated[c][previous]) begin
-        rot_deadline[c]   = cycle + 6;
-        rot_due_symbol[c] = symbol - 1;
-      end
-    end
-
-    epoch_has_symbol[c] = 1'b1;
-    symbol_opened[c]    = symbol + 1;
   endfunction
 
   function automatic void ingress_accept(int c, logic [63:0] data, bit sos);
@@ -3412,6 +3799,7 @@
     parse_state[c]      = PARSE_DISCARD;
     parse_held[c]       = 1'b0;
     epoch_has_symbol[c] = 1'b0;
+    start_pending[c]    = 1'b0;
     rot_deadline[c]     = NEVER;
   endfunction
 
@@ -3679,21 +4067,20 @@
     if (!symbol_decided[c][slot]) begin
       decide_symbol(c, out_symbol[k]);
     end
-    if (symbol_phase_free[c][slot]) begin
-      unchecked_samples++;
+    symbol_checked[c][slot]++;
+    if (match_sample(c, slot, tone, lane, j, data, 1'b1, expected)) begin
+      data_passes++;
     end else begin
-      if (match_sample(c, slot, tone, lane, j, data, 1'b1, expected)) begin
-        data_passes++;
-      end else begin
-        bench::fail($sformatf("egress data: stream %0d symbol %0d tone %0d subarray %0d: %h, expected %h",
-                              k, out_symbol[k], tone, LANE_SUBS * lane + j, data, expected));
-      end
+      symbol_mismatched[c][slot]++;
+      bench::fail($sformatf("egress data: stream %0d symbol %0d tone %0d subarray %0d: %h, expected %h",
+                            k, out_symbol[k], tone, LANE_SUBS * lane + j, data, expected));
     end
     if (vectors_mode) begin
       vector_compare(k, tag, data, expected_tag, expected);
     end
     if (tone == 0) begin
-      symbol_tag_seen[c][slot] = symbol_tag_seen[c][slot] + 1;
+      symbol_tag_seen[c][slot]                        = symbol_tag_seen[c][slot] + 1;
+      symbol_start_out[c][slot][LANE_SUBS * lane + j] = data;
     end
     if (tone == CENTER_BIN) begin
       symbol_dc_out[c][slot][LANE_SUBS * lane + j] = data;
@@ -3803,6 +4190,7 @@
     rot_symbol[c]++;
     rotation_log_carrier.push_back(c);
     rotation_log_cycle.push_back(cycle);
+    rotation_log_word.push_back(word);
 
     if (vectors_mode) begin
       if (vector_rotation_seen[c] < vector_rotation_count[c]) begin
@@ -3880,11 +4268,14 @@
         if (ing_ready[c] === 1'b1 && !model_enable[c] && !ctrl_in_flight[c]) begin
           bench::fail($sformatf("ingress %0d: ready while the carrier is disabled", c));
         end
+        if (start_pending[c] && ing_ready[c] === 1'b1) begin
+          start_acted(c);
+        end
         if (ing_valid[c] && ing_ready[c] === 1'b1) begin
           ingress_accept(c, ing_data[c], ing_sos[c]);
         end
         if (rot_deadline[c] != NEVER && cycle > rot_deadline[c]) begin
-          bench::fail($sformatf("carrier %0d: next symbol start taken while its previous tone 0 was still in the FIFO", c));
+          bench::fail($sformatf("carrier %0d: next symbol start acted while its previous tone 0 was still in the FIFO", c));
           rot_deadline[c] = NEVER;
         end
       end
@@ -4600,7 +4991,7 @@
       "config":       watchdog_ns = 300_000.0;
       "bank_swap":    watchdog_ns = 300_000.0;
       "delay_split":  watchdog_ns = 200_000.0;
-      "sos_errors":   watchdog_ns = 400_000.0;
+      "sos_errors":   watchdog_ns = 700_000.0;
       "backpressure": watchdog_ns = 150_000.0;
       "reset_alone":  watchdog_ns = 200_000.0;
       "reset_all":    watchdog_ns = 400_000.0;
@@ -4645,9 +5036,6 @@
     bench::add_passes("rotation hold", rotation_hold_passes);
     bench::add_passes("vectors egress", vector_passes);
     bench::add_passes("vectors scoreboard", reference_passes);
-    if (unchecked_samples > 0) begin
-      bench::note($sformatf("%0d samples of short symbols left unchecked", unchecked_samples));
-    end
     if (survivor_addr.size() > 0) begin
       bench::fail($sformatf("testbench: %0d writes queued at a core reset never read back", survivor_addr.size()));
     end
@@ -4680,6 +5068,13 @@
     $finish;
   end
 
+  // a failed run ends with the simulator's error status
+  final begin
+    if (failures != 0) begin
+      $error("%0d failures in run %s", failures, test_name);
+    end
+  end
+
   // A read-back of the delay-wait case that is still out after its bound
   // is reported at once, while the stream may still hold it.
   always @(posedge reg_clk) begin : readback_monitor
diff -ruN a/tb/bfx_tb_start_probe.sv b/tb/bfx_tb_start_probe.sv
--- a/tb/bfx_tb_start_probe.sv
+++ b/tb/bfx_tb_start_probe.sv
@@ -0,0 +1,89 @@
+// ============================================================================
+// bfx_tb_start_probe.sv : symbol starts against the previous tone 0
+// ============================================================================
+
+// Bound into the top. For each carrier it counts the tone 0s written into
+// the FIFO and the tone-0 visits of subarray 7 in the partition, and holds
+// that every written tone 0 has had that visit when a slope send begins, so
+// no send can reach a shadow slope that a tone-0 visit still needs. It also
+// holds that no rotation word is captured and no tone 0 leaves the FIFO
+// while the carrier's word is still due. The netlists have no such
+// hierarchy, so the bind applies to RTL runs alone.
+module bfx_tb_start_probe (
+  input logic       clk,
+  input logic [3:0] enable,
+  input logic [3:0] write_start,
+  input logic [3:0] visit_last,
+  input logic [3:0] send_begin,
+  input logic [3:0] capture,
+  input logic [3:0] leave,
+  input logic [3:0] due,
+  input logic [3:0] served
+);
+
+  int unsigned written [4] = '{0, 0, 0, 0};
+  int unsigned visited [4] = '{0, 0, 0, 0};
+  int unsigned sends       = 0;
+  int unsigned captures    = 0;
+  int unsigned violations  = 0;
+
+  always @(posedge clk) begin
+    for (int c = 0; c < 4; c++) begin
+      if (enable[c] !== 1'b1) begin
+        written[c] = 0;
+        visited[c] = 0;
+      end else begin
+        if (send_begin[c] === 1'b1) begin
+          sends++;
+          if (written[c] != visited[c]) begin
+            violations++;
+            $error("start probe: carrier %0d: slope send begins with %0d written tone 0s and %0d visited",
+                   c, written[c], visited[c]);
+          end
+        end
+        if (capture[c] === 1'b1) begin
+          captures++;
+          if (due[c] === 1'b1 && served[c] !== 1'b1) begin
+            violations++;
+            $error("start probe: carrier %0d: rotation word captured while the last one is still due", c);
+          end
+        end
+        if (leave[c] === 1'b1 && due[c] === 1'b1 && served[c] !== 1'b1) begin
+          violations++;
+          $error("start probe: carrier %0d: tone 0 leaves the FIFO while the last word is still due", c);
+        end
+        if (write_start[c] === 1'b1) begin
+          written[c]++;
+        end
+        if (visit_last[c] === 1'b1) begin
+          visited[c]++;
+        end
+      end
+    end
+  end
+
+  final begin
+    $display("FIGURE start_probe sends %0d captures %0d violations %0d", sends, captures, violations);
+  end
+
+endmodule
+
+bind bfx_top bfx_tb_start_probe u_tb_start_probe (
+  .clk         (core_clk),
+  .enable      ({u_ingress3.enable_q, u_ingress2.enable_q, u_ingress1.enable_q, u_ingress0.enable_q}),
+  .write_start ({u_ingress3.write_start, u_ingress2.write_start, u_ingress1.write_start, u_ingress0.write_start}),
+  .visit_last  ({u_carrier3.u_sequencer.issue_valid && u_carrier3.u_sequencer.issue_tone0 &&
+                   (u_carrier3.u_sequencer.issue_sub == 3'd7),
+                 u_carrier2.u_sequencer.issue_valid && u_carrier2.u_sequencer.issue_tone0 &&
+                   (u_carrier2.u_sequencer.issue_sub == 3'd7),
+                 u_carrier1.u_sequencer.issue_valid && u_carrier1.u_sequencer.issue_tone0 &&
+                   (u_carrier1.u_sequencer.issue_sub == 3'd7),
+                 u_carrier0.u_sequencer.issue_valid && u_carrier0.u_sequencer.issue_tone0 &&
+                   (u_carrier0.u_sequencer.issue_sub == 3'd7)}),
+  .send_begin  ({slope_valid[3] && (slope_pair[3] == 3'd0), slope_valid[2] && (slope_pair[2] == 3'd0),
+                 slope_valid[1] && (slope_pair[1] == 3'd0), slope_valid[0] && (slope_pair[0] == 3'd0)}),
+  .capture     (rotation_capture),
+  .leave       (symbol_leave),
+  .due         (u_rotation.due),
+  .served      (u_rotation.served)
+);
