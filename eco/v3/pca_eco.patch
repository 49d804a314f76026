diff -ruN a/v2/rtl/pca_input.sv b/v2/rtl/pca_input.sv
--- a/v2/rtl/pca_input.sv	2026-12-23 12:00:00.000000000 +0000
+++ b/v2/rtl/pca_input.sv	2026-12-25 22:20:00.000000000 +0000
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
