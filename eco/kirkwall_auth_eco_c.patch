--- a/rtl/kirkwall_auth.sv
+++ b/rtl/kirkwall_auth.sv
@@ -142,6 +142,7 @@
   logic [13:0] exp_insert;
   logic [7:0]  exp_prn;
   logic        exp_flip;
+  logic        exp_late_flip;
 
   // Key and digest window
   logic        key_we;
@@ -193,6 +194,7 @@
     .exp_insert       (exp_insert),
     .exp_prn          (exp_prn),
     .exp_flip         (exp_flip),
+    .exp_late_flip    (exp_late_flip),
     .key_we           (key_we),
     .key_addr         (key_addr),
     .key_wdata        (key_wdata),
@@ -421,6 +423,7 @@
     .exp_insert (exp_insert),
     .exp_prn    (exp_prn),
     .exp_flip   (exp_flip),
+    .exp_late_flip (exp_late_flip),
     .mk_req     (mk_req),
     .mk_period  (mk_period),
     .mk_prn     (mk_prn),
--- a/rtl/kw_code_expander.sv
+++ b/rtl/kw_code_expander.sv
@@ -20,6 +20,7 @@
   input  logic [13:0]        exp_insert,
   input  logic [7:0]         exp_prn,
   input  logic               exp_flip,
+  input  logic               exp_late_flip,
 
   output logic               mk_req,
   output logic [31:0]        mk_period,
@@ -87,6 +88,7 @@
   logic [1:0]       period_step;
   logic [13:0]      insert_first;
   logic             flip;
+  logic             late_flip;
   logic [14:0]      expansion_offset;
   logic             in_expansion;
   logic             phase_zero;
@@ -239,6 +241,7 @@
     if (phase == LOAD) begin
       insert_first <= exp_insert - 14'd1;
       flip         <= exp_flip;
+      late_flip    <= exp_late_flip;
       mk_prn       <= exp_prn;
     end
   end
@@ -259,7 +262,10 @@
 
   assign marked     = block_flags[chip[4:0]];
   assign code_bit   = in_expansion ? EXPANSION[expansion_offset[2:0]] : ^legendre_bit;
-  assign chip_value = (marked ? block_values[chip[4:0]] : code_bit) ^ (flip & period_step[1]);
+  // Periods m + 1 and m + 2 are steps 2 and 3. The late flip turns the
+  // overlay sign of period m + 2 against that of period m + 1.
+  assign chip_value = (marked ? block_values[chip[4:0]] : code_bit)
+                    ^ (period_step[1] & (flip ^ (late_flip & period_step[0])));
   assign chip_pair  = zero_chip ? 2'b00 : {marked, chip_value};
 
   always_ff @(posedge gclk) begin
--- a/rtl/kw_regs.sv
+++ b/rtl/kw_regs.sv
@@ -44,6 +44,7 @@
   output logic [13:0] exp_insert,
   output logic [7:0]  exp_prn,
   output logic        exp_flip,
+  output logic        exp_late_flip,
 
   output logic        key_we,
   output logic [4:0]  key_addr,
@@ -77,7 +78,7 @@
   localparam logic [2:0] LANE_WEIL        = 3'd5;
   localparam logic [2:0] LANE_PRN         = 3'd6;
 
