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
diff -ruN a/rtl/pca_input.sv b/rtl/pca_input.sv
--- a/rtl/pca_input.sv	2026-12-23 12:00:00.000000000 +0000
+++ b/rtl/pca_input.sv	2026-12-25 22:20:00.000000000 +0000
@@ -132,10 +132,10 @@
   // End the running pulse at a new start marker
   assign restart_end = start_marker & pulse_active;
 
-  // Start a pulse while enabled. A start marker that ends a pulse and
-  // also carries the last marker starts nothing, because one clock
-  // carries only one end event.
-  assign begin_pulse = start_marker & in_enable & ~(pulse_active & in_last);
+  // Start a pulse while enabled. A beat with both markers inside an
+  // open frame only closes the frame, also where the frame opened while
+  // disabled and no pulse runs in it.
+  assign begin_pulse = start_marker & in_enable & ~(frame_open & in_last);
 
   // Take samples up to the limit
   assign in_pulse = begin_pulse | (in_valid & pulse_active & ~in_first);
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
