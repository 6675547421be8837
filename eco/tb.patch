diff -ruN a/tb/swordfish_demod_tb.sv b/tb/swordfish_demod_tb.sv
--- a/tb/swordfish_demod_tb.sv
+++ b/tb/swordfish_demod_tb.sv
@@ -4,6 +4,12 @@
 
 `timescale 1ns / 1ps
 
+// Case folder, relative to the folder that the bench runs from. A run from
+// the project root on a patched copy defines CASES as the copy's folder.
+`ifndef CASES
+`define CASES "tests/cases"
+`endif
+
 module swordfish_demod_tb;
 
   // --------------------------------------------------------------------------
@@ -205,7 +211,7 @@
   endtask
 
   function automatic string case_file(input string leaf);
-    return {"tests/cases/", test_name, "/", leaf};
+    return {`CASES, "/", test_name, "/", leaf};
   endfunction
 
   // --------------------------------------------------------------------------
diff -ruN a/tb/unit/register_bank_tb.sv b/tb/unit/register_bank_tb.sv
--- a/tb/unit/register_bank_tb.sv
+++ b/tb/unit/register_bank_tb.sv
@@ -7,20 +7,22 @@
 module register_bank_tb;
 
   localparam int INPUT_BITS  = 143;
-  localparam int OUTPUT_BITS = 332;
+  localparam int OUTPUT_BITS = 333;
   localparam int MAX_CYCLES  = 131072;
-  localparam int FIELDS      = 20;
+  localparam int FIELDS      = 21;
   localparam int MAX_REPORTS = 20;
 
   // Output fields from the most significant end, as the model packs them
   localparam string FIELD_NAME [FIELDS] = '{
     "s_axil_awready", "s_axil_wready", "s_axil_bresp", "s_axil_bvalid", "s_axil_arready",
     "s_axil_rdata", "s_axil_rresp", "s_axil_rvalid", "control_enable", "control_code_aided",
-    "flush_request", "carrier_tentative_gains", "carrier_code_aided_gains",
-    "timing_tentative_gains", "timing_code_aided_gains", "carrier_shifts", "timing_shifts",
-    "isi_config", "lock_config", "limits_config"
+    "control_auto_code_aided", "flush_request", "carrier_tentative_gains",
+    "carrier_code_aided_gains", "timing_tentative_gains", "timing_code_aided_gains",
+    "carrier_shifts", "timing_shifts", "isi_config", "lock_config", "limits_config"
+  };
+  localparam int FIELD_WIDTH [FIELDS] = '{
+    1, 1, 2, 1, 1, 32, 2, 1, 1, 1, 1, 1, 32, 32, 32, 32, 32, 32, 32, 32, 32
   };
-  localparam int FIELD_WIDTH [FIELDS] = '{1, 1, 2, 1, 1, 32, 2, 1, 1, 1, 1, 32, 32, 32, 32, 32, 32, 32, 32, 32};
 
   // --------------------------------------------------------------------------
   // Clocks
@@ -68,6 +70,7 @@
   logic        s_axil_rready;
   logic        control_enable;
   logic        control_code_aided;
+  logic        control_auto_code_aided;
   logic        flush_request;
   logic [31:0] carrier_tentative_gains;
   logic [31:0] carrier_code_aided_gains;
@@ -116,6 +119,7 @@
     .s_axil_rready            (s_axil_rready),
     .control_enable           (control_enable),
     .control_code_aided       (control_code_aided),
+    .control_auto_code_aided  (control_auto_code_aided),
     .flush_request            (flush_request),
     .carrier_tentative_gains  (carrier_tentative_gains),
     .carrier_code_aided_gains (carrier_code_aided_gains),
@@ -191,9 +195,10 @@
       #3;
       actual = {s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready,
                 s_axil_rdata, s_axil_rresp, s_axil_rvalid, control_enable,
-                control_code_aided, flush_request, carrier_tentative_gains,
-                carrier_code_aided_gains, timing_tentative_gains, timing_code_aided_gains,
-                carrier_shifts, timing_shifts, isi_config, lock_config, limits_config};
+                control_code_aided, control_auto_code_aided, flush_request,
+                carrier_tentative_gains, carrier_code_aided_gains, timing_tentative_gains,
+                timing_code_aided_gains, carrier_shifts, timing_shifts, isi_config, lock_config,
+                limits_config};
       if (actual !== expected[cycle]) begin
         if (errors < MAX_REPORTS) begin
           report(cycle, expected[cycle], actual);
