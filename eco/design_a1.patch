--- a/design.json
+++ b/design.json
@@ -1,30 +1,30 @@
 {
   "top": "carnelian_mot",
   "files": [
-    "rtl/reset_sync.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/clock_gate.sv",
-    "rtl/tie_low.sv",
-    "rtl/sram_64x256.sv",
-    "rtl/sram_32x46.sv",
-    "rtl/kalman_mac.sv",
-    "rtl/kalman_divider.sv",
-    "rtl/kalman.sv",
-    "rtl/gate_quadratic.sv",
-    "rtl/gate_lane.sv",
-    "rtl/cost_packer.sv",
-    "rtl/solver_lane.sv",
-    "rtl/solver_min_tree.sv",
-    "rtl/solver_select.sv",
-    "rtl/solver.sv",
-    "rtl/det_ingress.sv",
-    "rtl/frame_ctrl.sv",
-    "rtl/track_mgr.sv",
-    "rtl/trk_egress.sv",
-    "rtl/ahb_regs.sv",
-    "rtl/cfg_sync.sv",
-    "rtl/status_sync.sv",
-    "rtl/carnelian_mot.sv"
+    "build/a1/rtl/reset_sync.sv",
+    "build/a1/rtl/sync_2ff.sv",
+    "build/a1/rtl/clock_gate.sv",
+    "build/a1/rtl/tie_low.sv",
+    "build/a1/rtl/sram_64x256.sv",
+    "build/a1/rtl/sram_32x46.sv",
+    "build/a1/rtl/kalman_mac.sv",
+    "build/a1/rtl/kalman_divider.sv",
+    "build/a1/rtl/kalman.sv",
+    "build/a1/rtl/gate_quadratic.sv",
+    "build/a1/rtl/gate_lane.sv",
+    "build/a1/rtl/cost_packer.sv",
+    "build/a1/rtl/solver_lane.sv",
+    "build/a1/rtl/solver_min_tree.sv",
+    "build/a1/rtl/solver_select.sv",
+    "build/a1/rtl/solver.sv",
+    "build/a1/rtl/det_ingress.sv",
+    "build/a1/rtl/frame_ctrl.sv",
+    "build/a1/rtl/track_mgr.sv",
+    "build/a1/rtl/trk_egress.sv",
+    "build/a1/rtl/ahb_regs.sv",
+    "build/a1/rtl/cfg_sync.sv",
+    "build/a1/rtl/status_sync.sv",
+    "build/a1/rtl/carnelian_mot.sv"
   ],
   "inc": [],
   "clocks": [
@@ -55,7 +55,7 @@
     "top": "carnelian_mot_tb",
     "files": [
       "tb/port_monitor.sv",
-      "tb/carnelian_mot_tb.sv"
+      "build/a1/tb/carnelian_mot_tb.sv"
     ],
     "inc": [],
     "data": [
@@ -66,7 +66,6 @@
     "plusargs": [
       "+test=workload",
       "+test=backtoback",
-      "+test=backtoback +file=random",
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=cases",
@@ -75,7 +74,8 @@
       "+test=reset_fab",
       "+test=cfg_sweep",
       "+test=edges",
-      "+test=link +fab_period_ns=10"
+      "+test=link +fab_period_ns=10",
+      "+test=excess_clear"
     ]
   },
   "spec": "doc/specification.rst",
