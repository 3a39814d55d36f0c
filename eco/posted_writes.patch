diff -ruN a/rtl/bfx_reg_drain.sv b/rtl/bfx_reg_drain.sv
--- /dev/null
+++ b/rtl/bfx_reg_drain.sv
@@ -0,0 +1,109 @@
+// ============================================================================
+// bfx_reg_drain.sv : register queue reader in the core domain
+// ============================================================================
+
+module bfx_reg_drain (
+  input  logic             clk,
+  input  logic             rst_n,
+
+  // queue, written by the front end
+  input  logic [3:0]       queue_we,
+  input  logic [3:0][15:0] queue_addr,
+  input  logic [3:0][31:0] queue_wdata,
+  input  logic [2:0]       write_gray,
+  output logic [2:0]       read_gray,
+  input  logic             flush,
+  output logic             flush_ack,
+
+  // core engine
+  output logic             request,
+  output logic             hold_we,
+  output logic [15:0]      hold_addr,
+  output logic [31:0]      hold_wdata,
+  input  logic             core_up,
+  input  logic             core_idle,
+  input  logic             core_ack
+);
+
+  // ==========================================================================
+  // Crossings from the front end
+  // ==========================================================================
+
+  logic [2:0] write_gray_sync;
+  logic       flush_sync;
+
+  bfx_sync #(
+    .WIDTH (3)
+  ) u_write_sync (
+    .clk      (clk),
+    .async_in (write_gray),
+    .sync_out (write_gray_sync)
+  );
+
+  bfx_sync #(
+    .WIDTH (1)
+  ) u_flush_sync (
+    .clk      (clk),
+    .async_in (flush),
+    .sync_out (flush_sync)
+  );
+
+  // ==========================================================================
+  // Queue pointer
+  // ==========================================================================
+
+  logic [2:0] read_pointer;
+  logic [2:0] read_next;
+  logic       pending;
+  logic       take;
+  logic       done;
+
+  assign pending   = (write_gray_sync != read_gray);
+  assign take      = !flush_sync && !request && pending && core_up && core_idle && !core_ack;
+  assign done      = request && core_ack;
+  assign read_next = read_pointer + 3'd1;
+
+  // The pointer moves only once the engine has answered, so an entry cut
+  // short by a core reset alone is carried out again after it.
+  always_ff @(posedge clk) begin
+    if (flush_sync) begin
+      read_pointer <= '0;
+      read_gray    <= '0;
+    end else if (done) begin
+      read_pointer <= read_next;
+      read_gray    <= read_next ^ (read_next >> 1);
+    end
+  end
+
+  // acknowledged once the pointer is zero
+  always_ff @(posedge clk) begin
+    flush_ack <= flush_sync;
+  end
+
+  // ==========================================================================
+  // Engine handshake
+  // ==========================================================================
+
+  // The engine is idle again only after it has seen the request fall.
+  always_ff @(posedge clk) begin
+    if (!rst_n || flush_sync) begin
+      request <= 1'b0;
+    end else if (take) begin
+      request <= 1'b1;
+    end else if (done) begin
+      request <= 1'b0;
+    end
+  end
+
+  // The entries cross without a synchronizer. Each is written in the same
+  // reg_clk cycle as the pointer that announces it, and that pointer takes two
+  // core cycles to cross, so the entry is stable when it is taken.
+  always_ff @(posedge clk) begin
+    if (take) begin
+      hold_we    <= queue_we[read_pointer[1:0]];
+      hold_addr  <= queue_addr[read_pointer[1:0]];
+      hold_wdata <= queue_wdata[read_pointer[1:0]];
+    end
+  end
+
+endmodule
diff -ruN a/rtl/bfx_reg_front.sv b/rtl/bfx_reg_front.sv
--- a/rtl/bfx_reg_front.sv
+++ b/rtl/bfx_reg_front.sv
@@ -3,109 +3,151 @@
 // ============================================================================
 
 module bfx_reg_front (
-  input  logic        clk,
-  input  logic        rst_n,
+  input  logic             clk,
+  input  logic             rst_n,
 
   // register port
-  input  logic        reg_req,
-  input  logic        reg_we,
-  input  logic [15:0] reg_addr,
-  input  logic [31:0] reg_wdata,
-  output logic        reg_ack,
-  output logic [31:0] reg_rdata,
-
-  // crossing to the core engine
-  output logic        request,
-  output logic        hold_we,
-  output logic [15:0] hold_addr,
-  output logic [31:0] hold_wdata,
-  input  logic        core_up,
-  input  logic        core_idle,
-  input  logic        core_ack,
-  input  logic [31:0] core_rdata
+  input  logic             reg_req,
+  input  logic             reg_we,
+  input  logic [15:0]      reg_addr,
+  input  logic [31:0]      reg_wdata,
+  output logic             reg_ack,
+  output logic [31:0]      reg_rdata,
+
+  // queue, read by the core drain
+  output logic [3:0]       queue_we,
+  output logic [3:0][15:0] queue_addr,
+  output logic [3:0][31:0] queue_wdata,
+  output logic [2:0]       write_gray,
+  input  logic [2:0]       read_gray,
+  output logic             flush,
+  input  logic             flush_ack,
+
+  // core status
+  input  logic             core_up,
+  input  logic [31:0]      core_rdata
 );
 
