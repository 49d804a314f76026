diff -ruN a/rtl/pca_ring_cdc.sv b/rtl/pca_ring_cdc.sv
--- a/rtl/pca_ring_cdc.sv	2026-12-23 11:48:07.121720521 +0000
+++ b/rtl/pca_ring_cdc.sv	2026-12-23 11:48:07.266086915 +0000
@@ -216,7 +216,7 @@
     end else begin
       case (access_state)
         ACCESS_DISARMED: begin
-          if (!request_seen) begin
+          if (!request_seen && !clk_reset_hold) begin
             access_state <= ACCESS_IDLE;
           end
         end
