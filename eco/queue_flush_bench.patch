diff -ruN a/tb/bfx_reg_cross_tb.sv b/tb/bfx_reg_cross_tb.sv
--- a/tb/bfx_reg_cross_tb.sv
+++ b/tb/bfx_reg_cross_tb.sv
@@ -0,0 +1,1404 @@
+// ============================================================================
+// bfx_reg_cross_tb.sv : register queue crossings under skewed wire delays
+// ============================================================================
+
+module bfx_reg_cross_tb;
+
+  // Delays are run-time values (skews, periods and reset times drawn per
+  // trial), so none of them is a constant.
+  /* verilator lint_off ZERODLY */
+
+  // ==========================================================================
+  // Constants
+  // ==========================================================================
+
+  localparam real REG_PERIOD_NS  = 5.0;
+  localparam real REG_ORIGIN_NS  = 2.0;
+  localparam real CORE_PERIOD_NS = 1.0;
+  localparam real WIRE_MAX_NS    = 1.0;
+
+  localparam logic [15:0] ROT_MAX_ADDR = 16'h0002;
+  localparam int          ROT_RESET    = 72;
+
+  localparam int CORE_RESET_CYCLES = 8;
+  localparam int REG_RESET_CYCLES  = 4;
+  localparam int ACK_CYCLES        = 2;
+  localparam int FLUSH_END_CYCLES  = 12;
+  localparam int READ_CYCLES       = 20;
+  localparam int DOWN_CYCLES       = 4;
+  localparam int STARTUP_CYCLES    = 8;
+  localparam int SEEN_CYCLES       = 3;
+  localparam int QUEUE_ENTRIES     = 4;
+  localparam int REG_TIMEOUT       = 400;
+  localparam int QUIET_CYCLES      = 12;
+
+  // flush case
+  localparam int FLUSH_WRITES  = 5;
+  localparam int OFFSET_FIRST  = -2;
+  localparam int OFFSET_LAST   = 2;
+
+  // access states
+  localparam int ISSUED    = 0;
+  localparam int ANSWERED  = 1;
+  localparam int ABANDONED = 2;
+
+  // reset classes
+  localparam int ALONE    = 0;
+  localparam int TOGETHER = 1;
+  localparam int FREE     = 2;
+
+  // random trial kinds
+  localparam int TRIAL_QUIET      = 0;
+  localparam int TRIAL_CORE       = 1;
+  localparam int TRIAL_REG        = 2;
+  localparam int TRIAL_INSIDE     = 3;
+  localparam int TRIAL_EDGE       = 4;
+  localparam int TRIAL_SAME       = 5;
+  localparam int TRIAL_APART      = 6;
+  localparam int TRIAL_KINDS      = 7;
+
+  // ==========================================================================
+  // Clocks
+  // ==========================================================================
+
+  logic clk     = 1'b0;
+  logic reg_clk = 1'b0;
+
+  real core_period_ns = CORE_PERIOD_NS;
+  real core_origin_ns = 0.3;
+
+  // The core edges lie on a grid that the trials move, so the phase against
+  // reg_clk and the period can be set between trials without a runt pulse.
+  function automatic real next_core_rise(real now_ns);
+    real count;
+    count = $ceil((now_ns + 0.4 * core_period_ns - core_origin_ns) / core_period_ns);
+    return core_origin_ns + count * core_period_ns;
+  endfunction
+
+  initial begin : core_clock
+    forever begin
+      #(next_core_rise($realtime) - $realtime);
+      clk = 1'b1;
+      #(core_period_ns / 2.0);
+      clk = 1'b0;
+    end
+  end
+
+  initial begin : register_clock
+    #(REG_ORIGIN_NS);
+    forever begin
+      reg_clk = 1'b1;
+      #(REG_PERIOD_NS / 2.0);
+      reg_clk = 1'b0;
+      #(REG_PERIOD_NS / 2.0);
+    end
+  end
+
+  // first edge strictly after a time
+  function automatic real reg_edge_after(real time_ns);
+    return REG_ORIGIN_NS + ($floor((time_ns - REG_ORIGIN_NS) / REG_PERIOD_NS + 0.0001) + 1.0) * REG_PERIOD_NS;
+  endfunction
+
+  function automatic real core_edge_after(real time_ns);
+    return core_origin_ns + ($floor((time_ns - core_origin_ns) / core_period_ns + 0.0001) + 1.0) * core_period_ns;
+  endfunction
+
+  // ==========================================================================
+  // Pins and resets
+  // ==========================================================================
+
+  logic        rst_n     = 1'b0;
+  logic        reg_rst_n = 1'b0;
+  logic        reg_req   = 1'b0;
+  logic        reg_we    = 1'b0;
+  logic [15:0] reg_addr  = '0;
+  logic [31:0] reg_wdata = '0;
+  logic        reg_ack;
+  logic [31:0] reg_rdata;
+
+  logic core_reset_sync_n;
+  logic top_reset_n;
+  logic reg_reset_n;
+
+  bfx_sync #(
+    .WIDTH (1)
+  ) u_core_reset_sync (
+    .clk      (clk),
+    .async_in (rst_n),
+    .sync_out (core_reset_sync_n)
+  );
+
+  always_ff @(posedge clk) begin
+    top_reset_n <= core_reset_sync_n;
+  end
+
+  bfx_sync #(
+    .WIDTH (1)
+  ) u_reg_reset_sync (
+    .clk      (reg_clk),
+    .async_in (reg_rst_n),
+    .sync_out (reg_reset_n)
+  );
+
+  // ==========================================================================
+  // Register queue units
+  // ==========================================================================
+
+  // launched by the front end
+  logic [3:0]   queue_we;
+  logic [63:0]  queue_addr;
+  logic [127:0] queue_wdata;
+  logic [2:0]   write_gray;
+  logic         flush;
+
+  // launched by the core
+  logic [2:0]  read_gray;
+  logic        flush_ack;
+  logic        core_up;
+  logic [31:0] core_rdata;
+
+  // after the wires
+  logic [3:0]   queue_we_far;
+  logic [63:0]  queue_addr_far;
+  logic [127:0] queue_wdata_far;
+  logic [2:0]   write_gray_far;
+  logic         flush_far;
+  logic [2:0]   read_gray_far;
+  logic         flush_ack_far;
+  logic         core_up_far;
+  logic [31:0]  core_rdata_far;
+
+  // core side
+  logic        request;
+  logic        hold_we;
+  logic [15:0] hold_addr;
+  logic [31:0] hold_wdata;
+  logic        core_idle;
+  logic        core_ack;
+  logic        table_request;
+  logic        table_done;
+  logic [5:0]  table_entry;
+  logic [15:0] table_delay;
+  logic [8:0]  table_residue;
+  logic [6:0]  rot_max;
+  logic [3:0]  cfg_req;
+  logic        cfg_we;
+  logic [11:0] cfg_addr;
+  logic [31:0] cfg_wdata;
+  logic [3:0]  cfg_ack;
+
+  bfx_reg_front u_front (
+    .clk         (reg_clk),
+    .rst_n       (reg_reset_n),
+    .reg_req     (reg_req),
+    .reg_we      (reg_we),
+    .reg_addr    (reg_addr),
+    .reg_wdata   (reg_wdata),
+    .reg_ack     (reg_ack),
+    .reg_rdata   (reg_rdata),
+    .queue_we    (queue_we),
+    .queue_addr  (queue_addr),
+    .queue_wdata (queue_wdata),
+    .write_gray  (write_gray),
+    .read_gray   (read_gray_far),
+    .flush       (flush),
+    .flush_ack   (flush_ack_far),
+    .core_up     (core_up_far),
+    .core_rdata  (core_rdata_far)
+  );
+
+  bfx_reg_drain u_drain (
+    .clk         (clk),
+    .rst_n       (top_reset_n),
+    .queue_we    (queue_we_far),
+    .queue_addr  (queue_addr_far),
+    .queue_wdata (queue_wdata_far),
+    .write_gray  (write_gray_far),
+    .read_gray   (read_gray),
+    .flush       (flush_far),
+    .flush_ack   (flush_ack),
+    .request     (request),
+    .hold_we     (hold_we),
+    .hold_addr   (hold_addr),
+    .hold_wdata  (hold_wdata),
+    .core_up     (core_up),
+    .core_idle   (core_idle),
+    .core_ack    (core_ack)
+  );
+
+  bfx_reg_engine u_engine (
+    .clk            (clk),
+    .rst_n          (top_reset_n),
+    .request        (request),
+    .hold_we        (hold_we),
+    .hold_addr      (hold_addr),
+    .hold_wdata     (hold_wdata),
+    .core_up        (core_up),
+    .core_idle      (core_idle),
+    .core_ack       (core_ack),
+    .core_rdata     (core_rdata),
+    .carrier_enable (4'd0),
+    .carrier_error  (4'd0),
+    .bist_busy      (1'b0),
+    .bist_done      (1'b0),
+    .early_error    (4'd0),
+    .missing_error  (4'd0),
+    .bist_refused   (1'b0),
+    .table_request  (table_request),
+    .table_entry    (table_entry),
+    .table_delay    (table_delay),
+    .table_residue  (table_residue),
+    .rot_max        (rot_max),
+    .table_done     (table_done),
+    .table_rdata    (32'd0),
+    .cfg_req        (cfg_req),
+    .cfg_we         (cfg_we),
+    .cfg_addr       (cfg_addr),
+    .cfg_wdata      (cfg_wdata),
+    .cfg_ack        (cfg_ack),
+    .cfg_rdata      ({4{32'd0}})
+  );
+
+  // delay table and partitions answer one cycle after a request
+  always_ff @(posedge clk) begin
+    table_done <= table_request && !table_done;
+    cfg_ack    <= cfg_req & ~cfg_ack;
+  end
+
+  // ==========================================================================
+  // Crossing wires
+  // ==========================================================================
+
+  // Every bit has its own transport delay, so a pulse shorter than the
+  // delay still arrives and the bits of one word can arrive in any order.
+  // A delay is changed only while its wire is quiet. Every wire also carries
+  // its source's power-up value once, because a two-state start can give the
+  // two ends different values with no change to carry.
+  localparam real WIRE_START_NS = 0.001;
+
+  bit wires_started = 1'b0;
+
+  initial begin : wire_start
+    #(WIRE_START_NS);
+    wires_started = 1'b1;
+  end
+
+  real queue_we_delay    [4];
+  real queue_addr_delay  [64];
+  real queue_wdata_delay [128];
+  real write_gray_delay  [3];
+  real flush_delay;
+  real read_gray_delay   [3];
+  real flush_ack_delay;
+  real core_up_delay;
+  real core_rdata_delay  [32];
+
+  for (genvar i = 0; i < 4; i++) begin : queue_we_wire
+    logic far;
+    always @(queue_we[i], wires_started) far <= #(queue_we_delay[i]) queue_we[i];
+    assign queue_we_far[i] = far;
+  end
+
+  for (genvar i = 0; i < 64; i++) begin : queue_addr_wire
+    logic far;
+    always @(queue_addr[i], wires_started) far <= #(queue_addr_delay[i]) queue_addr[i];
+    assign queue_addr_far[i] = far;
+  end
+
+  for (genvar i = 0; i < 128; i++) begin : queue_wdata_wire
+    logic far;
+    always @(queue_wdata[i], wires_started) far <= #(queue_wdata_delay[i]) queue_wdata[i];
+    assign queue_wdata_far[i] = far;
+  end
+
+  for (genvar i = 0; i < 3; i++) begin : write_gray_wire
+    logic far;
+    always @(write_gray[i], wires_started) far <= #(write_gray_delay[i]) write_gray[i];
+    assign write_gray_far[i] = far;
+  end
+
+  for (genvar i = 0; i < 3; i++) begin : read_gray_wire
+    logic far;
+    always @(read_gray[i], wires_started) far <= #(read_gray_delay[i]) read_gray[i];
+    assign read_gray_far[i] = far;
+  end
+
+  for (genvar i = 0; i < 32; i++) begin : core_rdata_wire
+    logic far;
+    always @(core_rdata[i], wires_started) far <= #(core_rdata_delay[i]) core_rdata[i];
+    assign core_rdata_far[i] = far;
+  end
+
+  always @(flush, wires_started) flush_far <= #(flush_delay) flush;
+
+  always @(flush_ack, wires_started) flush_ack_far <= #(flush_ack_delay) flush_ack;
+
+  always @(core_up, wires_started) core_up_far <= #(core_up_delay) core_up;
+
+  function automatic real random_delay();
+    return real'($urandom_range(1000, 0)) / 1000.0 * WIRE_MAX_NS;
+  endfunction
+
+  // one random delay per bit, or the extremes of the bound
+  function automatic real random_skew();
+    int pick;
+    pick = $urandom_range(9, 0);
+    if (pick == 0) begin
+      return 0.0;
+    end
+    if (pick == 1) begin
+      return WIRE_MAX_NS;
+    end
+    return random_delay();
+  endfunction
+
+  function automatic void randomize_wires();
+    foreach (queue_we_delay[i]) queue_we_delay[i] = random_delay();
+    foreach (queue_addr_delay[i]) queue_addr_delay[i] = random_delay();
+    foreach (queue_wdata_delay[i]) queue_wdata_delay[i] = random_delay();
+    foreach (core_rdata_delay[i]) core_rdata_delay[i] = random_delay();
+    foreach (write_gray_delay[i]) write_gray_delay[i] = random_skew();
+    foreach (read_gray_delay[i]) read_gray_delay[i] = random_skew();
+    flush_delay     = random_skew();
+    flush_ack_delay = random_skew();
+    core_up_delay   = random_skew();
+  endfunction
+
+  // ==========================================================================
+  // Verdict
+  // ==========================================================================
+
+  int    failures      = 0;
+  int    print_limit   = 40;
+  string first_failure = "";
+  string case_name     = "power_up";
+
+  // Within a swept combination the faults are gathered and reported once.
+  bit    gathering    = 1'b0;
+  int    trial_faults = 0;
+  string trial_fault  = "";
+
+  function automatic void report(string name, string message);
+    string line;
+    line = $sformatf("BENCH FAIL at %0.1f ns: %s: %s", $realtime, name, message);
+    failures++;
+    if (failures == 1) begin
+      first_failure = line;
+    end
+    if (failures <= print_limit) begin
+      $display("%s", line);
+    end
+  endfunction
+
+  function automatic void fail(string message);
+    if (gathering) begin
+      if (trial_faults == 0) begin
+        trial_fault = message;
+      end
+      trial_faults++;
+    end else begin
+      report(case_name, message);
+    end
+  endfunction
+
+  // ==========================================================================
+  // Access records
+  // ==========================================================================
+
+  // Every access carries its number in the write data above the value, so
+  // the engine's access names the host access that it carries out.
+  typedef struct {
+    bit         we;
+    logic [7:0] value;
+    int         state;
+    int         drop_event;
+    int         starts;
+    bit         completed;
+    bit         cut_short;
+    bit         skipped;
+    bit         value_known;
+    logic [6:0] read_value;
+    real        issue_ns;
+    real        complete_ns;
+  } access_t;
+
+  access_t accesses [$];
+
+  int  last_started  = 0;
+  int  current_tag   = 0;
+  int  trial_first   = 1;
+  bit  rot_known     = 1'b0;
+  logic [6:0] rot_model;
+
+  // reset events with both resets close together
+  int  event_count      = 0;
+  bit  event_open       = 1'b0;
+  int  event_class      = ALONE;
+  bit  event_flush      = 1'b0;
+  bit  flush_done [int];
+
+  // accesses started while the flush case watches
+  bit         watch_open    = 1'b0;
+  int         watch_starts  = 0;
+  logic       watch_we;
+  logic [15:0] watch_addr;
+  logic [31:0] watch_wdata;
+
+  // figures
+  int together_carried_max = 0;
+  int together_carried     = 0;
+  int write_judged         = 0;
+  int write_ack_max        = 0;
+  int read_judged          = 0;
+  int read_ack_max         = 0;
+  int  first_after_flush    = 0;
+  int  flush_end_max        = 0;
+  int  first_after_alone    = 0;
+  int  first_judged         = 0;
+  real flush_arrival_ns     = 0.0;
+  real late_start_max       = -100.0;
+  bit  last_event_flush     = 1'b0;
+  int class_count [3]      = '{0, 0, 0};
+  int kind_count [TRIAL_KINDS];
+
+  function automatic logic [6:0] stored_value(logic [7:0] value);
+    return (value[6:0] > 7'(ROT_RESET)) ? 7'(ROT_RESET) : value[6:0];
+  endfunction
+
+  function automatic int issue(bit we, logic [7:0] value);
+    access_t entry;
+    entry.we          = we;
+    entry.value       = value;
+    entry.state       = ISSUED;
+    entry.drop_event  = -1;
+    entry.starts      = 0;
+    entry.completed   = 1'b0;
+    entry.cut_short   = 1'b0;
+    entry.skipped     = 1'b0;
+    entry.value_known = 1'b0;
+    entry.read_value  = '0;
+    entry.issue_ns    = $realtime;
+    entry.complete_ns = 0.0;
+    accesses.push_back(entry);
+    return accesses.size();
+  endfunction
+
+  function automatic string access_name(int tag);
+    if (accesses[tag - 1].we) begin
+      return $sformatf("write %0d (value %0d)", tag, accesses[tag - 1].value);
+    end
+    return $sformatf("read %0d", tag);
+  endfunction
+
+  // ==========================================================================
+  // Core monitor
+  // ==========================================================================
+
+  function automatic void engine_reset();
+    rot_model = 7'(ROT_RESET);
+    rot_known = 1'b1;
+    if (current_tag > 0 && !accesses[current_tag - 1].completed) begin
+      accesses[current_tag - 1].cut_short = 1'b1;
+    end
+    current_tag = 0;
+  endfunction
+
+  function automatic void access_started(logic we, logic [15:0] addr, logic [31:0] wdata);
+    int tag;
+    if (watch_open) begin
+      watch_starts++;
+      if (watch_starts == 1) begin
+        watch_we    = we;
+        watch_addr  = addr;
+        watch_wdata = wdata;
+      end
+    end
+    current_tag = 0;
+    if ($isunknown({we, addr, wdata})) begin
+      fail($sformatf("access from an entry never written (write %b, address %h, data %h)", we, addr, wdata));
+      rot_known = 1'b0;
+      return;
+    end
+    tag = int'(wdata[31:8]);
+    if (addr != ROT_MAX_ADDR || tag < 1 || tag > accesses.size() || accesses[tag - 1].we != we ||
+        (we && accesses[tag - 1].value != wdata[7:0])) begin
+      fail($sformatf("access never issued (write %b, address %h, data %h)", we, addr, wdata));
+      rot_known = 1'b0;
+      return;
+    end
+    current_tag = tag;
+
+    // again after a core reset that cut it short
+    if (tag == last_started) begin
+      if (accesses[tag - 1].cut_short && !accesses[tag - 1].completed) begin
+        accesses[tag - 1].cut_short = 1'b0;
+        accesses[tag - 1].starts++;
+        return;
+      end
+      fail($sformatf("%s carried out again", access_name(tag)));
+      accesses[tag - 1].starts++;
+      return;
+    end
+    if (tag < last_started) begin
+      fail($sformatf("%s carried out again after %s", access_name(tag), access_name(last_started)));
+      accesses[tag - 1].starts++;
+      return;
+    end
+
+    // entries passed over
+    if (last_started > 0 && accesses[last_started - 1].cut_short && !accesses[last_started - 1].completed &&
+        accesses[last_started - 1].drop_event < 0 && accesses[last_started - 1].state == ANSWERED &&
+        accesses[last_started - 1].we) begin
+      fail($sformatf("%s cut short by the core reset and not carried out again", access_name(last_started)));
+    end
+    for (int skip = last_started + 1; skip < tag; skip++) begin
+      accesses[skip - 1].skipped = 1'b1;
+      if (accesses[skip - 1].state == ANSWERED && accesses[skip - 1].we && accesses[skip - 1].drop_event < 0) begin
+        fail($sformatf("%s acknowledged and passed over by %s", access_name(skip), access_name(tag)));
+      end
+    end
+
+    if (accesses[tag - 1].drop_event >= 0) begin
+      together_carried++;
+      if (accesses[tag - 1].drop_event == event_count && event_flush && flush_arrival_ns > 0.0 &&
+          ($realtime - flush_arrival_ns) / core_period_ns > late_start_max) begin
+        late_start_max = ($realtime - flush_arrival_ns) / core_period_ns;
+      end
+      if (flush_done.exists(accesses[tag - 1].drop_event)) begin
+        fail($sformatf("%s dropped by both resets together and carried out after the flush", access_name(tag)));
+      end
+    end
+    accesses[tag - 1].starts++;
+    last_started = tag;
+  endfunction
+
+  function automatic void access_completed();
+    int tag;
+    tag = current_tag;
+    if (tag == 0) begin
+      rot_known = 1'b0;
+      return;
+    end
+    if (accesses[tag - 1].completed) begin
+      fail($sformatf("%s completed twice", access_name(tag)));
+    end
+    accesses[tag - 1].completed   = 1'b1;
+    accesses[tag - 1].complete_ns = $realtime;
+    if (accesses[tag - 1].we) begin
+      rot_model = stored_value(accesses[tag - 1].value);
+    end else begin
+      accesses[tag - 1].read_value  = rot_model;
+      accesses[tag - 1].value_known = rot_known;
+    end
+  endfunction
+
+  // At each edge the values seen are those after the previous edge, so the
+  // monitor judges the previous edge with the inputs that the engine saw.
+  logic idle_before  = 1'b0;
+  logic ack_before   = 1'b0;
+  bit   reset_before = 1'b0;
+
+  // Before the first reset the engine holds its power-up state.
+  bit engine_reset_seen = 1'b0;
+
+  always @(posedge clk) begin : core_monitor
+    bit reset_now;
+    reset_now = (top_reset_n === 1'b0);
+    if (reset_before) begin
+      engine_reset();
+      engine_reset_seen = 1'b1;
+    end else if (engine_reset_seen) begin
+      if (idle_before === 1'b1 && core_idle === 1'b0) begin
+        access_started(u_engine.access_we, u_engine.access_addr, u_engine.access_wdata);
+      end
+      if (ack_before !== 1'b1 && core_ack === 1'b1) begin
+        access_completed();
+      end
+    end
+    if (rot_known && rot_max !== rot_model) begin
+      fail($sformatf("ROT_MAX holds %0d where the accesses carried out give %0d", rot_max, rot_model));
+      rot_known = 1'b0;
+    end
+    idle_before  = core_idle;
+    ack_before   = core_ack;
+    reset_before = reset_now;
+  end
+
+  real core_up_rise_ns = 0.0;
+
+  always @(posedge core_up) begin
+    core_up_rise_ns = $realtime;
+  end
+
+  // ==========================================================================
+  // Reset events
+  // ==========================================================================
+
+  real core_fall_ns = 0.0;
+  real core_rise_ns = 0.0;
+  real reg_fall_ns  = 0.0;
+  real reg_rise_ns  = 0.0;
+
+  // The front end acts on reg_rst_n from the third reg_clk edge after the pin
+  // falls to the second after it rises. It sees the core down at least from
+  // 4 cycles after rst_n asserts until its release, and at most from the
+  // assertion until 8 cycles after the release.
+  function automatic int classify(real core_fall, real core_rise, real reg_fall, real reg_rise);
+    real first_act;
+    real last_act;
+    bit  surely_down;
+    bit  maybe_down;
+    first_act = reg_edge_after(reg_fall) + 2.0 * REG_PERIOD_NS;
+    last_act  = reg_edge_after(reg_rise) + REG_PERIOD_NS;
+    surely_down = 1'b0;
+    maybe_down  = 1'b0;
+    for (real edge_ns = first_act; edge_ns <= last_act + 0.001; edge_ns += REG_PERIOD_NS) begin
+      if (edge_ns >= core_fall + DOWN_CYCLES * REG_PERIOD_NS + 0.1 && edge_ns <= core_rise) begin
+        surely_down = 1'b1;
+      end
+      if (edge_ns > core_fall && edge_ns <= core_rise + STARTUP_CYCLES * REG_PERIOD_NS + 0.1) begin
+        maybe_down = 1'b1;
+      end
+    end
+    if (surely_down) begin
+      return TOGETHER;
+    end
+    if (maybe_down) begin
+      return FREE;
+    end
+    return ALONE;
+  endfunction
+
+  function automatic void open_event(int class_value);
+    event_count++;
+    event_open  = 1'b1;
+    event_class = class_value;
+    event_flush = 1'b0;
+    flush_arrival_ns = 0.0;
+    class_count[class_value]++;
+    together_carried = 0;
+    if (class_value == ALONE) begin
+      return;
+    end
+    for (int tag = trial_first; tag <= accesses.size(); tag++) begin
+      if (!accesses[tag - 1].completed && !accesses[tag - 1].skipped) begin
+        accesses[tag - 1].drop_event = event_count;
+      end
+    end
+  endfunction
+
+  // Without a flush the resets acted alone, and every access queued before
+  // them is still owed.
+  function automatic void close_event();
+    event_open       = 1'b0;
+    last_event_flush = event_flush;
+    if (!event_flush) begin
+      if (event_class == TOGETHER) begin
+        fail("both resets acted together and the front end requested no flush");
+      end
+      for (int tag = trial_first; tag <= accesses.size(); tag++) begin
+        if (accesses[tag - 1].drop_event == event_count) begin
+          accesses[tag - 1].drop_event = -1;
+        end
+      end
+    end else if (event_class == ALONE) begin
+      fail("flush requested for resets that acted alone");
+    end
+  endfunction
+
+  always @(posedge flush) begin
+    if (event_open) begin
+      event_flush = 1'b1;
+    end else begin
+      fail("flush requested without both resets");
+    end
+  end
+
+  always @(posedge flush_far) begin
+    if (event_flush && flush_arrival_ns < reg_fall_ns) begin
+      flush_arrival_ns = $realtime;
+    end
+  end
+
+  always @(negedge flush_far) begin
+    if (event_flush) begin
+      flush_done[event_count] = 1'b1;
+      if (together_carried > together_carried_max) begin
+        together_carried_max = together_carried;
+      end
+    end
+  end
+
+  task automatic drive_core_reset(real fall_ns, real length_ns);
+    #(fall_ns - $realtime);
+    rst_n        = 1'b0;
+    core_fall_ns = $realtime;
+    #(length_ns);
+    rst_n        = 1'b1;
+    core_rise_ns = $realtime;
+  endtask
+
+  task automatic drive_reg_reset(real fall_ns, real length_ns, int class_value);
+    #(fall_ns - $realtime);
+    open_event(class_value);
+    reg_rst_n   = 1'b0;
+    reg_fall_ns = $realtime;
+    #(length_ns);
+    reg_rst_n   = 1'b1;
+    reg_rise_ns = $realtime;
+    #(4.0 * REG_PERIOD_NS);
+    close_event();
+  endtask
+
+  // keep a pin change clear of both edges of reg_clk
+  function automatic real clear_of_reg_edges(real time_ns);
+    real phase;
+    phase = time_ns - REG_ORIGIN_NS - $floor((time_ns - REG_ORIGIN_NS) / (REG_PERIOD_NS / 2.0)) * (REG_PERIOD_NS / 2.0);
+    if (phase < 0.05) begin
+      return time_ns + 0.05;
+    end
+    if (phase > REG_PERIOD_NS / 2.0 - 0.05) begin
+      return time_ns + 0.1;
+    end
+    return time_ns;
+  endfunction
+
+  // ==========================================================================
+  // Register port master
+  // ==========================================================================
+
+  real ack_low_seen_ns = -1.0;
+  bit  in_transfer     = 1'b0;
+
+  // whether an earlier access may still hold a queue entry at an edge
+  function automatic int queue_held(int tag, real edge_ns);
+    int held;
+    held = 0;
+    for (int other = trial_first; other < tag; other++) begin
+      if (accesses[other - 1].skipped) begin
+        continue;
+      end
+      if (accesses[other - 1].drop_event >= 0 && flush_done.exists(accesses[other - 1].drop_event)) begin
+        continue;
+      end
+      if (accesses[other - 1].completed &&
+          accesses[other - 1].complete_ns + SEEN_CYCLES * REG_PERIOD_NS + WIRE_MAX_NS <= edge_ns) begin
+        continue;
+      end
+      held++;
+    end
+    return held;
+  endfunction
+
+  // the bounds hold for a core that is up and a port long out of reset
+  function automatic bit port_settled(real first_edge_ns);
+    return rst_n === 1'b1 && reg_rst_n === 1'b1 &&
+           core_fall_ns < core_rise_ns && reg_fall_ns < reg_rise_ns &&
+           core_rise_ns + (STARTUP_CYCLES + 2) * REG_PERIOD_NS < first_edge_ns &&
+           reg_rise_ns + QUIET_CYCLES * REG_PERIOD_NS < first_edge_ns &&
+           !event_open;
+  endfunction
+
+  function automatic void answered(int tag, logic [31:0] rdata, real first_edge_ns, bit settled, int held);
+    int delay;
+    delay = int'(($realtime - first_edge_ns) / REG_PERIOD_NS);
+    accesses[tag - 1].state = ANSWERED;
+
+    if (accesses[tag - 1].we) begin
+      if (rdata !== 32'd0) begin
+        fail($sformatf("%s answered with read data %h", access_name(tag), rdata));
+      end
+    end else if (!accesses[tag - 1].completed) begin
+      fail($sformatf("%s answered before it was carried out", access_name(tag)));
+    end else if (accesses[tag - 1].value_known && rdata !== {25'd0, accesses[tag - 1].read_value}) begin
+      fail($sformatf("%s returned %h where ROT_MAX held %0d", access_name(tag), rdata, accesses[tag - 1].read_value));
+    end
+
+    // no access is taken while the core is in reset
+    if (rst_n !== 1'b1 && core_fall_ns + DOWN_CYCLES * REG_PERIOD_NS + WIRE_MAX_NS <= first_edge_ns) begin
+      fail($sformatf("%s acknowledged while the core was in reset (request edge %0.1f ns, rst_n %0.1f to %0.1f ns)",
+                     access_name(tag), first_edge_ns, core_fall_ns, core_rise_ns));
+    end
+
+    // acknowledge bounds, judged only where they apply
+    if (!settled || !port_settled(first_edge_ns) || core_fall_ns > first_edge_ns || reg_fall_ns > first_edge_ns) begin
+      return;
+    end
+    if (accesses[tag - 1].we && held < QUEUE_ENTRIES) begin
+      write_judged++;
+      if (delay > write_ack_max) begin
+        write_ack_max = delay;
+      end
+      if (delay > ACK_CYCLES) begin
+        fail($sformatf("%s acknowledged %0d cycles after the request with room in the queue", access_name(tag), delay));
+      end
+    end
+    if (!accesses[tag - 1].we && held == 0) begin
+      read_judged++;
+      if (delay > read_ack_max) begin
+        read_ack_max = delay;
+      end
+      if (delay > READ_CYCLES) begin
+        fail($sformatf("%s answered %0d cycles after the request with the queue empty", access_name(tag), delay));
+      end
+    end
+  endfunction
+
+  // A write in the first cycle after reg_rst_n ends, with the core up, is
+  // judged against the bound where the resets acted alone. After a flush the
+  // acknowledge also waits for the end of the flush handshake, which must
+  // come within FLUSH_END_CYCLES of the first reg_clk edge at which reg_rst_n
+  // is high again (interface specification, section 2.5).
+  function automatic void first_after_reset(int tag, real first_edge_ns, int held);
+    int delay;
+    int from_reset;
+    delay      = int'(($realtime - first_edge_ns) / REG_PERIOD_NS);
+    from_reset = $ceil(($realtime - reg_rise_ns) / REG_PERIOD_NS) - 1;
+    if (!accesses[tag - 1].we || reg_rise_ns >= accesses[tag - 1].issue_ns ||
+        accesses[tag - 1].issue_ns > reg_rise_ns + REG_PERIOD_NS || rst_n !== 1'b1 || held >= QUEUE_ENTRIES ||
+        core_fall_ns > core_rise_ns || core_rise_ns + (STARTUP_CYCLES + 2) * REG_PERIOD_NS > first_edge_ns) begin
+      return;
+    end
+    if (last_event_flush) begin
+      if (delay > first_after_flush) begin
+        first_after_flush = delay;
+      end
+      if (from_reset > flush_end_max) begin
+        flush_end_max = from_reset;
+      end
+      if (from_reset > FLUSH_END_CYCLES) begin
+        fail($sformatf("%s in the first cycle after both resets acknowledged %0d cycles after reg_rst_n ended",
+                       access_name(tag), from_reset));
+      end
+      return;
+    end
+    first_judged++;
+    if (delay > first_after_alone) begin
+      first_after_alone = delay;
+    end
+    if (delay > ACK_CYCLES) begin
+      fail($sformatf("%s in the first cycle after reg_rst_n acknowledged after %0d cycles", access_name(tag), delay));
+    end
+  endfunction
+
+  task automatic reg_access(input bit we, input logic [7:0] value, output int tag, output bit done,
+                            output logic [31:0] rdata);
+    int  waited;
+    bit  settled;
+    int  held;
+    real first_edge_ns;
+
+    // the next request rises in the cycle after reg_ack is seen low
+    if ($realtime != ack_low_seen_ns || reg_rst_n !== 1'b1) begin
+      @(posedge reg_clk);
+      while (reg_ack !== 1'b0 || reg_rst_n !== 1'b1) begin
+        @(posedge reg_clk);
+      end
+    end
+    @(negedge reg_clk);
+    tag         = issue(we, value);
+    in_transfer = 1'b1;
+    reg_req     = 1'b1;
+    reg_we    = we;
+    reg_addr  = ROT_MAX_ADDR;
+    reg_wdata = {tag[23:0], value};
+
+    first_edge_ns   = $realtime + REG_PERIOD_NS / 2.0;
+    settled         = port_settled(first_edge_ns);
+    held            = queue_held(tag, first_edge_ns);
+    done            = 1'b0;
+    waited          = 0;
+
+    forever begin
+      @(posedge reg_clk);
+      if (reg_ack === 1'b1) begin
+        done = 1'b1;
+        break;
+      end
+      if (reg_rst_n !== 1'b1) begin
+        break;
+      end
+      waited++;
+      if (waited > REG_TIMEOUT) begin
+        fail($sformatf("%s not acknowledged within %0d cycles", access_name(tag), REG_TIMEOUT));
+        break;
+      end
+    end
+
+    rdata = reg_rdata;
+    if (done) begin
+      answered(tag, rdata, first_edge_ns, settled, held);
+      first_after_reset(tag, first_edge_ns, held);
+    end else begin
+      accesses[tag - 1].state = ABANDONED;
+    end
+    @(negedge reg_clk);
+    reg_req = 1'b0;
+
+    // reg_ack falls at the first edge at which reg_req is low
+    if (done) begin
+      @(posedge reg_clk);
+      @(posedge reg_clk);
+      if (reg_ack !== 1'b0 && reg_rst_n === 1'b1 && reg_fall_ns < accesses[tag - 1].issue_ns) begin
+        fail($sformatf("reg_ack still high a cycle after the request of %s fell", access_name(tag)));
+      end
+      waited = 0;
+      while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
+        @(posedge reg_clk);
+        waited++;
+      end
+      ack_low_seen_ns = $realtime;
+    end else begin
+      waited = 0;
+      while ((reg_rst_n !== 1'b1 || reg_reset_n !== 1'b1 || reg_ack !== 1'b0) && waited < REG_TIMEOUT) begin
+        @(posedge reg_clk);
+        waited++;
+      end
+    end
+    in_transfer = 1'b0;
+  endtask
+
+  // Between transfers the port is idle.
+  bit front_reset_seen = 1'b0;
+
+  always @(posedge reg_clk) begin : port_watch
+    if (reg_reset_n === 1'b0) begin
+      front_reset_seen = 1'b1;
+    end
+    if (event_open && flush === 1'b1) begin
+      event_flush = 1'b1;
+    end
+    if (front_reset_seen && !in_transfer && reg_ack === 1'b1 && reg_rst_n === 1'b1 && reg_reset_n === 1'b1) begin
+      fail("reg_ack high without a request");
+    end
+  end
+
+  task automatic reg_write(logic [7:0] value, output int tag, output bit done);
+    logic [31:0] rdata;
+    reg_access(1'b1, value, tag, done, rdata);
+  endtask
+
+  task automatic reg_read(output int tag, output bit done, output logic [31:0] rdata);
+    reg_access(1'b0, 8'd0, tag, done, rdata);
+  endtask
+
+  // ==========================================================================
+  // Trial steps
+  // ==========================================================================
+
+  task automatic wait_reg(int cycles);
+    repeat (cycles) @(posedge reg_clk);
+  endtask
+
+  // the engine idle and every crossing settled
+  task automatic wait_quiet();
+    int idle_cycles;
+    int waited;
+    idle_cycles = 0;
+    waited      = 0;
+    while (idle_cycles < QUIET_CYCLES * 5 && waited < 20000) begin
+      @(posedge clk);
+      waited++;
+      if (core_idle === 1'b1 && request === 1'b0 && flush === 1'b0 && flush_ack === 1'b0 && rst_n === 1'b1 &&
+          reg_rst_n === 1'b1 && !event_open) begin
+        idle_cycles++;
+      end else begin
+        idle_cycles = 0;
+      end
+    end
+    if (idle_cycles < QUIET_CYCLES * 5) begin
+      fail("register queue never settled");
+    end
+    wait_reg(2);
+  endtask
+
+  task automatic set_core_clock(real period_ns, real origin_ns);
+    @(negedge clk);
+    core_period_ns = period_ns;
+    core_origin_ns = origin_ns;
+    repeat (4) @(posedge clk);
+  endtask
+
+  // every access of the trial settled as the rules allow
+  function automatic void close_trial();
+    for (int tag = trial_first; tag <= accesses.size(); tag++) begin
+      if (accesses[tag - 1].state == ANSWERED && accesses[tag - 1].we && accesses[tag - 1].drop_event < 0 &&
+          !accesses[tag - 1].completed) begin
+        fail($sformatf("%s acknowledged and never carried out", access_name(tag)));
+      end
+    end
+    trial_first = accesses.size() + 1;
+  endfunction
+
+  // ==========================================================================
+  // Power-up
+  // ==========================================================================
+
+  // Core edges from the release of rst_n to the rise of core_up, measured at
+  // power-up and used to place reg_rst_n in the flush case.
+  int up_edges = 0;
+
+  task automatic power_up();
+    real reg_release_ns;
+    real core_release_ns;
+    int  tag;
+    bit  done;
+    logic [31:0] rdata;
+
+    case_name = "power_up";
+    if (!$value$plusargs("powerup_reg_release_ns=%f", reg_release_ns)) begin
+      reg_release_ns = 32.5;
+    end
+    if (!$value$plusargs("powerup_core_release_ns=%f", core_release_ns)) begin
+      core_release_ns = 30.65;
+    end
+    randomize_wires();
+    open_event(TOGETHER);
+    fork
+      begin
+        #(core_release_ns);
+        rst_n        = 1'b1;
+        core_rise_ns = $realtime;
+      end
+      begin
+        #(reg_release_ns);
+        reg_rst_n   = 1'b1;
+        reg_rise_ns = $realtime;
+      end
+    join
+    wait (core_up === 1'b1);
+    @(negedge clk);
+    up_edges = int'((core_up_rise_ns - core_edge_after(core_rise_ns)) / core_period_ns) + 1;
+    wait_reg(4);
+    close_event();
+    wait_reg(2);
+
+    // nothing unknown once both resets are over
+    if ($isunknown({reg_ack, flush, flush_ack, write_gray, read_gray, core_up, request, core_idle, core_ack, rot_max})) begin
+      fail($sformatf("control unknown after both resets: reg_ack %b flush %b flush_ack %b write_gray %b read_gray %b core_up %b request %b",
+                     reg_ack, flush, flush_ack, write_gray, read_gray, core_up, request));
+    end
+    if (last_started != 0) begin
+      fail("access carried out at power-up");
+    end
+    reg_read(tag, done, rdata);
+    if (!done || rdata !== 32'(ROT_RESET)) begin
+      fail($sformatf("ROT_MAX read %h after power-up", rdata));
+    end
+    wait_quiet();
+    close_trial();
+  endtask
+
+  // ==========================================================================
+  // Flush case
+  // ==========================================================================
+
+  int flush_combinations = 0;
+  int flush_failures     = 0;
+
+  // Five writes carried out, rst_n for 8 core cycles, and reg_rst_n acting
+  // at the reg_clk edge offset from the first one after core_up rises.
+  task automatic flush_case(int phase_ps, real gray_delay [3], real flush_delay_ns, int offset);
+    int  tag;
+    int  last_write;
+    bit  done;
+    bit  flushed;
+    logic [31:0] rdata;
+    real core_fall;
+    real core_rise;
+    real up_ns;
+    real act_ns;
+    real reg_fall;
+    int  class_value;
+    int  waited;
+    string detail;
+
+    wait_quiet();
+    set_core_clock(CORE_PERIOD_NS, REG_ORIGIN_NS + real'(phase_ps) / 1000.0);
+    randomize_wires();
+    write_gray_delay = gray_delay;
+    flush_delay      = flush_delay_ns;
+    wait_reg(2);
+
+    gathering    = 1'b1;
+    trial_faults = 0;
+    trial_fault  = "";
+    flush_combinations++;
+
+    // five writes, all carried out
+    for (int k = 1; k <= FLUSH_WRITES; k++) begin
+      reg_write(8'(10 * k), tag, done);
+    end
+    last_write = tag;
+    waited     = 0;
+    while (!accesses[last_write - 1].completed && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (!accesses[last_write - 1].completed) begin
+      fail("the five writes were not carried out before the resets");
+    end
+    wait_reg(2);
+
+    // both resets, reg_rst_n placed against the predicted rise of core_up
+    @(posedge clk);
+    core_fall   = $realtime + core_period_ns / 2.0;
+    core_rise   = core_fall + CORE_RESET_CYCLES * core_period_ns;
+    up_ns       = core_edge_after(core_rise) + (up_edges - 1) * core_period_ns;
+    act_ns      = reg_edge_after(up_ns) + offset * REG_PERIOD_NS;
+    reg_fall    = act_ns - 2.4 * REG_PERIOD_NS;
+    class_value = classify(core_fall, core_rise, reg_fall, reg_fall + REG_RESET_CYCLES * REG_PERIOD_NS);
+    watch_open   = 1'b1;
+    watch_starts = 0;
+    fork
+      drive_core_reset(core_fall, CORE_RESET_CYCLES * core_period_ns);
+      drive_reg_reset(reg_fall, REG_RESET_CYCLES * REG_PERIOD_NS, class_value);
+    join
+    flushed = event_flush;
+
+    // nothing may be carried out before the read after the resets
+    watch_open = 1'b0;
+    reg_read(tag, done, rdata);
+    wait_quiet();
+    close_trial();
+    gathering = 1'b0;
+
+    detail = $sformatf("phase %0d ps, write_gray %0d/%0d/%0d ps, flush %0d ps, reset edge %0d",
+                       phase_ps, int'(gray_delay[2] * 1000.0), int'(gray_delay[1] * 1000.0),
+                       int'(gray_delay[0] * 1000.0), int'(flush_delay_ns * 1000.0), offset);
+    if (core_up_rise_ns < up_ns - 0.01 || core_up_rise_ns > up_ns + 0.01 || (offset == 0 && !flushed)) begin
+      report("queue_flush", $sformatf("case not set up: core_up rose at %0.3f ns for %0.3f ns, flush %0d (%s)",
+                                      core_up_rise_ns, up_ns, flushed, detail));
+    end else if (watch_starts > 0 || !done || rdata !== 32'(ROT_RESET)) begin
+      flush_failures++;
+      if (watch_starts > 0) begin
+        report("queue_flush", $sformatf("stale access carried out after both resets together: ROT_MAX read %0d, %0d accesses, first %s %h data %h (%s)",
+                                        rdata, watch_starts, (watch_we === 1'b1) ? "write" : "read", watch_addr,
+                                        watch_wdata, detail));
+      end else begin
+        report("queue_flush", $sformatf("ROT_MAX read %h after both resets together, answered %0d (%s)%s", rdata, done,
+                                        detail, (trial_faults > 0) ? {", first fault: ", trial_fault} : ""));
+      end
+      $display("FAILED queue_flush phase_ps=%0d write_gray_ps=%0d/%0d/%0d flush_ps=%0d offset=%0d rot_max=%0d accesses=%0d",
+               phase_ps, int'(gray_delay[2] * 1000.0), int'(gray_delay[1] * 1000.0), int'(gray_delay[0] * 1000.0),
+               int'(flush_delay_ns * 1000.0), offset, rdata, watch_starts);
+    end else if (trial_faults > 0) begin
+      report("queue_flush", {trial_fault, " (", detail, ")"});
+    end
+  endtask
+
+  task automatic flush_sweep();
+    int  phase_step_ps;
+    int  skew_step_ps;
+    real gray_delay [3];
+    real spread [3];
+
+    case_name = "queue_flush";
+    if (!$value$plusargs("phase_step_ps=%d", phase_step_ps)) begin
+      phase_step_ps = 25;
+    end
+    if (!$value$plusargs("skew_step_ps=%d", skew_step_ps)) begin
+      skew_step_ps = 50;
+    end
+
+    // one delay for the pointer, the flush 1 ns earlier to 1 ns later
+    for (int skew_ps = -1000; skew_ps <= 1000; skew_ps += skew_step_ps) begin
+      for (int phase_ps = 0; phase_ps < 1000; phase_ps += phase_step_ps) begin
+        for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
+          foreach (gray_delay[i]) gray_delay[i] = (skew_ps < 0) ? real'(-skew_ps) / 1000.0 : 0.0;
+          flush_case(phase_ps, gray_delay, (skew_ps > 0) ? real'(skew_ps) / 1000.0 : 0.0, offset);
+        end
+      end
+    end
+
+    // the pointer bits spread over the bound, so a first stage can take any mix
+    for (int rotation = 0; rotation < 3; rotation++) begin
+      for (int flush_ps = 0; flush_ps <= 1000; flush_ps += 250) begin
+        for (int phase_ps = 0; phase_ps < 1000; phase_ps += 2 * phase_step_ps) begin
+          for (int offset = 0; offset <= 1; offset++) begin
+            spread = '{0.0, 0.5, 1.0};
+            foreach (gray_delay[i]) gray_delay[i] = spread[(i + rotation) % 3];
+            flush_case(phase_ps, gray_delay, real'(flush_ps) / 1000.0, offset);
+          end
+        end
+      end
+    end
+  endtask
+
+  // ==========================================================================
+  // Random trials
+  // ==========================================================================
+
+  task automatic traffic(int count);
+    int  tag;
+    bit  done;
+    logic [31:0] rdata;
+    for (int k = 0; k < count; k++) begin
+      if ($urandom_range(99, 0) < 70) begin
+        reg_access(1'b1, 8'($urandom_range(255, 0)), tag, done, rdata);
+      end else begin
+        reg_access(1'b0, 8'd0, tag, done, rdata);
+      end
+      if ($urandom_range(3, 0) == 0) begin
+        wait_reg($urandom_range(6, 1));
+      end
+    end
+  endtask
+
+  task automatic random_resets(int kind, real span_ns);
+    real start;
+    real core_fall;
+    real core_length;
+    real reg_fall;
+    real reg_length;
+    int  class_value;
+
+    start       = $realtime + real'($urandom_range(int'(span_ns * 1000.0), 0)) / 1000.0;
+    core_length = real'($urandom_range(CORE_RESET_CYCLES + 4, CORE_RESET_CYCLES)) * CORE_PERIOD_NS;
+    if ($urandom_range(1, 0) == 0) begin
+      core_length = real'($urandom_range(100, 24)) * CORE_PERIOD_NS;
+    end
+    core_length = core_length + real'($urandom_range(999, 0)) / 1000.0;
+    reg_length  = real'($urandom_range(REG_RESET_CYCLES + 12, REG_RESET_CYCLES)) * REG_PERIOD_NS;
+    core_fall   = start;
+
+    case (kind)
+      TRIAL_CORE: begin
+        drive_core_reset(core_fall, core_length);
+        return;
+      end
+      TRIAL_REG: begin
+        reg_fall = clear_of_reg_edges(start);
+        class_value = classify(core_fall_ns, core_rise_ns, reg_fall, reg_fall + reg_length);
+        drive_reg_reset(reg_fall, reg_length, class_value);
+        return;
+      end
+      TRIAL_INSIDE: begin
+        reg_fall = core_fall + real'($urandom_range(int'((core_length + 8.0 * REG_PERIOD_NS) * 1000.0), 0)) / 1000.0 -
+                   3.0 * REG_PERIOD_NS;
+      end
+      TRIAL_EDGE: begin
+        if ($urandom_range(1, 0) == 0) begin
+          reg_fall = core_fall + real'($urandom_range(8000, 0)) / 1000.0 * REG_PERIOD_NS - 6.0 * REG_PERIOD_NS;
+        end else begin
+          reg_fall = core_fall + core_length + real'($urandom_range(8000, 0)) / 1000.0 * REG_PERIOD_NS +
+                     2.0 * REG_PERIOD_NS;
+        end
+      end
+      TRIAL_SAME: begin
+        reg_fall = core_fall;
+      end
+      // apart
+      default: begin
+        reg_fall = core_fall + core_length + real'($urandom_range(30, 14)) * REG_PERIOD_NS;
+      end
+    endcase
+    if (reg_fall < $realtime + 0.2) begin
+      reg_fall = $realtime + 0.2;
+    end
+    reg_fall    = clear_of_reg_edges(reg_fall);
+    class_value = classify(core_fall, core_fall + core_length, reg_fall, reg_fall + reg_length);
+    fork
+      drive_core_reset(core_fall, core_length);
+      drive_reg_reset(reg_fall, reg_length, class_value);
+    join
+  endtask
+
+  task automatic random_trial();
+    int  kind;
+    int  count;
+    int  tag;
+    bit  done;
+    logic [31:0] rdata;
+
+    wait_quiet();
+    set_core_clock(0.98 + real'($urandom_range(40, 0)) / 1000.0, real'($urandom_range(9999, 0)) / 1000.0);
+    randomize_wires();
+    wait_reg(2);
+
+    kind  = $urandom_range(TRIAL_KINDS - 1, 0);
+    count = $urandom_range(16, 4);
+    kind_count[kind]++;
+    fork
+      traffic(count);
+      if (kind != TRIAL_QUIET) begin
+        random_resets(kind, real'(count) * 4.0 * REG_PERIOD_NS);
+      end
+    join
+
+    // the queue drained, then the last write seen
+    reg_read(tag, done, rdata);
+    if (!done) begin
+      fail("read after the trial not answered");
+    end
+    wait_quiet();
+    close_trial();
+  endtask
+
+  // ==========================================================================
+  // Main sequence
+  // ==========================================================================
+
+  real watchdog_ns = 1_000_000.0;
+
+  initial begin : watchdog
+    forever begin
+      #10000.0;
+      if ($realtime > watchdog_ns) begin
+        report(case_name, $sformatf("watchdog after %0.0f ns", watchdog_ns));
+        $display("%s", first_failure);
+        $fatal(1, "register crossing bench stopped by its watchdog");
+      end
+    end
+  end
+
+  initial begin : main
+    int trials;
+    if (!$value$plusargs("trials=%d", trials)) begin
+      trials = 2000;
+    end
+    if (!$value$plusargs("print_limit=%d", print_limit)) begin
+      print_limit = 40;
+    end
+    foreach (kind_count[k]) kind_count[k] = 0;
+    watchdog_ns = 3_000_000.0 + real'(trials) * 3000.0;
+
+    power_up();
+    $display("FIGURE up_edges %0d", up_edges);
+    flush_sweep();
+    $display("FIGURE flush_combinations %0d", flush_combinations);
+    $display("FIGURE flush_failures %0d", flush_failures);
+
+    case_name = "random";
+    class_count = '{0, 0, 0};
+    for (int k = 0; k < trials; k++) begin
+      random_trial();
+    end
+
+    $display("FIGURE random_trials %0d", trials);
+    $display("FIGURE random_kinds quiet %0d core %0d reg %0d inside %0d edge %0d same %0d apart %0d",
+             kind_count[TRIAL_QUIET], kind_count[TRIAL_CORE], kind_count[TRIAL_REG], kind_count[TRIAL_INSIDE],
+             kind_count[TRIAL_EDGE], kind_count[TRIAL_SAME], kind_count[TRIAL_APART]);
+    $display("FIGURE reset_classes alone %0d together %0d free %0d", class_count[ALONE], class_count[TOGETHER],
+             class_count[FREE]);
+    $display("FIGURE together_carried_max %0d", together_carried_max);
+    $display("FIGURE write_ack judged %0d max %0d", write_judged, write_ack_max);
+    $display("FIGURE read_ack judged %0d max %0d", read_judged, read_ack_max);
+    $display("FIGURE first_write_after_reg_reset judged %0d max %0d, after a flush max %0d", first_judged,
+             first_after_alone, first_after_flush);
+    $display("FIGURE first_write_after_both_resets from the end of reg_rst_n max %0d, bound %0d", flush_end_max,
+             FLUSH_END_CYCLES);
+    $display("FIGURE dropped_start_after_flush_arrival_max %0.1f", late_start_max);
+    $display("RUN register crossings: %0d failures, %0.0f ns, %0d accesses", failures, $realtime, accesses.size());
+    if (failures == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("%s", first_failure);
+      $fatal(1, "register crossing bench failed");
+    end
+    $finish;
+  end
+
+  /* verilator lint_on ZERODLY */
+
+endmodule
