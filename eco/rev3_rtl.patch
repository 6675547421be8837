diff -ruN a/rtl/carrier_timing_recovery.sv b/rtl/carrier_timing_recovery.sv
--- a/rtl/carrier_timing_recovery.sv
+++ b/rtl/carrier_timing_recovery.sv
@@ -43,6 +43,7 @@
   input  logic [31:0]        carrier_shifts,
   input  logic [31:0]        timing_shifts,
   input  logic [31:0]        lock_config,
+  input  logic               control_enable,
 
   // Loop outputs
   output logic [31:0]        timing_frequency,
@@ -50,7 +51,8 @@
   output logic               timing_adjust_valid,
   output logic [31:0]        carrier_frequency,
   output logic               carrier_lock,
-  output logic               timing_lock
+  output logic               timing_lock,
+  output logic               lock_lost_event
 );
 
   // --------------------------------------------------------------------------
@@ -117,8 +119,10 @@
     .wd_i              (wd_i),
     .carrier_threshold (lock_config[11:0]),
     .timing_threshold  (lock_config[27:16]),
+    .enable            (control_enable),
     .carrier_lock      (carrier_lock),
-    .timing_lock       (timing_lock)
+    .timing_lock       (timing_lock),
+    .lock_lost_event   (lock_lost_event)
   );
 
   // --------------------------------------------------------------------------
diff -ruN a/rtl/lock_detector.sv b/rtl/lock_detector.sv
--- a/rtl/lock_detector.sv
+++ b/rtl/lock_detector.sv
@@ -12,8 +12,10 @@
   input  logic signed [11:0] wd_i,
   input  logic [11:0]        carrier_threshold,
   input  logic [11:0]        timing_threshold,
+  input  logic               enable,
   output logic               carrier_lock,
-  output logic               timing_lock
+  output logic               timing_lock,
+  output logic               lock_lost_event
 );
 
   // --------------------------------------------------------------------------
@@ -112,9 +114,13 @@
 
   logic signed [20:0] carrier_limit;
   logic [19:0]        timing_limit;
+  logic               carrier_lock_load;
+  logic               timing_lock_load;
 