-  typedef enum logic [1:0] {
+  typedef enum logic {
     IDLE,
-    WAIT,
-    HOLD,
-    REDO
+    READ
   } state_t;
 
+  // ==========================================================================
+  // Crossings from the core
+  // ==========================================================================
+
   logic       up_sync;
-  logic       idle_sync;
-  logic       ack_sync;
-  state_t     state;
-  logic       stale;
-  logic [1:0] guard;
-  logic       take;
-  logic       fresh_ack;
+  logic       flush_ack_sync;
+  logic [2:0] read_gray_sync;
+  logic [2:0] read_pointer;
 
   bfx_sync #(
-    .WIDTH (3)
+    .WIDTH (1)
   ) u_core_sync (
     .clk      (clk),
-    .async_in ({core_up, core_idle, core_ack}),
-    .sync_out ({up_sync, idle_sync, ack_sync})
+    .async_in (core_up),
+    .sync_out (up_sync)
   );
 
-  assign take      = (state == IDLE) && reg_req && !reg_ack && up_sync && idle_sync && !ack_sync;
-  assign fresh_ack = ack_sync && !stale && up_sync;
+  bfx_sync #(
+    .WIDTH (3)
+  ) u_read_sync (
+    .clk      (clk),
+    .async_in (read_gray),
+    .sync_out (read_gray_sync)
+  );
+
+  bfx_sync #(
+    .WIDTH (1)
+  ) u_flush_sync (
+    .clk      (clk),
+    .async_in (flush_ack),
+    .sync_out (flush_ack_sync)
+  );
+
+  assign read_pointer[2] = read_gray_sync[2];
+  assign read_pointer[1] = read_gray_sync[2] ^ read_gray_sync[1];
+  assign read_pointer[0] = read_gray_sync[2] ^ read_gray_sync[1] ^ read_gray_sync[0];
+
+  // ==========================================================================
+  // Queue pointer
+  // ==========================================================================
+
+  state_t     state;
+  logic [2:0] write_pointer;
+  logic [2:0] write_next;
+  logic [2:0] used;
+  logic       take;
+
+  // Nothing is queued while the handshake is held in reset.
+  assign used       = write_pointer - read_pointer;
+  assign take       = rst_n && !flush && !flush_ack_sync && (state == IDLE) && reg_req && !reg_ack && up_sync && !used[2];
+  assign write_next = write_pointer + 3'd1;
+
+  // The pointer survives a reset of this domain alone, so that writes already
+  // acknowledged are still carried out. Both resets together empty the queue,
+  // and the drain follows through the flush handshake, so that both sides
+  // agree even where the two resets only just overlap.
+  always_ff @(posedge clk) begin
+    if (!rst_n && !up_sync) begin
+      flush <= 1'b1;
+    end else if (flush_ack_sync) begin
+      flush <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n && !up_sync) begin
+      write_pointer <= '0;
+      write_gray    <= '0;
+    end else if (take) begin
+      write_pointer <= write_next;
+      write_gray    <= write_next ^ (write_next >> 1);
+    end
+  end
 
-  // An acknowledge can still be in the synchronizer when the core is reset.
-  // One seen together with the reset is trusted only after ack_sync has been
-  // low, and the request stays up three cycles after reg_ack, so that a core
-  // reset just before reg_ack still finds it and carries the access out again.
+  // entry storage
+  always_ff @(posedge clk) begin
+    if (take) begin
+      queue_we[write_pointer[1:0]]    <= reg_we;
+      queue_addr[write_pointer[1:0]]  <= reg_addr;
+      queue_wdata[write_pointer[1:0]] <= reg_wdata;
+    end
+  end
+
+  // ==========================================================================
+  // Handshake
+  // ==========================================================================
+
+  // A write is acknowledged once it is queued. A read is answered once the
+  // queue is empty, when the engine's read data belongs to it and cannot change.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state     <= IDLE;
-      request   <= 1'b0;
-      stale     <= 1'b0;
-      guard     <= '0;
       reg_ack   <= 1'b0;
       reg_rdata <= '0;
     end else begin