-  localparam logic [31:0] ID_VALUE = {16'h4B41, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4B41, 8'h03, 8'(LANES)};
 
   // ===========================================================================
   // Decode, in the cycle of req_valid
@@ -241,6 +242,7 @@
   logic [13:0] lane_insert [LANES];
   logic [7:0]  lane_prn    [LANES];
   logic        lane_flip   [LANES];
+  logic        lane_late   [LANES];
 
   // Every stored word has a clock gate of its own that opens only for an
   // accepted write to that word, so the flops load without an enable. The
@@ -255,6 +257,7 @@
     logic [13:0] insert;
     logic [7:0]  prn;
     logic        flip;
+    logic        late_flip;
 
     assign selected = setting_write && (active_word[6:3] == 4'(lane));
 
@@ -300,11 +303,13 @@
 
     always_ff @(posedge store_clk[3] or negedge rst_n) begin
       if (!rst_n) begin
-        prn  <= '0;
-        flip <= 1'b0;
+        prn       <= '0;
+        flip      <= 1'b0;
+        late_flip <= 1'b0;
       end else begin
-        prn  <= active_wdata[7:0];
-        flip <= active_wdata[8];
+        prn       <= active_wdata[7:0];
+        flip      <= active_wdata[8];
+        late_flip <= active_wdata[9];
       end
     end
 
@@ -314,24 +319,27 @@
     assign lane_insert[lane] = insert;
     assign lane_prn[lane]    = prn;
     assign lane_flip[lane]   = flip;
+    assign lane_late[lane]   = late_flip;
   end
 
   // Settings of lane exp_lane, registered in the expander
   always_comb begin
-    exp_phi    = '0;
-    exp_period = '0;
-    exp_weil   = '0;
-    exp_insert = '0;
-    exp_prn    = '0;
-    exp_flip   = 1'b0;
+    exp_phi       = '0;
+    exp_period    = '0;
+    exp_weil      = '0;
+    exp_insert    = '0;
+    exp_prn       = '0;
+    exp_flip      = 1'b0;
+    exp_late_flip = 1'b0;
     for (int lane = 0; lane < LANES; lane++) begin
       if (exp_lane == 4'(lane)) begin
-        exp_phi    = lane_phi[lane];
-        exp_period = lane_period[lane];
-        exp_weil   = lane_weil[lane];
-        exp_insert = lane_insert[lane];
-        exp_prn    = lane_prn[lane];
-        exp_flip   = lane_flip[lane];
+        exp_phi       = lane_phi[lane];
+        exp_period    = lane_period[lane];
+        exp_weil      = lane_weil[lane];
+        exp_insert    = lane_insert[lane];
+        exp_prn       = lane_prn[lane];
+        exp_flip      = lane_flip[lane];
+        exp_late_flip = lane_late[lane];
       end
     end
   end
@@ -368,7 +376,7 @@
           LANE_CODE_PHASE:  setting_data = {18'b0, lane_phi[lane]};
           LANE_CODE_PERIOD: setting_data = lane_period[lane];
           LANE_WEIL:        setting_data = {2'b0, lane_insert[lane], 2'b0, lane_weil[lane]};
-          LANE_PRN:         setting_data = {23'b0, lane_flip[lane], lane_prn[lane]};
+          LANE_PRN:         setting_data = {22'b0, lane_late[lane], lane_flip[lane], lane_prn[lane]};
           default:          setting_data = '0;
         endcase
       end
--- a/tb/kirkwall_auth_tb.sv
+++ b/tb/kirkwall_auth_tb.sv
@@ -28,7 +28,7 @@
     apb_refused_write(lane_address(0, OFFSET_CODE_PHASE), 32'd1000);
     apb_refused_write(lane_address(1, OFFSET_CODE_FREQ), 32'h4000_8000);
     apb_refused_write(lane_address(2, OFFSET_CARR_FREQ), 32'h1234_5678);
-    apb_refused_write(lane_address(5, OFFSET_PRN), 32'h0000_0003);
+    apb_refused_write(lane_address(5, OFFSET_PRN), 32'h0000_0303);
     apb_refused_write(LEGENDRE_BASE + 14'h014, 32'hFFFF_0000);
     apb_refused_write(LEGENDRE_BASE + 14'h4FC, 32'h0000_FFFF);
     apb_refused_read(LEGENDRE_BASE + 14'h014);
@@ -721,7 +721,7 @@
       apb_expect(lane_address(lane, OFFSET_CODE_PHASE), 32'h0000_3FFF);
       apb_expect(lane_address(lane, OFFSET_CODE_PERIOD), 32'hA5A5_0000 | 32'(lane));
       apb_expect(lane_address(lane, OFFSET_WEIL), 32'h3FFF_3FFF);
-      apb_expect(lane_address(lane, OFFSET_PRN), 32'h0000_01FF);
+      apb_expect(lane_address(lane, OFFSET_PRN), 32'h0000_03FF);
     end
     for (int lane = 0; lane < LANES; lane++) begin
       write_lane(lane, LANES - 1 - lane);
@@ -1097,6 +1097,58 @@
     pass_on_case("doppler_top", load_message("workload"));
   endtask
 
+  // -------------------------------------------------------------------------
+  // overlay
+  // -------------------------------------------------------------------------
+
+  // PRN word with bit 9 set in every other lane
+  function automatic logic [31:0] prn_pattern(input int lane, input int round);
+    return ((lane + round) % 2 == 0 ? 32'hFFFF_FEA5 : 32'h0000_015A) ^ 32'(lane);
+  endfunction
+
+  // Overlay sign changes over periods m to m + 2, under the workload's seed
+  // and epoch. The overlay_zero case leaves every PRN[9] at 0 and must give
+  // the sums of the ECO revision, the overlay case sets it. ID is read last,
+  // so that a core of an earlier revision still shows its sums.
+  task automatic run_overlay();
+    KeyMessage message;
+
+    message = load_message("workload");
+    prepare("workload", 1'b0);
+    pass_on_case("overlay_zero", message, CASES_ECO_C);
+
+    // PRN writes that flip bit 9 during processing are refused, and the
+    // read-back in pass_on_case shows every bit 9 as the case wrote it
+    fork
+      begin
+        wait (processing_expected);
+        note("refused PRN writes during the overlay message");
+        for (int lane = 0; lane < LANES; lane++) begin
+          apb_refused_write(lane_address(lane, OFFSET_PRN), lane_word(lane, OFFSET_PRN) ^ 32'h0000_0200);
+        end
+      end
+    join_none
+    pass_on_case("overlay", message, CASES_ECO_C);
+
+    // Bit 9 against its neighbours, in every lane
+    for (int round = 0; round < 2; round++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        apb_write(lane_address(lane, OFFSET_PRN), prn_pattern(lane, round));
+      end
+      for (int lane = 0; lane < LANES; lane++) begin
+        apb_expect(lane_address(lane, OFFSET_PRN), prn_pattern(lane, round) & 32'h0000_03FF);
+      end
+    end
+
+    // Core reset clears bit 9
+    core_reset();
+    after_reset();
+    for (int lane = 0; lane < LANES; lane++) begin
+      apb_expect(lane_address(lane, OFFSET_PRN), 32'h0);
+    end
+    apb_expect(REG_ID, ID_VALUE);
+  endtask
+
   // The bridge sees the end of a core reset three to four pclk periods
   // after the core's own release, 60 to 100 ns after rst_n rises. An access
   // that it samples less than 60 ns after the rise is refused, one sampled
@@ -1173,6 +1225,7 @@
       "errors":         return 20.0;
       "capture":        return 15.0;
       "high_x":         return 20.0;
+      "overlay":        return 20.0;
       default:          return 10.0;
     endcase
   endfunction
@@ -1191,6 +1244,7 @@
       "resets":         run_resets();
       "reset_access":   run_reset_access();
       "high_x":         run_high_x();
+      "overlay":        run_overlay();
       default:          fail({"unknown run ", run_name});
     endcase
     bench_end();
--- a/tb/kw_bench.svh
+++ b/tb/kw_bench.svh
@@ -48,7 +48,7 @@
 localparam logic [31:0] IRQ_CAPTURE_OVERRUN = 32'h4;
 localparam logic [31:0] IRQ_ALL             = 32'h7;
 
-localparam logic [31:0] ID_VALUE = 32'h4B41_0200 | 32'(LANES);
+localparam logic [31:0] ID_VALUE = 32'h4B41_0300 | 32'(LANES);
 
 localparam int OUTCOME_OK          = 1;
 localparam int OUTCOME_LENGTH      = 2;
@@ -64,7 +64,8 @@
 localparam int LATENCY_BOUND  = 1000000;
 localparam int FIXED_LATENCY  = 44;
 
-localparam string CASES = "tests/cases_eco/";
+localparam string CASES       = "tests/cases_eco/";
+localparam string CASES_ECO_C = "tests/cases_eco_c/";
 
 localparam real PCLK_PERIOD    = 20.0;
 localparam real FRONT_END_NS   = 1000.0 / 20.46;
@@ -221,10 +222,10 @@
   return message;
 endfunction
 
-task automatic load_case(string name);
-  $readmemh({CASES, name, "_samples.hex"}, snapshot);
-  $readmemh({CASES, name, "_lanes.hex"}, lane_words);
-  $readmemh({CASES, name, "_sums.hex"}, lane_sums);
+task automatic load_case(string name, string folder = CASES);
+  $readmemh({folder, name, "_samples.hex"}, snapshot);
+  $readmemh({folder, name, "_lanes.hex"}, lane_words);
+  $readmemh({folder, name, "_sums.hex"}, lane_sums);
 endtask
 
 function automatic logic [3:0] snapshot_sample(int k);
@@ -694,7 +695,7 @@
 // time zero gives no falling edge, and registers behind stopped clock gates
 // would keep their start values. Both resets are therefore asserted only
 // after each synchronizer has released once.
-task automatic bench_start();
+task automatic bench_start(input bit check_id = 1'b1);
   realtime release_time;
   release_time = $realtime + 200.0;
   repeat (3) @(posedge clk);
@@ -709,7 +710,9 @@
   monitor_armed = 1'b1;
   check(msg_ready === 1'b1, "msg_ready is high after reset");
   check(res_valid === 1'b0 && irq === 1'b0, "res_valid and irq are low after reset");
-  apb_expect(REG_ID, ID_VALUE);
+  if (check_id) begin
+    apb_expect(REG_ID, ID_VALUE);
+  end
   apb_expect(REG_STATUS, 32'h0);
 endtask
 
@@ -859,9 +862,9 @@
   end
 endtask
 
-task automatic prepare(input string case_name);
+task automatic prepare(input string case_name, input bit check_id = 1'b1);
   load_case(case_name);
-  bench_start();
+  bench_start(check_id);
   load_legendre();
   load_key();
   for (int lane = 0; lane < LANES; lane++) begin
@@ -878,10 +881,10 @@
 
 // A new capture of another case and a valid message over it, with every
 // lane set from that case
-task automatic pass_on_case(input string case_name, input KeyMessage message);
+task automatic pass_on_case(input string case_name, input KeyMessage message, input string folder = CASES);
   longint latency;
 
-  load_case(case_name);
+  load_case(case_name, folder);
   capture_checked(1'b0);
   for (int lane = 0; lane < LANES; lane++) begin
     write_lane(lane, lane);
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -12,7 +12,7 @@
 
 BUILD=${BUILD:-build/bench}
 PERIOD_NS=${PERIOD_NS:-9.775}
-RUNS="workload errors fail_then_pass capture registers resets high_x reset_access"
+RUNS="workload errors fail_then_pass capture registers resets high_x reset_access overlay"
 SELECTED=${*:-$RUNS lanes8 lanes9}
 
 SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
--- a/tests/lanes/kirkwall_lanes_tb.sv
+++ b/tests/lanes/kirkwall_lanes_tb.sv
@@ -19,7 +19,8 @@
     logic [31:0] pass_cycles;
 
     // Nine lanes take every lane of the edges case, and then of the
-    // doppler_top case, which share the workload's seed and epoch
+    // doppler_top and overlay cases, which share the workload's seed and
+    // epoch
     note($sformatf("reduced workload with %0d lanes", LANES));
     message = load_message("workload");
     prepare(LANES == 9 ? "edges" : "workload");
@@ -44,6 +45,7 @@
     end
     if (LANES == 9) begin
       pass_on_case("doppler_top", message);
+      pass_on_case("overlay", message, CASES_ECO_C);
     end
     bench_end();
   end
--- a/tests/units/control/tb_bridge_regs.sv
+++ b/tests/units/control/tb_bridge_regs.sv
@@ -122,6 +122,7 @@
     .exp_insert       (),
     .exp_prn          (),
     .exp_flip         (),
+    .exp_late_flip    (),
     .key_we           (),
     .key_addr         (),
     .key_wdata        (),
@@ -295,6 +296,7 @@
   // and is never taken after a core reset that came during its transfer
   int          core_current = -1;
   logic [31:0] model_period [LANES];
+  logic [9:0]  model_prn    [LANES];
 
   function automatic logic is_request_of(input int id);
     return transfers[id].write === req_write && transfers[id].addr === req_addr
@@ -305,6 +307,7 @@
     if (!core_rst_n) begin
       foreach (model_period[lane]) begin
         model_period[lane] <= '0;
+        model_prn[lane]    <= '0;
       end
     end else begin
       if (req_valid) begin
@@ -337,6 +340,9 @@
         if (req_write && req_addr >= 14'h200 && req_addr < 14'h300 && req_addr[4:2] == 3'd4) begin
           model_period[req_addr[7:5]] <= req_wdata;
         end
+        if (req_write && req_addr >= 14'h200 && req_addr < 14'h300 && req_addr[4:2] == 3'd6) begin
+          model_prn[req_addr[7:5]] <= req_wdata[9:0];
+        end
       end
       if (rsp_valid && core_current >= 0) begin
         transfers[core_current].core_error = rsp_error;
@@ -348,6 +354,13 @@
             fail($sformatf("CODE_PERIOD read %h, expected %h", rsp_rdata, model_period[transfers[core_current].addr[7:5]]));
           end
         end
+        if (!transfers[core_current].write && transfers[core_current].addr >= 14'h200
+            && transfers[core_current].addr < 14'h300 && transfers[core_current].addr[4:2] == 3'd6) begin
+          checks++;
+          if (rsp_rdata !== 32'(model_prn[transfers[core_current].addr[7:5]])) begin
+            fail($sformatf("PRN read %h, expected %h", rsp_rdata, model_prn[transfers[core_current].addr[7:5]]));
+          end
+        end
       end
     end
   end
--- a/tests/units/control/tb_regs.sv
+++ b/tests/units/control/tb_regs.sv
@@ -36,6 +36,7 @@
   logic [13:0] exp_insert;
   logic [7:0]  exp_prn;
   logic        exp_flip;
+  logic        exp_late_flip;
   logic        key_we;
   logic [4:0]  key_addr;
   logic [31:0] key_wdata;
@@ -83,6 +84,7 @@
     .exp_insert       (exp_insert),
     .exp_prn          (exp_prn),
     .exp_flip         (exp_flip),
+    .exp_late_flip    (exp_late_flip),
     .key_we           (key_we),
     .key_addr         (key_addr),
     .key_wdata        (key_wdata),
@@ -105,6 +107,7 @@
   logic [13:0] model_insert [LANES];
   logic [7:0]  model_prn    [LANES];
   logic        model_flip   [LANES];
+  logic        model_late   [LANES];
   logic [2:0]  model_irq_status = '0;
   logic [2:0]  model_irq_enable = '0;
   logic [31:0] legendre [512];
@@ -143,6 +146,7 @@
       model_insert[lane] = '0;
       model_prn[lane]    = '0;
       model_flip[lane]   = 1'b0;
+      model_late[lane]   = 1'b0;
     end
     model_irq_status = '0;
     model_irq_enable = '0;
@@ -185,11 +189,14 @@
 
   // Interrupt events at random, also during IRQ_STATUS writes
   logic irq_before = 1'b0;
+  logic lane_sweep = 1'b0;
 
   always @(negedge clk) begin
     evt_capture_done = ($urandom % 23 == 0);
     evt_msg_done     = ($urandom % 29 == 0);
-    exp_lane         = $urandom % (LANES + 2);
+    if (!lane_sweep) begin
+      exp_lane = $urandom % (LANES + 2);
+    end
     foreach (counters[k]) begin
       counters[k] = $urandom;
     end
@@ -219,7 +226,8 @@
       if (exp_lane < LANES) begin
         checks++;
         if (exp_phi !== model_phi[exp_lane] || exp_period !== model_period[exp_lane] || exp_weil !== model_weil[exp_lane]
-            || exp_insert !== model_insert[exp_lane] || exp_prn !== model_prn[exp_lane] || exp_flip !== model_flip[exp_lane]) begin
+            || exp_insert !== model_insert[exp_lane] || exp_prn !== model_prn[exp_lane] || exp_flip !== model_flip[exp_lane]
+            || exp_late_flip !== model_late[exp_lane]) begin
           fail($sformatf("expander settings of lane %0d differ", exp_lane));
         end
       end
@@ -266,7 +274,7 @@
     legendre_access = 1'b0;
     if (byte_address <= 'h02C) begin
       case (byte_address)
-        'h000:   value = {16'h4B41, 8'h02, 8'(LANES)};
+        'h000:   value = {16'h4B41, 8'h03, 8'(LANES)};
         'h004:   value = '0;
         'h00C:   check_value = 1'b0;
         'h010:   value = {29'b0, model_irq_enable};
@@ -279,7 +287,7 @@
         3:       value = {18'b0, model_phi[lane]};
         4:       value = model_period[lane];
         5:       value = {2'b0, model_insert[lane], 2'b0, model_weil[lane]};
-        6:       value = {23'b0, model_flip[lane], model_prn[lane]};
+        6:       value = {22'b0, model_late[lane], model_flip[lane], model_prn[lane]};
         default: value = '0;
       endcase
     end else if (byte_address >= 'h400 && byte_address <= 'h45C) begin
@@ -314,6 +322,7 @@
         6: begin
           model_prn[lane]  <= data[7:0];
           model_flip[lane] <= data[8];
+          model_late[lane] <= data[9];
         end
         default: begin
         end
@@ -440,6 +449,36 @@
     return address;
   endfunction
 
+  // PRN of every lane with bit 9 set in the lanes of one parity, checked at
+  // the expander port lane by lane and through a refused write
+  task automatic prn_sweep(input int parity);
+    logic [31:0] word;
+
+    for (int lane = 0; lane < LANES; lane++) begin
+      word = ($urandom & 32'hFFFF_FC00) | 32'(lane);
+      word[9] = lane % 2 == parity;
+      word[8] = lane % 3 == 0;
+      access(1'b1, 14'(14'h218 + 14'h20 * lane), word);
+    end
+    processing = 1'b1;
+    for (int lane = 0; lane < LANES; lane++) begin
+      access(1'b1, 14'(14'h218 + 14'h20 * lane), {22'b0, !model_late[lane], model_flip[lane], model_prn[lane]});
+    end
+    processing = 1'b0;
+
+    lane_sweep = 1'b1;
+    for (int lane = 0; lane < LANES; lane++) begin
+      access(1'b0, 14'(14'h218 + 14'h20 * lane), '0);
+      exp_lane = 4'(lane);
+      @(negedge clk);
+      checks++;
+      if (exp_late_flip !== (lane % 2 == parity) || exp_flip !== (lane % 3 == 0)) begin
+        fail($sformatf("lane %0d: exp_late_flip %b exp_flip %b at the expander", lane, exp_late_flip, exp_flip));
+      end
+    end
+    lane_sweep = 1'b0;
+  endtask
+
   initial begin
     model_reset();
     foreach (legendre[k]) begin
@@ -463,6 +502,9 @@
       access(1'b0, 14'(address), '0);
     end
 
+    prn_sweep(0);
+    prn_sweep(1);
+
     // Random traffic, with processing switching between accesses
     for (int k = 0; k < 20000; k++) begin
       processing = ($urandom % 4 == 0);
@@ -482,6 +524,18 @@
       end
     end
 
+    // Bit 9 at the expander after the reset
+    lane_sweep = 1'b1;
+    for (int lane = 0; lane < LANES; lane++) begin
+      exp_lane = 4'(lane);
+      @(negedge clk);
+      checks++;
+      if (exp_late_flip !== 1'b0) begin
+        fail($sformatf("lane %0d: exp_late_flip %b after the reset", lane, exp_late_flip));
+      end
+    end
+    lane_sweep = 1'b0;
+
     repeat (4) @(negedge clk);
     if (errors == 0) begin
       $display("PASS tb_regs (LANES %0d): %0d accesses, %0d refused, %0d overruns, %0d checks", LANES, accesses,
--- a/tests/units/expander/Makefile
+++ b/tests/units/expander/Makefile
@@ -6,7 +6,7 @@
 BUILD  ?= $(REPO)/build/units/expander
 SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
-CASE   ?= $(REPO)/tests/cases_eco/expander.hex
+CASE   ?= $(REPO)/tests/cases_eco_c/expander.hex
 MODEL  ?= $(REPO)/model
 PYTHON ?= PYTHONPATH=$(MODEL) python3
 LANES  ?= 8
--- a/tests/units/expander/make_case.py
+++ b/tests/units/expander/make_case.py
@@ -11,36 +11,40 @@
 
 import kirkwall  # noqa: E402
 
-OUTPUT = ROOT / "tests" / "cases_eco" / "expander.hex"
-BANNER = "// generated by tests/units/expander/make_case.py of the ECO revision from model/kirkwall.py\n"
+OUTPUT = ROOT / "tests" / "cases_eco_c" / "expander.hex"
+BANNER = "// generated by tests/units/expander/make_case.py of ECO C from model/kirkwall.py\n"
 
 SEED  = bytes.fromhex("5f1d3a7720c4b98e61f0a2d5c3e4b719")
 EPOCH = 0x0000_01A2_B3C4_D5E6
 
-# Section addresses of the 128-bit case memory
+# Section addresses of the 128-bit case memory. Each round of lane
+# settings is one expansion, with 16 lane entries and 2,880 replica words.
 LANE_BASE    = 0x0000
-SEED_ADDRESS = 0x0010
-LEGENDRE     = 0x0020
+ROUND_LANES  = 0x0010
+SEED_ADDRESS = 0x0040
+LEGENDRE     = 0x0080
 REPLICA      = 0x0200
-MARKERS      = 0x1000
+ROUND_WORDS  = 9 * kirkwall.REPLICA_WORDS
+MARKERS      = 0x2400
 
 # ---------------------------------------------------------------------------
 # Lane settings
 # ---------------------------------------------------------------------------
 # Phases 0, 5, 5,000 and 10,229, flip on and off, and insertion indices at
 # both ends of the code and around the first chip. Lanes 4 and 8 take the
-# period number through zero.
+# period number through zero. The change bit of lanes 0, 4 and 6 must leave
+# their chips as they are, since none lies in period m + 2.
 LANES = [
-    # phase, period, weil, insert, prn, flip
-    (0,     1000,       5111,  1,     1,  1),
-    (5,     77,         5097,  10223, 2,  0),
-    (5000,  123456,     5110,  4997,  3,  1),
-    (10229, 0x0000FFFF, 5045,  10220, 4,  1),
-    (1,     0xFFFFFFFF, 1,     2,     5,  0),
-    (10229, 9,          10222, 10223, 6,  0),
-    (32,    0x12345678, 2,     6,     7,  1),
-    (10208, 3000,       10000, 3000,  8,  1),
-    (0,     0xFFFFFFFF, 4000,  5,     9,  0),
+    # phase, period, weil, insert, prn, flip, change
+    (0,     1000,       5111,  1,     1,  1,    1),
+    (5,     77,         5097,  10223, 2,  0,    0),
+    (5000,  123456,     5110,  4997,  3,  1,    0),
+    (10229, 0x0000FFFF, 5045,  10220, 4,  1,    0),
+    (1,     0xFFFFFFFF, 1,     2,     5,  0,    1),
+    (10229, 9,          10222, 10223, 6,  0,    0),
+    (32,    0x12345678, 2,     6,     7,  1,    1),
+    (10208, 3000,       10000, 3000,  8,  1,    0),
+    (0,     0xFFFFFFFF, 4000,  5,     9,  0,    0),
 ]
 
 # The ECO revision writes guard chip 10,233 too. Lanes 2 and 5 move to a
@@ -50,14 +54,62 @@
 ECO_SETTINGS = {2: (5438, 123456), 5: (10228, 19)}
 LANES = [ECO_SETTINGS.get(index, settings[:2]) + settings[2:] for index, settings in enumerate(LANES)]
 
+# Overlay rounds. Chip 10,233 lies in period m + 2 from phi 10,228 on, and
+# chip 10,232 at phi 10,229. Lanes 0 to 5 of the two rounds hold phi 10,227,
+# 10,228 and 10,229 with every flip and change bit, so that six lanes see
+# them all. Lanes 6 and 7 need the marked flags given for chips 10,232 and
+# 10,233, and take the first period from the one listed that has them.
+# Lane 8 takes the period number through zero in period m + 2 or m + 1.
+OVERLAY_ROUNDS = [
+    [
+        # phase, period, weil, insert, prn, flip, change, marks
+        (10229, 0x00012340, 5111,  412,   10, 0,    1,      None),
+        (10229, 0x00012341, 5097,  181,   11, 1,    0,      None),
+        (10228, 0x00012342, 1234,  1,     12, 1,    1,      None),
+        (10229, 0x00012343, 4000,  10223, 13, 0,    0,      None),
+        (10229, 0x00012344, 2500,  6000,  14, 1,    1,      None),
+        (10228, 0x00012345, 77,    333,   15, 0,    1,      None),
+        (10229, 0x00012346, 5115,  10000, 16, 0,    1,      {10232: 1, 10233: 0}),
+        (10229, 0x00012347, 1,     2,     17, 1,    1,      {10232: 0, 10233: 1}),
+        (10229, 0xFFFFFFFE, 3000,  5000,  18, 0,    1,      None),
+    ],
+    [
+        (10228, 0x00023450, 4321,  77,    20, 0,    0,      None),
+        (10227, 0x00023451, 2,     10222, 21, 1,    1,      None),
+        (10228, 0x00023452, 5000,  4000,  22, 1,    0,      None),
+        (10227, 0x00023453, 2222,  9999,  23, 0,    1,      None),
+        (10227, 0x00023454, 999,   1234,  24, 1,    0,      None),
+        (10227, 0x00023455, 3210,  7000,  25, 0,    0,      None),
+        (10228, 0x00023456, 100,   200,   26, 0,    1,      {10233: 1}),
+        (10228, 0x00023457, 4999,  3000,  27, 1,    1,      {10233: 1}),
+        (10227, 0xFFFFFFFF, 1500,  8000,  28, 1,    1,      None),
+    ],
+]
+
 # ---------------------------------------------------------------------------
 # Case
 # ---------------------------------------------------------------------------
 
 
 def lane_of(settings):
-    phase, period, weil, insert, prn, flip = settings
-    return kirkwall.Lane(0, 1 << 30, 0, phase, period, weil, insert, prn, flip)
+    phase, period, weil, insert, prn, flip, change = settings
+    return kirkwall.Lane(0, 1 << 30, 0, phase, period, weil, insert, prn, flip, change)
+
+
+def replica_marked(markers, lane, j):
+    position = lane.phase - 1 + j
+    period = (lane.period + position // kirkwall.CODE_LENGTH) & 0xFFFFFFFF
+    return markers.chip(period, lane.prn, position % kirkwall.CODE_LENGTH)[0]
+
+
+def overlay_lanes(markers, rows):
+    lanes = []
+    for phase, period, weil, insert, prn, flip, change, marks in rows:
+        lane = lane_of((phase, period, weil, insert, prn, flip, change))
+        while marks and any(replica_marked(markers, lane, j) != flag for j, flag in marks.items()):
+            lane.period = (lane.period + 1) & 0xFFFFFFFF
+        lanes.append(lane)
+    return lanes
 
 
 def marker_blocks(lane):
@@ -75,34 +127,41 @@
     markers = kirkwall.Markers(SEED, EPOCH)
     memory = {}
 
+    rounds = [[lane_of(settings) for settings in LANES]]
+    rounds += [overlay_lanes(markers, rows) for rows in OVERLAY_ROUNDS]
+
     memory[SEED_ADDRESS] = int.from_bytes(SEED, "big")
     memory[SEED_ADDRESS + 1] = EPOCH
+    memory[SEED_ADDRESS + 3] = len(rounds)
     for index, word in enumerate(kirkwall.legendre_words()):
         memory[LEGENDRE + index] = word
 
     entry = MARKERS
-    for index, settings in enumerate(LANES):
-        lane = lane_of(settings)
-        blocks = marker_blocks(lane)
-        memory[LANE_BASE + index] = ((lane.period << 96) | (lane.phase << 80) | (lane.weil << 64)
-                                     | (lane.insert << 48) | (lane.prn << 40) | (lane.flip << 32)
-                                     | len(blocks))
-
-        chips = kirkwall.replica(lane, markers, eco=True)
-        _, _, words = kirkwall.replica_words(index, chips)
-        for word_index, word in enumerate(words):
-            memory[REPLICA + index * kirkwall.REPLICA_WORDS + word_index] = word
-
-        for period, block in blocks:
-            flags, values = markers.block(period, lane.prn, block)
-            memory[entry] = (period << 96) | (lane.prn << 88) | (block << 64) | (flags << 32) | values
-            entry += 1
+    for number, lanes in enumerate(rounds):
+        for index, lane in enumerate(lanes):
+            blocks = marker_blocks(lane)
+            memory[LANE_BASE + number * ROUND_LANES + index] = (
+                (lane.period << 96) | (lane.phase << 80) | (lane.weil << 64) | (lane.insert << 48)
+                | (lane.prn << 40) | (lane.change << 33) | (lane.flip << 32) | len(blocks))
+
+            chips = kirkwall.replica(lane, markers, eco_c=True)
+            _, _, words = kirkwall.replica_words(index, chips)
+            first = REPLICA + number * ROUND_WORDS + index * kirkwall.REPLICA_WORDS
+            for word_index, word in enumerate(words):
+                memory[first + word_index] = word
+
+            for period, block in blocks:
+                flags, values = markers.block(period, lane.prn, block)
+                memory[entry] = (period << 96) | (lane.prn << 88) | (block << 64) | (flags << 32) | values
+                entry += 1
 
     memory[SEED_ADDRESS + 2] = entry - MARKERS
 
-    # A wrong expectation, to show that the testbench fails on one
+    # Wrong expectations, to show that the testbench fails on one: a chip of
+    # round 0, and chip 10,232 of the first overlay lane
     if wrong:
         memory[REPLICA + 3 * kirkwall.REPLICA_WORDS + 200] ^= 1 << 17
+        memory[REPLICA + ROUND_WORDS + 319] ^= 1 << 48
 
     return memory
 
--- a/tests/units/expander/tb_code_expander.sv
+++ b/tests/units/expander/tb_code_expander.sv
@@ -12,15 +12,18 @@
   localparam int WORDS        = 320;
   localparam int CYCLE_LIMIT  = 130000;
   localparam int MARKER_DELAY = 41;
+  localparam int ROUNDS       = 3;
 
   // Case memory sections, as written by make_case.py
   localparam int LANE_BASE    = 'h0000;
-  localparam int SEED_ADDRESS = 'h0010;
-  localparam int LEGENDRE     = 'h0020;
+  localparam int ROUND_LANES  = 'h0010;
+  localparam int SEED_ADDRESS = 'h0040;
+  localparam int LEGENDRE     = 'h0080;
   localparam int REPLICA      = 'h0200;
-  localparam int MARKERS      = 'h1000;
+  localparam int ROUND_WORDS  = 9 * WORDS;
+  localparam int MARKERS      = 'h2400;
 
-  logic [127:0] case_memory [0:'h1FFF];
+  logic [127:0] case_memory [0:'h7FFF];
 
   logic clk = 1'b0;
   logic rst_n = 1'b0;
@@ -57,6 +60,7 @@
   logic [13:0]        exp_insert;
   logic [7:0]         exp_prn;
   logic               exp_flip;
+  logic               exp_late_flip;
   logic               mk_req;
   logic [31:0]        mk_period;
   logic [7:0]         mk_prn;
@@ -87,45 +91,46 @@
   kw_code_expander #(
     .LANES (LANES)
   ) u_dut (
-    .clk        (clk),
-    .rst_n      (rst_n),
-    .scan_en    (1'b0),
-    .start      (start),
-    .abort      (abort),
-    .busy       (busy),
-    .done       (done),
-    .exp_lane   (exp_lane),
-    .exp_phi    (exp_phi),
-    .exp_period (exp_period),
-    .exp_weil   (exp_weil),
-    .exp_insert (exp_insert),
-    .exp_prn    (exp_prn),
-    .exp_flip   (exp_flip),
-    .mk_req     (mk_req),
-    .mk_period  (mk_period),
-    .mk_prn     (mk_prn),
-    .mk_block   (mk_block),
-    .mk_done    (mk_done),
-    .mk_flags   (mk_flags),
-    .mk_values  (mk_values),
-    .leg_req    (leg_req),
-    .leg_write  (leg_write),
-    .leg_addr   (leg_addr),
-    .leg_wdata  (leg_wdata),
-    .leg_ack    (leg_ack),
-    .leg_rdata  (leg_rdata),
-    .l_en       (l_en),
-    .l_we       (l_we),
-    .l_addr     (l_addr),
-    .l_wdata    (l_wdata),
-    .l_rdata    (l_rdata),
-    .r_en       (r_en),
-    .r_we       (r_we),
-    .r_addr     (r_addr),
-    .r_wdata    (r_wdata),
-    .rep_req    (rep_req),
-    .rep_word   (rep_word),
-    .rep_ack    (rep_ack)
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .scan_en       (1'b0),
+    .start         (start),
+    .abort         (abort),
+    .busy          (busy),
+    .done          (done),
+    .exp_lane      (exp_lane),
+    .exp_phi       (exp_phi),
+    .exp_period    (exp_period),
+    .exp_weil      (exp_weil),
+    .exp_insert    (exp_insert),
+    .exp_prn       (exp_prn),
+    .exp_flip      (exp_flip),
+    .exp_late_flip (exp_late_flip),
+    .mk_req        (mk_req),
+    .mk_period     (mk_period),
+    .mk_prn        (mk_prn),
+    .mk_block      (mk_block),
+    .mk_done       (mk_done),
+    .mk_flags      (mk_flags),
+    .mk_values     (mk_values),
+    .leg_req       (leg_req),
+    .leg_write     (leg_write),
+    .leg_addr      (leg_addr),
+    .leg_wdata     (leg_wdata),
+    .leg_ack       (leg_ack),
+    .leg_rdata     (leg_rdata),
+    .l_en          (l_en),
+    .l_we          (l_we),
+    .l_addr        (l_addr),
+    .l_wdata       (l_wdata),
+    .l_rdata       (l_rdata),
+    .r_en          (r_en),
+    .r_we          (r_we),
+    .r_addr        (r_addr),
+    .r_wdata       (r_wdata),
+    .rep_req       (rep_req),
+    .rep_word      (rep_word),
+    .rep_ack       (rep_ack)
   );
 
   kw_sram_512x32 u_sram_l (
@@ -151,15 +156,17 @@
   // -------------------------------------------------------------------------
   // Register file stand-in
   // -------------------------------------------------------------------------
+  int           round = 0;
   logic [127:0] settings;
 
-  assign settings   = case_memory[LANE_BASE + int'(exp_lane)];
-  assign exp_period = settings[127:96];
-  assign exp_phi    = settings[93:80];
-  assign exp_weil   = settings[77:64];
-  assign exp_insert = settings[61:48];
-  assign exp_prn    = settings[47:40];
-  assign exp_flip   = settings[32];
+  assign settings      = case_memory[LANE_BASE + ROUND_LANES * round + int'(exp_lane)];
+  assign exp_period    = settings[127:96];
+  assign exp_phi       = settings[93:80];
+  assign exp_weil      = settings[77:64];
+  assign exp_insert    = settings[61:48];
+  assign exp_prn       = settings[47:40];
+  assign exp_late_flip = settings[33];
+  assign exp_flip      = settings[32];
 
   // -------------------------------------------------------------------------
   // Marker generator
@@ -277,7 +284,7 @@
       do begin
         step();
       end while (!rep_ack[lane]);
-      want = case_memory[REPLICA + lane * WORDS + word][63:0];
+      want = case_memory[REPLICA + ROUND_WORDS * round + lane * WORDS + word][63:0];
       if (r_rdata[lane % 3] !== want) begin
         fail($sformatf("lane %0d word %0d: got %h, expected %h", lane, word, r_rdata[lane % 3], want));
         lane_errors[lane]++;
@@ -376,6 +383,42 @@
     end
   endtask
 
+  task automatic clear_counts();
+    writes = 0;
+    writes_idle = 0;
+    foreach (requests_by_prn[p]) begin
+      requests_by_prn[p] = 0;
+    end
+    foreach (marker_used[key]) begin
+      marker_used[key] = 0;
+    end
+  endtask
+
+  // Replica writes and marker requests of a full expansion
+  task automatic check_expansion(input int cycles);
+    if (cycles >= CYCLE_LIMIT) begin
+      fail($sformatf("expansion took %0d cycles", cycles));
+    end
+    if (writes != LANES * WORDS || writes_idle != 0) begin
+      fail($sformatf("%0d replica writes, %0d while idle", writes, writes_idle));
+    end
+    if (!REAL_MARKER) begin
+      for (int l = 0; l < LANES; l++) begin
+        logic [127:0] lane_settings;
+        lane_settings = case_memory[LANE_BASE + ROUND_LANES * round + l];
+        if (requests_by_prn[lane_settings[47:40]] != int'(lane_settings[31:0])) begin
+          fail($sformatf("lane %0d: %0d marker requests, expected %0d", l,
+                         requests_by_prn[lane_settings[47:40]], lane_settings[31:0]));
+        end
+      end
+      foreach (marker_used[key]) begin
+        if (marker_used[key] > 1) begin
+          fail($sformatf("marker block %h requested %0d times", key, marker_used[key]));
+        end
+      end
+    end
+  endtask
+
   task automatic score(input string name, input int errors_baseline);
     if (errors == errors_baseline) begin
       passed++;
@@ -394,6 +437,7 @@
     int          baseline;
     int          cycles;
     int          entries;
+    int          rounds;
     string       case_file;
 
     if (!$value$plusargs("case=%s", case_file)) begin
@@ -401,15 +445,14 @@
     end
     $readmemh(case_file, case_memory);
     entries = int'(case_memory[SEED_ADDRESS + 2]);
+    rounds = int'(case_memory[SEED_ADDRESS + 3]);
     for (int e = 0; e < entries; e++) begin
       logic [127:0] entry;
       entry = case_memory[MARKERS + e];
       marker_table[{entry[127:96], entry[95:88], entry[79:64]}] = entry[63:0];
       marker_used[{entry[127:96], entry[95:88], entry[79:64]}] = 0;
     end
-    for (int p = 0; p < 256; p++) begin
-      requests_by_prn[p] = 0;
-    end
+    clear_counts();
 
     // Reset
     baseline = errors;
@@ -437,30 +480,9 @@
 
     // Full expansion
     baseline = errors;
-    writes = 0;
     expand(-1, cycles);
     $display("FIGURE expand_cycles %0d (%0d lanes)", cycles, LANES);
-    if (cycles >= CYCLE_LIMIT) begin
-      fail($sformatf("expansion took %0d cycles", cycles));
-    end
-    if (writes != LANES * WORDS || writes_idle != 0) begin
-      fail($sformatf("%0d replica writes, %0d while idle", writes, writes_idle));
-    end
-    if (!REAL_MARKER) begin
-      for (int l = 0; l < LANES; l++) begin
-        logic [127:0] lane_settings;
-        lane_settings = case_memory[LANE_BASE + l];
-        if (requests_by_prn[lane_settings[47:40]] != int'(lane_settings[31:0])) begin
-          fail($sformatf("lane %0d: %0d marker requests, expected %0d", l,
-                         requests_by_prn[lane_settings[47:40]], lane_settings[31:0]));
-        end
-      end
-      foreach (marker_used[key]) begin
-        if (marker_used[key] > 1) begin
-          fail($sformatf("marker block %h requested %0d times", key, marker_used[key]));
-        end
-      end
-    end
+    check_expansion(cycles);
     score("expansion run", baseline);
 
     baseline = errors;
@@ -500,6 +522,23 @@
     read_all_lanes(0);
     score("restart with a marker block outstanding", baseline);
 
+    // Overlay rounds, each on a scrambled replica
+    baseline = errors;
+    if (rounds != ROUNDS) begin
+      fail($sformatf("the case holds %0d rounds of lane settings, %0d expected", rounds, ROUNDS));
+    end
+    score("overlay rounds in the case", baseline);
+    for (int r = 1; r < ROUNDS; r++) begin
+      baseline = errors;
+      round = r;
+      scramble_replica();
+      clear_counts();
+      expand(-1, cycles);
+      check_expansion(cycles);
+      read_all_lanes(1);
+      score($sformatf("overlay round %0d, periods m + 1 and m + 2", r), baseline);
+    end
+
     // The gated clock stops while idle
     baseline = errors;
     begin
