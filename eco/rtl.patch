diff --git a/rtl/slice/qcu_slice_window.sv b/rtl/slice/qcu_slice_window.sv
index 1d8d9a3..6f8be3d 100644
--- a/rtl/slice/qcu_slice_window.sv
+++ b/rtl/slice/qcu_slice_window.sv
@@ -33,13 +33,14 @@ module qcu_slice_window
   end
 
   // lane request of the queue head
-  // keep_helpers is the one term that decides whether a quad keeps its helper lanes
+  // keep_helpers, the one term that decides whether a quad keeps its helper lanes, is set for
+  // derivative and sample-rate quads
   logic       keep_helpers;
   logic [3:0] head_covered;
   logic [3:0] head_request;
   logic [2:0] head_lanes;
 
-  assign keep_helpers = head_quad[Q_DERIVATIVE_BIT];
+  assign keep_helpers = head_quad[Q_DERIVATIVE_BIT] || head_quad[Q_SAMPLE_RATE_BIT];
 
   always_comb begin
     for (int p = 0; p < 4; p++)