-      if (!ack_sync) begin
-        stale <= 1'b0;
-      end else if (!up_sync) begin
-        stale <= 1'b1;
-      end
-
       if (reg_ack && !reg_req) begin
         reg_ack <= 1'b0;
       end
 
       case (state)
         IDLE: begin
-          if (take) begin
-            state   <= WAIT;
-            request <= 1'b1;
+          if (take && reg_we) begin
+            reg_ack   <= 1'b1;
+            reg_rdata <= '0;
+          end else if (take) begin
+            state <= READ;
           end
         end
-        WAIT: begin
-          if (fresh_ack) begin
-            state     <= HOLD;
-            guard     <= 2'd3;
+        READ: begin
+          if (used == 3'd0) begin
+            state     <= IDLE;
             reg_ack   <= 1'b1;
             reg_rdata <= core_rdata;
           end
         end
-        HOLD: begin
-          if (!up_sync) begin
-            state <= REDO;
-          end else if (guard == 2'd0) begin
-            state   <= IDLE;
-            request <= 1'b0;
-          end else begin
-            guard <= guard - 2'd1;
-          end
-        end
-        REDO: begin
-          if (fresh_ack) begin
-            state   <= IDLE;
-            request <= 1'b0;
-          end
-        end
         default: begin
           state <= IDLE;
         end
@@ -113,14 +155,4 @@
     end
   end
 
-  // The held request has no reset, so an access that the core has already
-  // seen keeps stable fields through a reset of this domain alone.
-  always_ff @(posedge clk) begin
-    if (take) begin
-      hold_we    <= reg_we;
-      hold_addr  <= reg_addr;
-      hold_wdata <= reg_wdata;
-    end
-  end
-
 endmodule
diff -ruN a/rtl/bfx_top.sv b/rtl/bfx_top.sv
--- a/rtl/bfx_top.sv
+++ b/rtl/bfx_top.sv
@@ -446,7 +446,14 @@
   // Register port
   // ==========================================================================
 
-  logic             front_request;
+  logic [3:0]       queue_we;
+  logic [3:0][15:0] queue_addr;
+  logic [3:0][31:0] queue_wdata;
+  logic [2:0]       write_gray;
+  logic [2:0]       read_gray;
+  logic             flush;
+  logic             flush_ack;
+  logic             drain_request;
   logic             hold_we;
   logic [15:0]      hold_addr;
   logic [31:0]      hold_wdata;
@@ -464,28 +471,48 @@
   logic             bist_refused_pulse;
 
   bfx_reg_front u_reg_front (
-    .clk        (reg_core_clk),
-    .rst_n      (reg_reset_n),
-    .reg_req    (reg_req),
-    .reg_we     (reg_we),
-    .reg_addr   (reg_addr),
-    .reg_wdata  (reg_wdata),
-    .reg_ack    (reg_ack),
-    .reg_rdata  (reg_rdata),
-    .request    (front_request),
-    .hold_we    (hold_we),
-    .hold_addr  (hold_addr),
-    .hold_wdata (hold_wdata),
-    .core_up    (core_up),
-    .core_idle  (core_idle),
-    .core_ack   (core_ack),
-    .core_rdata (core_rdata)
+    .clk         (reg_core_clk),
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
+    .read_gray   (read_gray),
+    .flush       (flush),
+    .flush_ack   (flush_ack),
+    .core_up     (core_up),
+    .core_rdata  (core_rdata)
+  );
+
+  bfx_reg_drain u_reg_drain (
+    .clk         (core_clk),
+    .rst_n       (top_reset_n),
+    .queue_we    (queue_we),
+    .queue_addr  (queue_addr),
+    .queue_wdata (queue_wdata),
+    .write_gray  (write_gray),
+    .read_gray   (read_gray),
+    .flush       (flush),
+    .flush_ack   (flush_ack),
+    .request     (drain_request),
+    .hold_we     (hold_we),
+    .hold_addr   (hold_addr),
+    .hold_wdata  (hold_wdata),
+    .core_up     (core_up),
+    .core_idle   (core_idle),
+    .core_ack    (core_ack)
   );
 
   bfx_reg_engine u_reg_engine (
     .clk             (core_clk),
     .rst_n           (top_reset_n),
-    .request         (front_request),
+    .request         (drain_request),
     .hold_we         (hold_we),
     .hold_addr       (hold_addr),
     .hold_wdata      (hold_wdata),
