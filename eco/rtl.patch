--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -31,6 +31,7 @@
   // Configuration to the core
   output logic        control_enable,
   output logic        control_code_aided,
+  output logic        control_auto_code_aided,
   output logic        flush_request,
   output logic [31:0] carrier_tentative_gains,
   output logic [31:0] carrier_code_aided_gains,
@@ -81,7 +82,7 @@
   localparam logic [5:0] OWED               = 6'h11;
   localparam logic [5:0] IDENT              = 6'h12;
 
-  localparam logic [31:0] IDENT_VALUE                = 32'h5346_0001;
+  localparam logic [31:0] IDENT_VALUE                = 32'h5346_0002;
   localparam logic [31:0] CARRIER_TENTATIVE_DEFAULT  = 32'h0008_4000;
   localparam logic [31:0] CARRIER_CODE_AIDED_DEFAULT = 32'h0010_2000;
   localparam logic [31:0] TIMING_TENTATIVE_DEFAULT   = 32'h0002_8000;
@@ -174,11 +175,13 @@
 
   always_ff @(posedge clk_axil or negedge axil_reset_n) begin
     if (!axil_reset_n) begin
-      control_enable     <= 1'b0;
-      control_code_aided <= 1'b0;
+      control_enable          <= 1'b0;
+      control_code_aided      <= 1'b0;
+      control_auto_code_aided <= 1'b0;
     end else if (write_control) begin
-      control_enable     <= w_data[0];
-      control_code_aided <= w_data[1];
+      control_enable          <= w_data[0];
+      control_code_aided      <= w_data[1];
+      control_auto_code_aided <= w_data[3];
     end
   end
 
@@ -373,7 +376,7 @@
 
   always_comb begin
     case (s_axil_araddr[7:2])
-      CONTROL:            read_value = {30'd0, control_code_aided, control_enable};
+      CONTROL:            read_value = {28'd0, control_auto_code_aided, 1'b0, control_code_aided, control_enable};
       STATUS:             read_value = {20'd0, sticky, 4'd0, flush_busy, code_aided_mode, timing_lock, carrier_lock};
       CARRIER_TENTATIVE:  read_value = carrier_tentative_gains;
       CARRIER_CODE_AIDED: read_value = carrier_code_aided_gains;
--- a/rtl/swordfish_demod.sv
+++ b/rtl/swordfish_demod.sv
@@ -92,6 +92,7 @@
   // --------------------------------------------------------------------------
 
   logic        control_code_aided;
+  logic        control_auto_code_aided;
   logic        flush_request;
   logic [31:0] carrier_tentative_gains;
   logic [31:0] carrier_code_aided_gains;
@@ -142,6 +143,7 @@
     .s_axil_rready            (s_axil_rready),
     .control_enable           (control_enable),
     .control_code_aided       (control_code_aided),
+    .control_auto_code_aided  (control_auto_code_aided),
     .flush_request            (flush_request),
     .carrier_tentative_gains  (carrier_tentative_gains),
     .carrier_code_aided_gains (carrier_code_aided_gains),
@@ -167,6 +169,23 @@
   );
 
   // --------------------------------------------------------------------------
+  // Code-aided request
+  // --------------------------------------------------------------------------
+
+  // The request is registered in the core domain beside the pairing, so the
+  // pairing's mode input still comes from one flip-flop. It follows CONTROL
+  // and the lock bits one core cycle late.
+  logic code_aided_request;
+
+  always_ff @(posedge clk_core or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      code_aided_request <= 1'b0;
+    end else begin
+      code_aided_request <= control_code_aided | (control_auto_code_aided & carrier_lock & timing_lock);
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Front end: sample buffer, timing NCO, interpolator, filters
   // --------------------------------------------------------------------------
 
@@ -343,7 +362,7 @@
     .llr_next_index      (llr_next_index),
     .llr_dropped         (llr_dropped),
     .llr_dropped_index   (llr_dropped_index),
-    .code_aided_enable   (control_code_aided),
+    .code_aided_enable   (code_aided_request),
     .zero_run_limit      (limits_config[9:0]),
     .pair_valid          (pair_valid),
     .pair_soft           (pair_soft),