-  assign carrier_limit = {1'b0, carrier_threshold, 8'd0};
-  assign timing_limit  = {timing_threshold, 8'd0};
+  assign carrier_limit     = {1'b0, carrier_threshold, 8'd0};
+  assign timing_limit      = {timing_threshold, 8'd0};
+  assign carrier_lock_load = carrier_sum >= carrier_limit;
+  assign timing_lock_load  = timing_sum <= timing_limit;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -124,10 +130,20 @@
     end else begin
       window_done <= valid_1 && count == 8'd255;
       if (window_done) begin
-        carrier_lock <= carrier_sum >= carrier_limit;
-        timing_lock  <= timing_sum <= timing_limit;
+        carrier_lock <= carrier_lock_load;
+        timing_lock  <= timing_lock_load;
       end
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Lock loss
+  // --------------------------------------------------------------------------
+
+  // enable is CONTROL.ENABLE, the value that the data path's enable register
+  // loads. A disable or an AXI4-Lite reset that resets the data path at a
+  // window end has already lowered it, so it never counts as a lock loss.
+  assign lock_lost_event = enable & window_done
+                           & ((carrier_lock & ~carrier_lock_load) | (timing_lock & ~timing_lock_load));
+
 endmodule
diff -ruN a/rtl/register_bank.sv b/rtl/register_bank.sv
--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -53,6 +53,7 @@
   input  logic        llr_drop_event,
   input  logic        delay_drop_event,
   input  logic        symbol_detected,
+  input  logic        lock_lost_event,
   input  logic [31:0] carrier_frequency,
   input  logic [31:0] timing_frequency,
   input  logic [10:0] owed_count
@@ -82,7 +83,7 @@
   localparam logic [5:0] OWED               = 6'h11;
   localparam logic [5:0] IDENT              = 6'h12;
 
-  localparam logic [31:0] IDENT_VALUE                = 32'h5346_0002;
+  localparam logic [31:0] IDENT_VALUE                = 32'h5346_0003;
   localparam logic [31:0] CARRIER_TENTATIVE_DEFAULT  = 32'h0008_4000;
   localparam logic [31:0] CARRIER_CODE_AIDED_DEFAULT = 32'h0010_2000;
   localparam logic [31:0] TIMING_TENTATIVE_DEFAULT   = 32'h0002_8000;
@@ -313,6 +314,7 @@
   logic       request_llr_drops_clear;
   logic       request_delay_drops_clear;
   logic       request_symbols_clear;
+  logic       request_lock_lost_clear;
 
   always_ff @(posedge clk_axil or negedge axil_reset_n) begin
     if (!axil_reset_n) begin
@@ -321,12 +323,14 @@
       request_llr_drops_clear   <= 1'b0;
       request_delay_drops_clear <= 1'b0;
       request_symbols_clear     <= 1'b0;
+      request_lock_lost_clear   <= 1'b0;
     end else begin
       request_flush             <= write_control & w_data[2];
       request_status_clear      <= (fire && aw_index == STATUS_CLEAR) ? w_data[11:8] : 4'd0;
       request_llr_drops_clear   <= fire & (aw_index == LLR_DROPS);
       request_delay_drops_clear <= fire & (aw_index == DELAY_DROPS);
       request_symbols_clear     <= fire & (aw_index == SYMBOLS);
+      request_lock_lost_clear   <= fire & (aw_index == STATUS_CLEAR) & w_data[12];
     end
   end
 
@@ -338,6 +342,7 @@
   logic [15:0] llr_drops;
   logic [15:0] delay_drops;
   logic [31:0] symbols;
+  logic        lock_lost;
 
   status_registers u_status (
     .clk                       (clk_core),
@@ -348,16 +353,19 @@
     .request_llr_drops_clear   (request_llr_drops_clear),
     .request_delay_drops_clear (request_delay_drops_clear),
     .request_symbols_clear     (request_symbols_clear),
+    .request_lock_lost_clear   (request_lock_lost_clear),
     .fallback_event            (fallback_event),
     .llr_drop_event            (llr_drop_event),
     .delay_drop_event          (delay_drop_event),
     .late_event                (late_event),
     .symbol_detected           (symbol_detected),
+    .lock_lost_event           (lock_lost_event),
     .flush_request             (flush_request),
     .sticky                    (sticky),
     .llr_drops                 (llr_drops),
     .delay_drops               (delay_drops),
-    .symbols                   (symbols)
+    .symbols                   (symbols),
+    .lock_lost                 (lock_lost)
   );
 
   // --------------------------------------------------------------------------
@@ -377,7 +385,8 @@
   always_comb begin
     case (s_axil_araddr[7:2])
       CONTROL:            read_value = {28'd0, control_auto_code_aided, 1'b0, control_code_aided, control_enable};
-      STATUS:             read_value = {20'd0, sticky, 4'd0, flush_busy, code_aided_mode, timing_lock, carrier_lock};
+      STATUS:             read_value = {19'd0, lock_lost, sticky, 4'd0, flush_busy, code_aided_mode, timing_lock,
+                                        carrier_lock};
       CARRIER_TENTATIVE:  read_value = carrier_tentative_gains;
       CARRIER_CODE_AIDED: read_value = carrier_code_aided_gains;
       TIMING_TENTATIVE:   read_value = timing_tentative_gains;
diff -ruN a/rtl/status_registers.sv b/rtl/status_registers.sv
--- a/rtl/status_registers.sv
+++ b/rtl/status_registers.sv
@@ -13,6 +13,7 @@
   input  logic        request_llr_drops_clear,
   input  logic        request_delay_drops_clear,
   input  logic        request_symbols_clear,
+  input  logic        request_lock_lost_clear,
 
   // Events from the core
   input  logic        fallback_event,
@@ -20,12 +21,14 @@
   input  logic        delay_drop_event,
   input  logic        late_event,
   input  logic        symbol_detected,
+  input  logic        lock_lost_event,
 
   output logic        flush_request,
   output logic [3:0]  sticky,
   output logic [15:0] llr_drops,
   output logic [15:0] delay_drops,
-  output logic [31:0] symbols
+  output logic [31:0] symbols,
+  output logic        lock_lost
 );
 
   // --------------------------------------------------------------------------
@@ -68,6 +71,25 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Lock loss
+  // --------------------------------------------------------------------------
+
+  logic lock_lost_seen;
+  logic lock_lost_pulse;
+
+  assign lock_lost_pulse = request_lock_lost_clear & ~lock_lost_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_lost_seen <= 1'b0;
+      lock_lost      <= 1'b0;
+    end else begin
+      lock_lost_seen <= request_lock_lost_clear;
+      lock_lost      <= lock_lost_event | (lock_lost & ~lock_lost_pulse);
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Counters
   // --------------------------------------------------------------------------
diff -ruN a/rtl/swordfish_demod.sv b/rtl/swordfish_demod.sv
--- a/rtl/swordfish_demod.sv
+++ b/rtl/swordfish_demod.sv
@@ -114,6 +114,7 @@
   logic        llr_drop_event;
   logic        delay_drop_event;
   logic        symbol_detected;
+  logic        lock_lost_event;
   logic [31:0] carrier_frequency;
   logic [31:0] timing_frequency;
   logic [10:0] owed_count;
@@ -163,6 +164,7 @@
     .llr_drop_event           (llr_drop_event),
     .delay_drop_event         (delay_drop_event),
     .symbol_detected          (symbol_detected),
+    .lock_lost_event          (lock_lost_event),
     .carrier_frequency        (carrier_frequency),
     .timing_frequency         (timing_frequency),
     .owed_count               (owed_count)
@@ -274,12 +276,14 @@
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
 
   // --------------------------------------------------------------------------
