--- a/rtl/kw_lane.sv
+++ b/rtl/kw_lane.sv
@@ -191,11 +191,13 @@
   end
 
   // -------------------------------------------------------------------------
-  // Chip window, {marked, value} of chips k, k+1 and k+2
+  // Chip window, {marked, value} of chips k, k+1 and k+2, and the marked
+  // flag of chip k-1
   // -------------------------------------------------------------------------
   logic [1:0] chip_k0;
   logic [1:0] chip_k1;
   logic [1:0] chip_k2;
+  logic       chip_km1;
 
   always_ff @(posedge gclk) begin
     if (fill_count == FILL_LOAD) begin
@@ -204,6 +206,7 @@
       chip_index <= chip_index + 5'd1;
     end
     if (shift) begin
+      chip_km1 <= chip_k0[1];
       chip_k0 <= chip_k1;
       chip_k1 <= chip_k2;
       chip_k2 <= current_word[2*chip_index +: 2];
@@ -332,14 +335,22 @@
     end
   end
 
-  // Sum selection by the marked flags
+  // Sum selection by the marked flags. A sample adds to the unmarked sums
+  // only if the chips on both sides of its own chip are unmarked too,
+  // because the front end's filter spreads marker energy into them.
+  logic near_even;
+  logic near_odd;
+
+  assign near_even = chip_km1 | chip_k1[1];
+  assign near_odd  = odd_advance ? (chip_k0[1] | chip_k2[1]) : near_even;
+
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
       add_marked   <= 2'b00;
       add_unmarked <= 2'b00;
     end else begin
       add_marked   <= {valid_1 & chip_odd[1], valid_1 & chip_k0[1]};
-      add_unmarked <= {valid_1 & !chip_odd[1], valid_1 & !chip_k0[1]};
+      add_unmarked <= {valid_1 & !chip_odd[1] & !near_odd, valid_1 & !chip_k0[1] & !near_even};
     end
   end
 
--- a/rtl/kw_regs.sv
+++ b/rtl/kw_regs.sv
@@ -77,7 +77,7 @@
   localparam logic [2:0] LANE_WEIL        = 3'd5;
   localparam logic [2:0] LANE_PRN         = 3'd6;
 
-  localparam logic [31:0] ID_VALUE = {16'h4B41, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4B41, 8'h02, 8'(LANES)};
 
   // ===========================================================================
   // Decode, in the cycle of req_valid
@@ -194,13 +194,18 @@
   // ===========================================================================
   // Interrupt
   // ===========================================================================
-  logic [1:0] irq_status;
-  logic [1:0] irq_enable;
-  logic [1:0] irq_set;
-  logic [1:0] irq_clear;
+  logic [2:0] irq_status;
+  logic [2:0] irq_enable;
+  logic [2:0] irq_set;
+  logic [2:0] irq_clear;
+  logic       capture_overrun;
+
+  // A capture request that finds a snapshot held is refused, status[1] being
+  // the HELD flag that the sequencer judges the request by in this cycle
+  assign capture_overrun = ctrl_capture && status[1];
 
-  assign irq_set   = {evt_msg_done, evt_capture_done};
-  assign irq_clear = (register_write && (active_word[3:0] == REG_IRQ_STATUS)) ? active_wdata[1:0] : 2'b00;
+  assign irq_set   = {capture_overrun, evt_msg_done, evt_capture_done};
+  assign irq_clear = (register_write && (active_word[3:0] == REG_IRQ_STATUS)) ? active_wdata[2:0] : 3'b000;
 
   // Set wins over a clear in the same cycle
   always_ff @(posedge clk or negedge rst_n) begin
@@ -215,7 +220,7 @@
     if (!rst_n) begin
       irq_enable <= '0;
     end else if (register_write && (active_word[3:0] == REG_IRQ_ENABLE)) begin
-      irq_enable <= active_wdata[1:0];
+      irq_enable <= active_wdata[2:0];
     end
   end
 
@@ -342,8 +347,8 @@
     case (active_word[3:0])
       REG_ID:             register_data = ID_VALUE;
       REG_STATUS:         register_data = status;
-      REG_IRQ_STATUS:     register_data = {30'b0, irq_status};
-      REG_IRQ_ENABLE:     register_data = {30'b0, irq_enable};
+      REG_IRQ_STATUS:     register_data = {29'b0, irq_status};
+      REG_IRQ_ENABLE:     register_data = {29'b0, irq_enable};
       REG_SAMPLE_COUNT:   register_data = sample_count;
       REG_CAPTURE_FIRST:  register_data = capture_first;
       REG_PASS_CYCLES:    register_data = pass_cycles;
