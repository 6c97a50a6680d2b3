--- a/rtl/kw_regs.sv
+++ b/rtl/kw_regs.sv
@@ -78,7 +78,7 @@
   localparam logic [2:0] LANE_WEIL        = 3'd5;
   localparam logic [2:0] LANE_PRN         = 3'd6;
 
-  localparam logic [31:0] ID_VALUE = {16'h4B41, 8'h03, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4B41, 8'h04, 8'(LANES)};
 
   // ===========================================================================
   // Decode, in the cycle of req_valid
--- a/tb/kw_bench.svh
+++ b/tb/kw_bench.svh
@@ -48,7 +48,7 @@
 localparam logic [31:0] IRQ_CAPTURE_OVERRUN = 32'h4;
 localparam logic [31:0] IRQ_ALL             = 32'h7;
 
-localparam logic [31:0] ID_VALUE = 32'h4B41_0300 | 32'(LANES);
+localparam logic [31:0] ID_VALUE = 32'h4B41_0400 | 32'(LANES);
 
 localparam int OUTCOME_OK          = 1;
 localparam int OUTCOME_LENGTH      = 2;
--- a/tests/units/control/tb_regs.sv
+++ b/tests/units/control/tb_regs.sv
@@ -274,7 +274,7 @@
     legendre_access = 1'b0;
     if (byte_address <= 'h02C) begin
       case (byte_address)
-        'h000:   value = {16'h4B41, 8'h03, 8'(LANES)};
+        'h000:   value = {16'h4B41, 8'h04, 8'(LANES)};
         'h004:   value = '0;
         'h00C:   check_value = 1'b0;
         'h010:   value = {29'b0, model_irq_enable};
