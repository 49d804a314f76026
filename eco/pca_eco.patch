diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 12:00:00.000000000 +0000
+++ b/design.json	2026-12-23 12:28:28.226656231 +0000
@@ -62,7 +62,7 @@
     "plusargs": [
       "+test=workload",
       "+test=coherent",
-      "+test=reset_clk",
+      "+test=reset_clk +short_reset=120",
       "+test=reset_ring",
       "+test=reset_both",
       "+test=backpressure",
diff -ruN a/rtl/pca_ring_cdc.sv b/rtl/pca_ring_cdc.sv
--- a/rtl/pca_ring_cdc.sv	2026-12-23 12:00:00.000000000 +0000
+++ b/rtl/pca_ring_cdc.sv	2026-12-23 12:33:25.791690486 +0000
@@ -73,7 +73,7 @@
   logic          answer;
 
   // Synchronize the acknowledge and the sample-clock reset
-  // All read as high during a ring reset, so the ring side waits for two low samples of each.
+  // All read as high during a ring reset, so the ring side loads no request before two low samples of both reset flags.
   pca_sync #(
     .RESET_VALUE (1'b1)
   ) u_sync_ack (
@@ -115,7 +115,9 @@
   assign ring_answer    = answer_at_once | done_by_ack | done_by_reset;
 
   // Run the ring side of the handshake
-  // After a reset or an answer the ring side waits for the acknowledge low before it raises a new request.
+  // After an answer the ring side waits for the acknowledge low before it raises a new request.
+  // After a ring reset it leaves the wait on the synchronizers' reset values instead. The acknowledge has fallen long
+  // before the next request, which needs a whole frame after the reset.
   // While the sample domain is in reset its acknowledge means nothing, and no request is raised then.
   always_ff @(posedge ring_clk or posedge ring_rst) begin
     if (ring_rst) begin
@@ -206,6 +208,9 @@
 
   // Run the sample side of the handshake
   // After a reset a request still high is never served, because it may have been served already.
+  // The side also stays disarmed until the stretch has ended. The ring side sees the reset up to two ring clocks late
+  // and can load a request meanwhile, which it answers 0x01. That request is still high, or already answered, when the
+  // stretch ends.
   // An access whose request falls while it runs is finished without an acknowledge, because the ring side was reset.
   always_ff @(posedge clk) begin
     if (clk_rst) begin
@@ -216,7 +221,7 @@
     end else begin
       case (access_state)
         ACCESS_DISARMED: begin
-          if (!request_seen) begin
+          if (!request_seen && !clk_reset_hold) begin
             access_state <= ACCESS_IDLE;
           end
         end
diff -ruN a/tb/pca_tb.sv b/tb/pca_tb.sv
--- a/tb/pca_tb.sv	2026-12-23 12:00:00.000000000 +0000
+++ b/tb/pca_tb.sv	2026-12-23 12:38:03.953278469 +0000
@@ -58,6 +58,7 @@
 
   // Registers
   localparam logic [15:0] ADDR_ID = 16'h0000;
+  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
   localparam logic [15:0] ADDR_WINDOW = 16'h0002;
   localparam logic [15:0] ADDR_UNASSIGNED = 16'h0003;
   localparam logic [15:0] ADDR_STATS_PULSES = 16'h0004;
@@ -159,10 +160,19 @@
     forever #(clk_period / 2.0) clk = ~clk;
   end
 
+  // Stretch one low phase of ring_clk when a run asks for another phase against clk
+  real ring_stretch = 0.0;
+
   initial begin
     ring_clk = 1'b0;
     #(ring_phase);
-    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
+    forever begin
+      #(ring_period / 2.0) ring_clk = ~ring_clk;
+      if (ring_clk == 1'b0 && ring_stretch > 0.0) begin
+        #(ring_stretch);
+        ring_stretch = 0.0;
+      end
+    end
   end
 
   always @(posedge clk)
@@ -1075,6 +1085,110 @@
     repeat (8) @(posedge ring_clk);
   endtask
 
+  // Minimum-length sample reset around a ring write
+  // The bytes change a fifth of a period after each edge, so that every simulator takes them at the same edge, and the
+  // request loads at edge 12. The reset falls so that this edge is the given edge after the fall (0 or less: before it),
+  // with the two clocks at a random phase. A write that is answered 0x01 must leave the register at its reset value,
+  // and one answered 0x00 must have landed, unless it was loaded before the fall and the reset then cleared it.
+  localparam int SHORT_FIRST_EDGE = -3;
+  localparam int SHORT_EDGES = 12;
+
+  int short_done [SHORT_EDGES];
+  int short_in_reset [SHORT_EDGES];
+
+  task automatic short_reset_trial(input int load_edge);
+    logic [7:0] bytes [$];
+    logic [15:0] address;
+    logic [31:0] data;
+    logic [31:0] reset_value;
+    logic [31:0] read_data;
+    real fall_delay;
+    int status;
+
+    // Pick a register whose reset value differs from the write
+    case ($urandom_range(0, 2))
+      0: begin
+        address = ADDR_WINDOW;
+        data = {7'd0, 9'($urandom_range(33, 256)), 7'd0, 9'($urandom_range(32, 256))};
+      end
+      1: begin
+        address = ADDR_CONTROL;
+        data = 32'h1;
+      end
+      default: begin
+        address = ADDR_STATS_PULSES;
+        data = 32'($urandom_range(1, 255));
+      end
+    endcase
+    reset_value = register_default(int'(address));
+    request_bytes(8'h02, address, data, bytes);
+
+    // Shift ring_clk against clk by a random part of its period
+    @(posedge ring_clk);
+    ring_stretch = ring_period * real'($urandom_range(0, 999)) / 1000.0;
+    fall_delay = real'(12 - load_edge) * ring_period + ring_period * real'($urandom_range(20, 980)) / 1000.0;
+    responses.delete();
+
+    // Send the write and pulse rst_n for its minimum length
+    @(posedge ring_clk);
+    fork
+      begin
+        foreach (bytes[index]) begin
+          #(ring_period * 0.2);
+          ring_in_valid = 1'b1;
+          ring_in_data = bytes[index];
+          @(posedge ring_clk);
+        end
+        #(ring_period * 0.2);
+        ring_in_valid = 1'b0;
+        ring_in_data = 8'h00;
+      end
+      begin
+        #(fall_delay);
+        rst_n = 1'b0;
+        #(4.0 * clk_period);
+        rst_n = 1'b1;
+      end
+    join
+    wait_response(address, 120, status, read_data);
+    if (status == STATUS_NONE) begin
+      fail($sformatf("no response to a write of %h loaded at edge %0d of a short reset", address, load_edge));
+      return;
+    end
+    if (status != STATUS_DONE && status != STATUS_IN_RESET) begin
+      fail($sformatf("write of %h loaded at edge %0d of a short reset answered status %0d", address, load_edge, status));
+      return;
+    end
+
+    // Read the register back once the sample domain answers
+    repeat (10) @(posedge ring_clk);
+    ring_access_settled(0, address, 0, read_data);
+    read_data &= tracked_mask(address);
+    if (status == STATUS_IN_RESET) begin
+      short_in_reset[load_edge - SHORT_FIRST_EDGE]++;
+      if (read_data !== reset_value)
+        fail($sformatf("write of %h to %h loaded at edge %0d of a short reset answered 0x01 but executed (reads %h)",
+                       data, address, load_edge, read_data));
+    end
+    else begin
+      short_done[load_edge - SHORT_FIRST_EDGE]++;
+      if (read_data !== (data & tracked_mask(address)) && !(load_edge <= 0 && read_data === reset_value))
+        fail($sformatf("write of %h to %h loaded at edge %0d of a short reset answered 0x00 but reads %h", data, address,
+                       load_edge, read_data));
+    end
+    repeat ($urandom_range(0, 7)) @(posedge clk);
+  endtask
+
+  task automatic short_reset_run(input int trials);
+    $display("short reset: %0d writes around a reset of %0.1f ns, loaded at ring edges %0d to %0d after its fall",
+             trials, 4.0 * clk_period, SHORT_FIRST_EDGE, SHORT_FIRST_EDGE + SHORT_EDGES - 1);
+    for (int trial = 0; trial < trials; trial++)
+      short_reset_trial(SHORT_FIRST_EDGE + trial % SHORT_EDGES);
+    for (int index = 0; index < SHORT_EDGES; index++)
+      $display("short reset: load at edge %0d answered %0d done, %0d sample domain in reset", SHORT_FIRST_EDGE + index,
+               short_done[index], short_in_reset[index]);
+  endtask
+
   // Control thread
 
   task automatic drain(input int idle_wanted);
@@ -1341,6 +1455,7 @@
   // Run
   initial begin
     string folder;
+    int short_trials;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     folder = {"tests/cases/", test_name, "/"};
@@ -1385,6 +1500,10 @@
     skip_markers();
     if (errors == 0 && tag_at(record_position) != TAG_END)
       fail($sformatf("expected records left from line %0d", record_position));
+
+    // Short resets after the case, with no record left to lose
+    if ($value$plusargs("short_reset=%d", short_trials))
+      short_reset_run(short_trials);
     $display("records checked %0d, cycles %0d", records_checked, cycle);
     if (trial_outcomes[0] + trial_outcomes[1] + trial_outcomes[3] > 0)
       $display("reset trials answered: %0d done, %0d sample domain in reset, %0d lost with the ring reset",
