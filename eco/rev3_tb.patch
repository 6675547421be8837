diff -ruN a/tb/unit/carrier_timing_recovery_tb.sv b/tb/unit/carrier_timing_recovery_tb.sv
--- a/tb/unit/carrier_timing_recovery_tb.sv
+++ b/tb/unit/carrier_timing_recovery_tb.sv
@@ -4,8 +4,8 @@
 
 module carrier_timing_recovery_tb;
 
-  localparam int INPUT_WORDS  = 27;
-  localparam int OUTPUT_WORDS = 9;
+  localparam int INPUT_WORDS  = 28;
+  localparam int OUTPUT_WORDS = 10;
   localparam int STRIDE       = INPUT_WORDS + OUTPUT_WORDS;
   localparam int MAX_CYCLES   = 400000;
   localparam int MAX_REPORTS  = 20;
@@ -47,12 +47,14 @@
   logic [31:0]        carrier_shifts;
   logic [31:0]        timing_shifts;
   logic [31:0]        lock_config;
+  logic               control_enable;
   logic [31:0]        timing_frequency;
   logic [31:0]        timing_adjust;
   logic               timing_adjust_valid;
   logic [31:0]        carrier_frequency;
   logic               carrier_lock;
   logic               timing_lock;
+  logic               lock_lost_event;
 
   carrier_timing_recovery u_dut (
     .clk                      (clk),
@@ -87,12 +89,14 @@
     .carrier_shifts           (carrier_shifts),
     .timing_shifts            (timing_shifts),
     .lock_config              (lock_config),
+    .control_enable           (control_enable),
     .timing_frequency         (timing_frequency),
     .timing_adjust            (timing_adjust),
     .timing_adjust_valid      (timing_adjust_valid),
     .carrier_frequency        (carrier_frequency),
     .carrier_lock             (carrier_lock),
-    .timing_lock              (timing_lock)
+    .timing_lock              (timing_lock),
+    .lock_lost_event          (lock_lost_event)
   );
 
   always #3.759 clk = ~clk;
@@ -133,6 +137,7 @@
     carrier_shifts           = word(cycle, 24);
     timing_shifts            = word(cycle, 25);
     lock_config              = word(cycle, 26);
+    control_enable           = word(cycle, 27)[0];
   endtask
 
   int errors = 0;
@@ -176,6 +181,7 @@
       check(cycle, "carrier_frequency", carrier_frequency, 6);
       check(cycle, "carrier_lock", 32'(carrier_lock), 7);
       check(cycle, "timing_lock", 32'(timing_lock), 8);
+      check(cycle, "lock_lost_event", 32'(lock_lost_event), 9);
     end
 
     // $finish takes no exit status, so a mismatch ends in $fatal
diff -ruN a/tb/unit/register_bank_tb.sv b/tb/unit/register_bank_tb.sv
--- a/tb/unit/register_bank_tb.sv
+++ b/tb/unit/register_bank_tb.sv
@@ -6,7 +6,7 @@
 
 module register_bank_tb;
 
-  localparam int INPUT_BITS  = 143;
+  localparam int INPUT_BITS  = 144;
   localparam int OUTPUT_BITS = 333;
   localparam int MAX_CYCLES  = 131072;
   localparam int FIELDS      = 21;
@@ -90,6 +90,7 @@
   logic        llr_drop_event;
   logic        delay_drop_event;
   logic        symbol_detected;
+  logic        lock_lost_event;
   logic [31:0] carrier_frequency;
   logic [31:0] timing_frequency;
   logic [10:0] owed_count;
@@ -139,6 +140,7 @@
     .llr_drop_event           (llr_drop_event),
     .delay_drop_event         (delay_drop_event),
     .symbol_detected          (symbol_detected),
+    .lock_lost_event          (lock_lost_event),
     .carrier_frequency        (carrier_frequency),
     .timing_frequency         (timing_frequency),
     .owed_count               (owed_count)
@@ -191,7 +193,8 @@
        s_axil_wstrb, s_axil_wvalid, s_axil_bready, s_axil_araddr, s_axil_arvalid,
        s_axil_rready, carrier_lock, timing_lock, code_aided_mode, flush_busy,
        fallback_event, late_event, llr_drop_event, delay_drop_event,
-       symbol_detected, carrier_frequency, timing_frequency, owed_count} = stimulus[cycle];
+       symbol_detected, lock_lost_event, carrier_frequency, timing_frequency,
+       owed_count} = stimulus[cycle];
       #3;
       actual = {s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready,
                 s_axil_rdata, s_axil_rresp, s_axil_rvalid, control_enable,
