diff -ruN a/tb/bfx_trace_dump.sv b/tb/bfx_trace_dump.sv
--- a/tb/bfx_trace_dump.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/bfx_trace_dump.sv	2026-12-27 09:32:54.761517415 +0000
@@ -0,0 +1,51 @@
+// ============================================================================
+// bfx_trace_dump.sv : egress and rotation samples written to a file
+// ============================================================================
+
+// Compiled as a second top beside the testbench, which never writes files.
+// Outputs are read at the rising edge of clk before the design updates
+// them, as the testbench's own monitor reads them, so every line holds
+// what was offered in the cycle that the edge ends.
+
+module bfx_trace_dump;
+
+  localparam int STREAMS = 8;
+
+  string  path;
+  int     file;
+  longint cycle   = 0;
+  longint samples = 0;
+
+  initial begin
+    if (!$value$plusargs("trace_file=%s", path)) begin
+      $fatal(1, "no +trace_file=FILE");
+    end
+    file = $fopen(path, "w");
+    if (file == 0) begin
+      $fatal(1, "cannot write %s", path);
+    end
+    $fdisplay(file, "# eg CYCLE STREAM VALID TAG DATA READY, rot CYCLE VALID CARRIER SHIFT");
+  end
+
+  // A valid that is unknown is written too, so that it cannot hide.
+  always @(posedge bfx_tb.clk) begin
+    cycle = cycle + 1;
+    for (int k = 0; k < STREAMS; k++) begin
+      if (bfx_tb.eg_valid[k] !== 1'b0) begin
+        $fdisplay(file, "eg %0d %0d %b %h %h %b", cycle, k, bfx_tb.eg_valid[k], bfx_tb.eg_tag[k],
+                  bfx_tb.eg_data[k], bfx_tb.eg_ready[k]);
+        samples = samples + 1;
+      end
+    end
+    if (bfx_tb.rot_valid !== 1'b0) begin
+      $fdisplay(file, "rot %0d %b %h %h", cycle, bfx_tb.rot_valid, bfx_tb.rot_carrier, bfx_tb.rot_shift);
+      samples = samples + 1;
+    end
+  end
+
+  final begin
+    $fdisplay(file, "end %0d %0d", cycle, samples);
+    $fclose(file);
+  end
+
+endmodule
diff -ruN a/tb/gate/bfx_gate_delay_wait_tb.sv b/tb/gate/bfx_gate_delay_wait_tb.sv
--- a/tb/gate/bfx_gate_delay_wait_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/gate/bfx_gate_delay_wait_tb.sv	2026-12-27 09:51:33.983923769 +0000
@@ -0,0 +1,549 @@
+// ============================================================================
+// bfx_gate_delay_wait_tb.sv : delay writes under blocking symbol starts
+// ============================================================================
+
+`timescale 1ns / 1ps
+
+module bfx_gate_delay_wait_tb;
+
+  localparam int          RESET_CYCLES  = 40;
+  localparam int          WRITE_CYCLES  = 2;
+  localparam int          READ_CYCLES   = 20;
+  localparam int          PHASES        = 8;
+  localparam int          SETTLE_CYCLES = 24;
+  localparam int          ROT_LIMIT     = 72;
+  localparam logic [15:0] ADDR_STATUS   = 16'h0001;
+  localparam logic [15:0] ADDR_ERROR    = 16'h0003;
+
+  // The acknowledge crosses into reg_clk with the clocks' phase, so a read
+  // behind a waiting delay write is held to the read bound plus 2 cycles.
+  localparam int READ_WINDOW = READ_CYCLES + 2;
+
+  // reg_clk edges from a stream's start to the write's request
+  localparam int STREAM_LEAD = 8;
+
+  // On a release whose table write never lands, the stream is stopped this
+  // many cycles after the read's request, and the read must then return.
+  localparam int STREAM_HOLD = 200;
+  localparam int GIVE_UP     = 400;
+
+  // W1C sweep: the single symbol start is taken at this many core edges
+  // after the first reg_clk edge of the ERROR write.
+  localparam int SWEEP_FIRST = 1;
+  localparam int SWEEP_LAST  = 40;
+
+  localparam int STREAM_OFF    = 0;
+  localparam int STREAM_EVERY  = 1;
+  localparam int STREAM_SPACED = 2;
+  localparam int STREAM_SINGLE = 3;
+
+  // ==========================================================================
+  // Clocks
+  // ==========================================================================
+
+  // reg_clk is offset by a quarter core period, so that no edges of the two
+  // clocks coincide and the synchronizers see no race in zero-delay runs.
+  logic clk     = 1'b0;
+  logic reg_clk = 1'b0;
+  logic tck     = 1'b0;
+
+  always #0.5 clk = ~clk;
+  always #5.0 tck = ~tck;
+
+  initial begin
+    #0.25;
+    forever begin
+      #2.5;
+      reg_clk = ~reg_clk;
+    end
+  end
+
+  longint cycle    = 0;
+  longint reg_edge = 0;
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+  end
+
+  always @(posedge reg_clk) begin
+    reg_edge <= reg_edge + 1;
+  end
+
+  // ==========================================================================
+  // Device under test
+  // ==========================================================================
+
+  logic             rst_n     = 1'b0;
+  logic             reg_rst_n = 1'b0;
+  logic             trst_n    = 1'b0;
+  logic [3:0]       ing_valid = '0;
+  logic [3:0]       ing_sos   = '0;
+  logic [3:0][63:0] ing_data  = '0;
+  logic [3:0]       ing_ready;
+  logic [7:0]       eg_valid;
+  logic             rot_valid;
+  logic             reg_req   = 1'b0;
+  logic             reg_we    = 1'b0;
+  logic [15:0]      reg_addr  = '0;
+  logic [31:0]      reg_wdata = '0;
+  logic             reg_ack;
+  logic [31:0]      reg_rdata;
+
+  bfx_gate_top u_top (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .reg_clk     (reg_clk),
+    .reg_rst_n   (reg_rst_n),
+    .tck         (tck),
+    .trst_n      (trst_n),
+    .scan_clk    (1'b0),
+    .ing_valid   (ing_valid),
+    .ing_ready   (ing_ready),
+    .ing_sos     (ing_sos),
+    .ing_data    (ing_data),
+    .eg_valid    (eg_valid),
+    .eg_ready    ('1),
+    .eg_tag      (),
+    .eg_data     (),
+    .rot_valid   (rot_valid),
+    .rot_carrier (),
+    .rot_shift   (),
+    .reg_req     (reg_req),
+    .reg_we      (reg_we),
+    .reg_addr    (reg_addr),
+    .reg_wdata   (reg_wdata),
+    .reg_ack     (reg_ack),
+    .reg_rdata   (reg_rdata),
+    .tms         (1'b1),
+    .tdi         (1'b0),
+    .tdo         (),
+    .test_mode   (1'b0),
+    .scan_en     (1'b0),
+    .scan_in     ('0),
+    .scan_out    ()
+  );
+
+  // ==========================================================================
+  // Verdict
+  // ==========================================================================
+
+  int checks   = 0;
+  int failures = 0;
+
+  function automatic void check(bit condition, string message);
+    checks++;
+    if (!condition) begin
+      $display("FAIL %s", message);
+      failures++;
+    end
+  endfunction
+
+  // ==========================================================================
+  // Ingress streams
+  // ==========================================================================
+
+  // Every stream completes no tone. STREAM_EVERY sets sos on every beat,
+  // STREAM_SPACED offers one sos beat every 8 cycles with no second beat,
+  // and STREAM_SINGLE offers one sos beat, taken at core edge single_cycle.
+  int     stream_mode  [4];
+  longint stream_since [4];
+  longint single_cycle [4];
+  int     beats_taken  [4];
+  int     beats_stalled[4];
+
+  initial begin
+    for (int c = 0; c < 4; c++) begin
+      stream_mode[c]   = STREAM_OFF;
+      stream_since[c]  = 0;
+      single_cycle[c]  = -1;
+      beats_taken[c]   = 0;
+      beats_stalled[c] = 0;
+    end
+  end
+
+  // Inputs change on the falling edge, clear of the edge that samples them.
+  always @(negedge clk) begin
+    for (int c = 0; c < 4; c++) begin
+      case (stream_mode[c])
+        STREAM_EVERY: begin
+          ing_valid[c] = 1'b1;
+          ing_sos[c]   = 1'b1;
+        end
+        STREAM_SPACED: begin
+          ing_valid[c] = ((cycle - stream_since[c]) % 8) == 0;
+          ing_sos[c]   = ing_valid[c];
+        end
+        STREAM_SINGLE: begin
+          ing_valid[c] = (cycle + 1 == single_cycle[c]);
+          ing_sos[c]   = ing_valid[c];
+        end
+        default: begin
+          ing_valid[c] = 1'b0;
+          ing_sos[c]   = 1'b0;
+        end
+      endcase
+      ing_data[c] = {$urandom, $urandom};
+    end
+  end
+
+  // A beat that is not taken in its own cycle breaks the stream's pattern.
+  always @(posedge clk) begin
+    for (int c = 0; c < 4; c++) begin
+      if (ing_valid[c] && ing_ready[c] === 1'b1) begin
+        beats_taken[c]++;
+      end else if (ing_valid[c]) begin
+        beats_stalled[c]++;
+      end
+    end
+  end
+
+  task automatic start_stream(int c, int mode);
+    @(negedge clk);
+    stream_since[c] = cycle;
+    stream_mode[c]  = mode;
+  endtask
+
+  task automatic stop_stream(int c);
+    @(negedge clk);
+    stream_mode[c] = STREAM_OFF;
+  endtask
+
+  // ==========================================================================
+  // Register port master
+  // ==========================================================================
+
+  // One four-phase transfer. delay counts reg_clk edges from the first edge
+  // at which reg_req is high to the edge at which reg_ack is seen high, or
+  // is -1 when no acknowledge came within GIVE_UP edges. With stop_carrier
+  // 0 to 3, that carrier's stream is stopped after STREAM_HOLD edges
+  // without an acknowledge, and stopped_at tells the edge.
+  task automatic transfer(input bit we, input logic [15:0] addr, input logic [31:0] data, input int stop_carrier,
+                          output logic [31:0] rdata, output int delay, output int stopped_at);
+    int edges;
+    @(negedge reg_clk);
+    reg_req    = 1'b1;
+    reg_we     = we;
+    reg_addr   = addr;
+    reg_wdata  = data;
+    rdata      = 'x;
+    delay      = -1;
+    stopped_at = -1;
+
+    // edge 0 is the first with the request high
+    @(posedge reg_clk);
+    for (edges = 1; edges <= GIVE_UP; edges++) begin
+      @(posedge reg_clk);
+      if (reg_ack === 1'b1) begin
+        delay = edges;
+        rdata = reg_rdata;
+        break;
+      end
+      if (edges == STREAM_HOLD && stop_carrier >= 0 && stream_mode[stop_carrier] != STREAM_OFF) begin
+        stream_mode[stop_carrier] = STREAM_OFF;
+        stopped_at                = edges;
+      end
+    end
+
+    @(negedge reg_clk);
+    reg_req = 1'b0;
+    if (delay < 0) begin
+      return;
+    end
+
+    // the next request may rise in the cycle after reg_ack is seen low
+    for (edges = 0; edges < GIVE_UP && reg_ack !== 1'b0; edges++) begin
+      @(posedge reg_clk);
+    end
+    check(reg_ack === 1'b0, $sformatf("port: reg_ack stayed high after the access to %h", addr));
+  endtask
+
+  task automatic write_register(logic [15:0] addr, logic [31:0] data, string name);
+    logic [31:0] rdata;
+    int          delay;
+    int          stopped_at;
+    transfer(1'b1, addr, data, -1, rdata, delay, stopped_at);
+    check(delay >= 0 && delay <= WRITE_CYCLES,
+          $sformatf("%s: write of %h to %h acknowledged after %0d reg_clk cycles, bound %0d",
+                    name, data, addr, delay, WRITE_CYCLES));
+  endtask
+
+  task automatic read_register(logic [15:0] addr, output logic [31:0] data, input string name);
+    int delay;
+    int stopped_at;
+    transfer(1'b0, addr, '0, -1, data, delay, stopped_at);
+    check(delay >= 0 && delay <= READ_CYCLES,
+          $sformatf("%s: read of %h answered after %0d reg_clk cycles, bound %0d", name, addr, delay, READ_CYCLES));
+  endtask
+
+  task automatic expect_register(logic [15:0] addr, logic [31:0] expected, string name);
+    logic [31:0] data;
+    read_register(addr, data, name);
+    check(data === expected, $sformatf("%s: read of %h gave %h, expected %h", name, addr, data, expected));
+  endtask
+
+  function automatic logic [15:0] delay_address(int c, int s);
+    return 16'h0040 + 16'(16 * c + s);
+  endfunction
+
+  function automatic logic [15:0] ctrl_address(int c);
+    return 16'h1000 + 16'(16'h1000 * c);
+  endfunction
+
+  // read view of a delay entry under the reset ROT_MAX
+  function automatic logic [31:0] delay_view(logic [15:0] value);
+    if (value < 16'(512 * ROT_LIMIT)) begin
+      return {1'b0, 8'd0, value[15:9], value};
+    end
+    return {1'b1, 8'd0, 7'(ROT_LIMIT), value};
+  endfunction
+
+  task automatic enable_carrier(int c);
+    logic [31:0] status;
+    write_register(ctrl_address(c), 32'h1, "enable");
+    read_register(ADDR_STATUS, status, "enable");
+    check(status[c] === 1'b1, $sformatf("enable: STATUS %h after enabling carrier %0d", status, c));
+  endtask
+
+  // ==========================================================================
+  // Q9: a delay write and its read-back under a blocking stream
+  // ==========================================================================
+
+  int          read_longest  = 0;
+  int          read_shortest = GIVE_UP;
+  int          read_trials   = 0;
+  int          read_missed   = 0;
+  logic [15:0] table_value [4][16];
+
+  initial begin
+    for (int c = 0; c < 4; c++) begin
+      for (int s = 0; s < 16; s++) begin
+        table_value[c][s] = 16'h0000;
+      end
+    end
+  end
+
+  function automatic string stream_name(int mode);
+    return mode == STREAM_EVERY ? "sos on every beat" : "sos beats 8 cycles apart";
+  endfunction
+
+  // The stream starts PHASES - phase core cycles after a reg_clk edge and
+  // the write's request rises a fixed number of reg_clk edges after it, so
+  // each phase meets the send at another pair.
+  task automatic delay_trial(int c, int mode, int s, int phase, logic [15:0] value);
+    logic [15:0] addr;
+    logic [31:0] rdata;
+    int          delay;
+    int          stopped_at;
+    int          taken;
+    longint      first_edge;
+    bit          in_window;
+    string       where;
+    string       detail;
+    addr   = delay_address(c, s);
+    where  = $sformatf("DELAY[%0d][%0d]", c, s);
+    detail = $sformatf("(address %h, %s, phase %0d)", addr, stream_name(mode), phase);
+
+    @(posedge reg_clk);
+    first_edge = reg_edge;
+    repeat (PHASES - phase) @(posedge clk);
+    beats_stalled[c] = 0;
+    taken            = beats_taken[c];
+    start_stream(c, mode);
+    wait (reg_edge == first_edge + STREAM_LEAD);
+    check(beats_taken[c] > taken, $sformatf("q9: ingress took no beat of the stream on carrier %0d", c));
+
+    write_register(addr, 32'(value), "q9");
+    transfer(1'b0, addr, '0, c, rdata, delay, stopped_at);
+    table_value[c][s] = value;
+    in_window         = delay >= 0 && delay <= READ_WINDOW;
+    read_trials++;
+    read_missed += !in_window;
+    if (in_window) begin
+      read_longest  = (delay > read_longest) ? delay : read_longest;
+      read_shortest = (delay < read_shortest) ? delay : read_shortest;
+    end
+    check(in_window, $sformatf("q9: read-back of %s not returned within %0d reg_clk cycles %s", where, READ_WINDOW,
+                               detail));
+    if (stopped_at >= 0) begin
+      $display("q9 %s %s: stream stopped %0d reg_clk cycles after the request, read answered after %0d", where,
+               detail, stopped_at, delay);
+    end
+    check(delay >= 0, $sformatf("q9: read-back of %s never answered, even with the stream stopped %s", where, detail));
+    check(rdata === delay_view(value), $sformatf("q9: read-back of %s gave %h, expected %h %s", where, rdata,
+                                                 delay_view(value), detail));
+
+    // The stream must have run as planned for the whole access.
+    check(beats_stalled[c] == 0, $sformatf("q9: %0d beats of the stream on carrier %0d waited", beats_stalled[c], c));
+    if (stream_mode[c] != STREAM_OFF) begin
+      stop_stream(c);
+    end
+    repeat (SETTLE_CYCLES) @(posedge clk);
+  endtask
+
+  // Subarrays 0 and 8 are pair 0 of the slope bus, the others are not.
+  task automatic test_delay_wait();
+    int          mode;
+    int          c;
+    logic [15:0] value;
+    int          trial;
+    int          entries [2];
+    trial = 0;
+    for (int m = 0; m < 2; m++) begin
+      mode       = (m == 0) ? STREAM_EVERY : STREAM_SPACED;
+      c          = (m == 0) ? 0 : 3;
+      entries[0] = (m == 0) ? 0 : 8;
+      entries[1] = (m == 0) ? 7 : 13;
+      enable_carrier(c);
+      for (int e = 0; e < 2; e++) begin
+        for (int phase = 0; phase < PHASES; phase++) begin
+          value = 16'(16'h0A5F + 16'h1357 * trial);
+          delay_trial(c, mode, entries[e], phase, value);
+          trial++;
+        end
+      end
+    end
+
+    // Every entry holds the last value written to it, and no other entry of
+    // those carriers was touched.
+    for (int m = 0; m < 2; m++) begin
+      c = (m == 0) ? 0 : 3;
+      for (int s = 0; s < 16; s++) begin
+        expect_register(delay_address(c, s), delay_view(table_value[c][s]), "q9 table");
+      end
+    end
+    if (read_missed < read_trials) begin
+      $display("q9: %0d of %0d read-backs answered within %0d reg_clk cycles, after %0d to %0d",
+               read_trials - read_missed, read_trials, READ_WINDOW, read_shortest, read_longest);
+    end else begin
+      $display("q9: none of %0d read-backs answered within %0d reg_clk cycles", read_trials, READ_WINDOW);
+    end
+  endtask
+
+  // ==========================================================================
+  // Q10: a W1C write of an ERROR bit that meets its set
+  // ==========================================================================
+
+  int sweep_first_set = -1;
+  int sweep_order     = 1;
+
+  // Carriers 0 and 3 keep the early-start bits of the Q9 streams, and every
+  // ERROR write below clears only the bit of the carrier it aims at.
+  task automatic test_error_clear();
+    logic [31:0] kept;
+    logic [31:0] data;
+    logic [31:0] rdata;
+    int          delay;
+    int          stopped_at;
+    bit          outcome;
+    bit          previous;
+    string       outcomes;
+    int          expected_first;
+    kept     = 32'h009;
+    outcomes = "";
+    expect_register(ADDR_ERROR, kept, "q10");
+
+    // a start on every beat sets bit 1 in every cycle of the write
+    enable_carrier(1);
+    start_stream(1, STREAM_EVERY);
+    repeat (STREAM_LEAD) @(posedge reg_clk);
+    write_register(ADDR_ERROR, 32'h002, "q10");
+    repeat (SETTLE_CYCLES) @(posedge clk);
+    expect_register(ADDR_ERROR, kept | 32'h002, "q10 clear against a set in every cycle");
+    stop_stream(1);
+    repeat (SETTLE_CYCLES) @(posedge clk);
+    write_register(ADDR_ERROR, 32'h002, "q10");
+    expect_register(ADDR_ERROR, kept, "q10 clear without a set");
+
+    // One early start on carrier 2 is swept across the landing of the
+    // write. The first beat only opens a symbol.
+    enable_carrier(2);
+    single_cycle[2] = cycle + 4;
+    stream_mode[2]  = STREAM_SINGLE;
+    repeat (SETTLE_CYCLES) @(posedge clk);
+    expect_register(ADDR_ERROR, kept, "q10 first start");
+    previous = 1'b0;
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      fork
+        transfer(1'b1, ADDR_ERROR, 32'h004, -1, rdata, delay, stopped_at);
+        begin
+          wait (reg_req === 1'b1);
+          @(posedge reg_clk);
+          single_cycle[2] = cycle + offset;
+        end
+      join
+      check(delay >= 0 && delay <= WRITE_CYCLES,
+            $sformatf("q10: W1C write acknowledged after %0d reg_clk cycles", delay));
+      repeat (SETTLE_CYCLES) @(posedge clk);
+      read_register(ADDR_ERROR, data, "q10 sweep");
+      check((data & ~32'h004) === kept,
+            $sformatf("q10: ERROR %h at offset %0d, bits %h expected kept", data, offset, kept));
+      outcome  = data[2];
+      outcomes = {outcomes, outcome ? "1" : "0"};
+      if (outcome && sweep_first_set < 0) begin
+        sweep_first_set = offset;
+      end
+      if (previous && !outcome) begin
+        sweep_order = 0;
+      end
+      previous = outcome;
+      if (outcome) begin
+        write_register(ADDR_ERROR, 32'h004, "q10");
+        expect_register(ADDR_ERROR, kept, "q10 clear without a set");
+      end
+    end
+    stream_mode[2] = STREAM_OFF;
+
+    // A start well before the write's landing is cleared and one well after
+    // it stays, with a single change between them.
+    check(sweep_first_set > SWEEP_FIRST && sweep_first_set <= SWEEP_LAST,
+          $sformatf("q10: the sweep saw no change from cleared to kept (first kept at offset %0d)", sweep_first_set));
+    check(sweep_order == 1, "q10: the bit was cleared again at a later start than one that it survived");
+    $display("q10: ERROR[2] after starts %0d to %0d core edges after the write's first reg_clk edge: %s",
+             SWEEP_FIRST, SWEEP_LAST, outcomes);
+    $display("q10: first kept at offset %0d", sweep_first_set);
+
+    // The ports cannot show in which cycle the write lands. The offset at
+    // which the RTL first keeps the bit, where the write and the set meet,
+    // can be given, and the netlist must then keep it from the same one.
+    if ($value$plusargs("q10_first_set=%d", expected_first)) begin
+      check(sweep_first_set == expected_first,
+            $sformatf("q10: first kept at offset %0d, the RTL keeps it from %0d", sweep_first_set, expected_first));
+    end
+  endtask
+
+  // ==========================================================================
+  // Run
+  // ==========================================================================
+
+  initial begin : run
+    repeat (RESET_CYCLES) @(posedge clk);
+    @(negedge clk);
+    rst_n     = 1'b1;
+    reg_rst_n = 1'b1;
+    trst_n    = 1'b1;
+
+    // the core's start-up ends 8 reg_clk cycles after the release at most
+    repeat (20) @(posedge reg_clk);
+
+    test_delay_wait();
+    test_error_clear();
+
+    check(!$isunknown({eg_valid, rot_valid}) && eg_valid == 8'h00 && rot_valid == 1'b0,
+          $sformatf("outputs: egress valid %b and rotation valid %b, expected low with no tone taken", eg_valid,
+                    rot_valid));
+    $display("delay: %0d checks, %0d failed, %0d read-backs, %0d beyond %0d reg_clk cycles", checks, failures,
+             read_trials, read_missed, READ_WINDOW);
+    if (failures > 0) begin
+      $error("delay_wait: %0d checks failed", failures);
+    end
+    $display("gate bench complete");
+    $finish;
+  end
+
+  initial begin : watchdog
+    #400us;
+    $error("delay_wait: time limit reached");
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/gate/delay_wait.f b/tb/gate/delay_wait.f
--- a/tb/gate/delay_wait.f	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/gate/delay_wait.f	2026-12-27 09:36:41.908217938 +0000
@@ -0,0 +1,9 @@
+// ============================================================================
+// delay_wait.f : sources of the top delay-wait testbench
+// ============================================================================
+
+tb/macros/bfx_sram_model.sv
+tb/macros/fakeram_256x128.sv
+tb/macros/fakeram7_256x32.sv
+tb/gate/bfx_gate_top.sv
+tb/gate/bfx_gate_delay_wait_tb.sv
