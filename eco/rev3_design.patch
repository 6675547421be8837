--- a/design.json
+++ b/design.json
@@ -1,47 +1,47 @@
 {
   "top": "swordfish_demod",
   "files": [
-    "rtl/swordfish_tables_pkg.sv",
-    "rtl/add_compare_select.sv",
-    "rtl/best_state.sv",
-    "rtl/branch_metric.sv",
-    "rtl/carrier_nco.sv",
-    "rtl/carrier_timing_recovery.sv",
-    "rtl/clock_gate.sv",
-    "rtl/code_aided_derotator.sv",
-    "rtl/config_register.sv",
-    "rtl/constant_multiplier.sv",
-    "rtl/delay_line.sv",
-    "rtl/derivative_filter.sv",
-    "rtl/derotator.sv",
-    "rtl/detector.sv",
-    "rtl/dropped_run_queue.sv",
-    "rtl/error_detector.sv",
-    "rtl/farrow_interpolator.sv",
-    "rtl/flush_controller.sv",
-    "rtl/front_end.sv",
-    "rtl/interpolant_window.sv",
-    "rtl/llr_output.sv",
-    "rtl/lock_detector.sv",
-    "rtl/loop_filter.sv",
-    "rtl/matched_filter_c0.sv",
-    "rtl/matched_filter_c1.sv",
-    "rtl/prefix_adder.sv",
-    "rtl/register_bank.sv",
-    "rtl/reset_synchronizer.sv",
-    "rtl/reversal_buffer.sv",
-    "rtl/rotation_term.sv",
-    "rtl/sample_input.sv",
-    "rtl/sine_table.sv",
-    "rtl/soft_product.sv",
-    "rtl/soft_symbol_pairing.sv",
-    "rtl/sram_2p_256x16.sv",
-    "rtl/sram_2p_256x32.sv",
-    "rtl/status_registers.sv",
-    "rtl/swordfish_demod.sv",
-    "rtl/timing_nco.sv",
-    "rtl/traceback.sv",
-    "rtl/traceback_engine.sv"
+    "build/rev3/src/rtl/swordfish_tables_pkg.sv",
+    "build/rev3/src/rtl/add_compare_select.sv",
+    "build/rev3/src/rtl/best_state.sv",
+    "build/rev3/src/rtl/branch_metric.sv",
+    "build/rev3/src/rtl/carrier_nco.sv",
+    "build/rev3/src/rtl/carrier_timing_recovery.sv",
+    "build/rev3/src/rtl/clock_gate.sv",
+    "build/rev3/src/rtl/code_aided_derotator.sv",
+    "build/rev3/src/rtl/config_register.sv",
+    "build/rev3/src/rtl/constant_multiplier.sv",
+    "build/rev3/src/rtl/delay_line.sv",
+    "build/rev3/src/rtl/derivative_filter.sv",
+    "build/rev3/src/rtl/derotator.sv",
+    "build/rev3/src/rtl/detector.sv",
+    "build/rev3/src/rtl/dropped_run_queue.sv",
+    "build/rev3/src/rtl/error_detector.sv",
+    "build/rev3/src/rtl/farrow_interpolator.sv",
+    "build/rev3/src/rtl/flush_controller.sv",
+    "build/rev3/src/rtl/front_end.sv",
+    "build/rev3/src/rtl/interpolant_window.sv",
+    "build/rev3/src/rtl/llr_output.sv",
+    "build/rev3/src/rtl/lock_detector.sv",
+    "build/rev3/src/rtl/loop_filter.sv",
+    "build/rev3/src/rtl/matched_filter_c0.sv",
+    "build/rev3/src/rtl/matched_filter_c1.sv",
+    "build/rev3/src/rtl/prefix_adder.sv",
+    "build/rev3/src/rtl/register_bank.sv",
+    "build/rev3/src/rtl/reset_synchronizer.sv",
+    "build/rev3/src/rtl/reversal_buffer.sv",
+    "build/rev3/src/rtl/rotation_term.sv",
+    "build/rev3/src/rtl/sample_input.sv",
+    "build/rev3/src/rtl/sine_table.sv",
+    "build/rev3/src/rtl/soft_product.sv",
+    "build/rev3/src/rtl/soft_symbol_pairing.sv",
+    "build/rev3/src/rtl/sram_2p_256x16.sv",
+    "build/rev3/src/rtl/sram_2p_256x32.sv",
+    "build/rev3/src/rtl/status_registers.sv",
+    "build/rev3/src/rtl/swordfish_demod.sv",
+    "build/rev3/src/rtl/timing_nco.sv",
+    "build/rev3/src/rtl/traceback.sv",
+    "build/rev3/src/rtl/traceback_engine.sv"
   ],
   "inc": [],
   "clocks": [
@@ -71,12 +71,15 @@
   "bench": {
     "top": "swordfish_demod_tb",
     "files": [
-      "tb/swordfish_demod_tb.sv"
+      "build/rev3/src/tb/swordfish_demod_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/rev3/src/tests/cases"
     ],
+    "defines": {
+      "CASES": "\"build/rev3/src/tests/cases\""
+    },
     "seconds": 1,
     "plusargs": [
       "+test=workload",
@@ -94,7 +97,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "model/swordfish_demod.py",
+  "model": "build/rev3/src/model/swordfish_demod.py",
   "macros": [
     "RM_IHPSG13_2P_256x32_c2_bm_bist",
     "RM_IHPSG13_2P_256x16_c2_bm_bist"
@@ -103,7 +106,7 @@
   "flow": {
     "config": "flow/config.mk",
     "sdc": [
-      "constraints/func.sdc"
+      "build/rev3/src/constraints/func.sdc"
     ]
   },
   "goal": {
