--- a/rtl/kw_code_expander.sv
+++ b/rtl/kw_code_expander.sv
@@ -56,7 +56,7 @@
   localparam logic [13:0] LAST_BIT   = 14'd10222;
   localparam logic [14:0] SEQUENCE   = 15'd10223;
   localparam logic [8:0]  LAST_WORD  = 9'd319;
-  localparam logic [4:0]  FIRST_ZERO = 5'd25;
+  localparam logic [4:0]  FIRST_ZERO = 5'd26;
   localparam logic [9:0]  LANE_WORDS = 10'd320;
 
   // Expansion sequence 0, 1, 1, 0, 1, 0, 0, bit n for chip p - 1 + n
@@ -125,6 +125,9 @@
   logic [1:0]       request_step;
   logic [8:0]       last_block;
   logic             last_period;
+  logic             guard_final;
+  logic             guard_block;
+  logic             guard_pending;
   logic             final_request;
   logic             request_active;
   logic             mk_outstanding;
@@ -244,7 +247,7 @@
   // Chip loop
   // -------------------------------------------------------------------------
   // One replica chip per advance. word_index and word_chip count j, and the
-  // chips from 10,233 on are zero and need no marker or Legendre bit.
+  // chips from 10,234 on are zero and need no marker or Legendre bit.
   assign zero_chip    = word_index == LAST_WORD && word_chip >= FIRST_ZERO;
   assign last_chip    = word_index == LAST_WORD && word_chip == 5'd31;
   assign period_end   = chip == LAST_CHIP;
@@ -419,11 +422,17 @@
   // Marker blocks
   // -------------------------------------------------------------------------
   // Blocks are requested in chip order, one ahead of the chip loop, up to
-  // the block of the last written chip (chip phi + 1 of period m + 1, or
-  // chip 0 of period m + 2 when phi is 10,229). The generator holds a block
-  // until it is copied, and the copy frees it for the next request.
+  // the block of the last written chip. The generator holds a block until it
+  // is copied, and the copy frees it for the next request.
+  //
+  // last_block is the block of the second guard chip (chip phi + 1 of period
+  // m + 1, or chip 0 of period m + 2 when phi is 10,229). The third guard
+  // chip needs one block more when it starts a block of its own, which is
+  // when phi + 2 is a multiple of 32 or phi is 10,228. The request after
+  // last_block is then the final one.
   assign mk_block      = {7'b0, request_block};
-  assign final_request = request_block == last_block && request_step == {1'b1, last_period};
+  assign guard_final   = request_block == last_block && request_step == {1'b1, last_period};
+  assign final_request = (guard_final && !guard_block) || guard_pending;
   assign fresh_block   = mk_done & !stale;
   assign block_waiting = mk_held | fresh_block;
   assign copy_block    = running & block_waiting & !block_valid;
@@ -438,6 +447,7 @@
       mk_held        <= 1'b0;
       stale          <= 1'b0;
       request_active <= 1'b0;
+      guard_pending  <= 1'b0;
       block_valid    <= 1'b0;
     end else begin
       mk_req <= issue;
@@ -469,6 +479,12 @@
         request_active <= !final_request;
       end
 
+      if (!request_active || phase == SETUP) begin
+        guard_pending <= 1'b0;
+      end else if (mk_req) begin
+        guard_pending <= guard_final && guard_block;
+      end
+
       if (!running) begin
         block_valid <= 1'b0;
       end else if (copy_block) begin
@@ -488,6 +504,7 @@
       mk_period   <= exp_period;
       last_block  <= exp_phi == LAST_CHIP ? '0 : 9'((exp_phi + 14'd1) >> 5);
       last_period <= exp_phi == LAST_CHIP;
+      guard_block <= exp_phi[4:0] == 5'd30 || exp_phi == LAST_CHIP - 14'd1;
     end else if (period_update) begin
       mk_period <= mk_period + period_change;
     end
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
--- a/tb/kirkwall_auth_tb.sv
+++ b/tb/kirkwall_auth_tb.sv
@@ -112,10 +112,59 @@
   // -------------------------------------------------------------------------
   // errors
   // -------------------------------------------------------------------------
+
+  // A capture request or a STATUS read meets the release at a message's
+  // last word, which comes offset cycles after the access's launch. The
+  // request must either find the snapshot held and set CAPTURE_OVERRUN, or
+  // start a capture.
+  task automatic access_against_release(input KeyMessage message, input int offset, input bit status_read,
+                                        output bit held);
+    logic [31:0] bits;
+    logic [31:0] status;
+    logic [31:0] seen;
+
+    if (message.count > 1) begin
+      send_message(message, 1'b1, 0, message.count - 1);
+    end
+    pclk_edge_in_phase();
+    fork
+      if (status_read) begin
+        apb_read(REG_STATUS, seen);
+      end else begin
+        apb_write(REG_CTRL, 32'h1);
+      end
+      begin
+        repeat (offset) clk_edge();
+        send_last_word(message);
+      end
+    join
+    settle_core(20);
+    apb_read(REG_IRQ_STATUS, bits);
+    apb_read(REG_STATUS, status);
+    if (status_read) begin
+      held = seen[1];
+      check(bits[2] == 1'b0 && status[0] == 1'b0, "a STATUS read neither captures nor sets CAPTURE_OVERRUN");
+    end else begin
+      held = bits[2];
+      check(bits[2] != status[0],
+            $sformatf("last word %0d cycles after a capture request: CAPTURE_OVERRUN %b, CAPTURING %b",
+                      offset, bits[2], status[0]));
+      if (held) begin
+        clear_irq(IRQ_CAPTURE_OVERRUN);
+      end
+    end
+  endtask
+
   task automatic run_errors();
     KeyMessage message;
     string     names [$];
     logic [31:0] status;
+    bit          held;
+    bit          status_read;
+    int          offset;
+    int          capture_below;
+    int          overrun_from;
+    int          confirmations;
 
     prepare("workload");
 
@@ -129,16 +178,47 @@
       apb_expect(REG_MSG_HEADER, message.words[0]);
     end
 
-    // Range and length errors, each on a fresh snapshot
+    // Range and length errors, each on a fresh snapshot. A capture request
+    // meets each release, at offsets that close in on the release from 0
+    // (capture) and 40 (overrun). STATUS reads at the two closest offsets
+    // then show that the first offset to set the flag is the last at which
+    // STATUS.HELD reads set, the cycle of the release.
     names = '{"rs_zero", "r_zero", "r_n", "s_n", "r_n1", "s_n1", "replay", "short", "long", "single",
               "short_range", "long_range"};
+    capture_below = -1;
+    overrun_from = 41;
+    confirmations = 0;
     foreach (names[index]) begin
       message = load_message(names[index]);
       capture_checked(1'b0);
-      send_message(message, index[0]);
+      status_read = 1'b0;
+      if (index < 2) begin
+        offset = 40 * index;
+      end else if (overrun_from - capture_below > 1) begin
+        offset = (capture_below + overrun_from) / 2;
+      end else begin
+        status_read = confirmations < 2;
+        offset = confirmations[0] ? capture_below : overrun_from;
+        confirmations++;
+      end
+      access_against_release(message, offset, status_read, held);
+      if (status_read) begin
+        check(held == (offset == overrun_from),
+              $sformatf("STATUS read, last word %0d cycles after its launch: HELD %b", offset, held));
+      end else if (held) begin
+        check(offset > capture_below, $sformatf("overrun at offset %0d, a capture at %0d", offset, capture_below));
+        overrun_from = offset < overrun_from ? offset : overrun_from;
+      end else begin
+        check(offset < overrun_from, $sformatf("capture at offset %0d, an overrun at %0d", offset, overrun_from));
+        capture_below = offset > capture_below ? offset : capture_below;
+      end
       finish_checked(message.outcome, names[index]);
       apb_expect(REG_MSG_HEADER, message.words[0]);
     end
+    note($sformatf("capture request against the release: capture up to offset %0d, overrun from %0d",
+                   capture_below, overrun_from));
+    check(capture_below >= 0 && overrun_from <= 40 && overrun_from == capture_below + 1 && confirmations >= 3,
+          "the requests cross the release cycle");
 
     // In-range boundaries reach the verifier. The first ends as a wrong
     // signature, the second is stopped by a core reset. With s = n - 1 the
@@ -206,6 +286,8 @@
     expect_status(ST_MSG_BUSY | ST_VERIFYING | ST_EXPANDING | ST_SNAPSHOT, ST_BUSY_MASK, "verifying");
     refused_during_processing("during the failing verify");
     write_ignoring_error(REG_CTRL, 32'h1);
+    apb_expect(REG_IRQ_STATUS, IRQ_CAPTURE_OVERRUN);
+    clear_irq(IRQ_CAPTURE_OVERRUN);
 
     // A second message during the verify waits for the finish
     hold_after_first = 1'b1;
@@ -221,6 +303,10 @@
     expect_status(ST_MSG_BUSY | (OUTCOME_SIGNATURE << 8),
                   '1,
                   "after the failed verify, with the waiting message started");
+    write_ignoring_error(REG_CTRL, 32'h1);
+    expect_status(ST_MSG_BUSY | (OUTCOME_SIGNATURE << 8),
+                  '1,
+                  "after a capture request during the message without a snapshot");
     expect_irq(IRQ_MSG_DONE);
     clear_irq(IRQ_MSG_DONE);
     hold_after_first = 1'b0;
@@ -249,6 +335,7 @@
     join_none
     refused_during_processing("during the pass");
     write_ignoring_error(REG_CTRL, 32'h1);
+    apb_expect(REG_IRQ_STATUS, IRQ_CAPTURE_OVERRUN);
 
     // Results wait on res_ready, and the message stays in processing
     wait_status(ST_DRAIN, ST_DRAIN, 1000.0, status);
@@ -257,6 +344,8 @@
                   '1,
                   "while results wait");
     check(res_valid === 1'b1 && results_taken == 0, "the first result waits on res_ready");
+    apb_expect(REG_IRQ_STATUS, IRQ_CAPTURE_OVERRUN);
+    clear_irq(IRQ_CAPTURE_OVERRUN);
     ready_mode = READY_RANDOM;
     wait_results();
     ready_mode = READY_HIGH;
@@ -269,6 +358,10 @@
     expect_status(ST_MSG_BUSY | (OUTCOME_OK << 8),
                   '1,
                   "after the pass, with the waiting message started");
+    write_ignoring_error(REG_CTRL, 32'h1);
+    expect_status(ST_MSG_BUSY | (OUTCOME_OK << 8),
+                  '1,
+                  "after a capture request during the message without a snapshot");
     expect_irq(IRQ_MSG_DONE);
     clear_irq(IRQ_MSG_DONE);
     hold_after_first = 1'b0;
@@ -394,6 +487,7 @@
     first = pulses_taken;
     stream_samples(0, 1000);
     write_ignoring_error(REG_CTRL, 32'h1);
+    apb_expect(REG_IRQ_STATUS, 32'h0);
     stream_samples(1000, SAMPLES - 1001);
     settle_core(20);
     expect_status(ST_CAPTURING, '1, "one sample before the end of the capture");
@@ -412,6 +506,8 @@
     stop_filler();
     expect_status(ST_SNAPSHOT, '1, "request while held");
     apb_expect(REG_CAPTURE_FIRST, 32'(first));
+    apb_expect(REG_IRQ_STATUS, IRQ_CAPTURE_OVERRUN);
+    clear_irq(IRQ_CAPTURE_OVERRUN);
     apb_expect(REG_IRQ_STATUS, 32'h0);
     apb_expect(REG_SAMPLE_COUNT, 32'(pulses_taken));
     send_message(message);
@@ -482,6 +578,77 @@
   // -------------------------------------------------------------------------
   // registers
   // -------------------------------------------------------------------------
+  localparam int CLEARED = 0;
+  localparam int KEPT    = 1;
+  localparam int DIPPED  = 2;
+
+  bit irq_watch      = 1'b0;
+  int irq_low_cycles = 0;
+
+  always @(posedge clk) begin
+    if (irq_watch && irq !== 1'b1) begin
+      irq_low_cycles++;
+    end
+  end
+
+  // With MSG_DONE set and enabled, a write that clears every IRQ_STATUS bit
+  // meets a one-word message finished offset cycles after the launch
+  task automatic clear_against_finish(input KeyMessage message, input int offset, output int kind);
+    logic [31:0] bits;
+
+    pclk_edge_in_phase();
+    irq_low_cycles = 0;
+    irq_watch = 1'b1;
+    fork
+      apb_write(REG_IRQ_STATUS, IRQ_ALL);
+      begin
+        repeat (offset) clk_edge();
+        send_last_word(message);
+      end
+    join
+    settle_core(8);
+    irq_watch = 1'b0;
+    apb_read(REG_IRQ_STATUS, bits);
+    if (bits == 32'h0) begin
+      kind = CLEARED;
+    end else begin
+      check_word($sformatf("IRQ_STATUS with the finish %0d cycles after the clear's launch", offset),
+                 64'(bits), 64'(IRQ_MSG_DONE));
+      kind = irq_low_cycles == 0 ? KEPT : DIPPED;
+    end
+    check(irq === (bits != 0), "irq follows MSG_DONE after a clear met a finish");
+  endtask
+
+  // Exactly one offset must find MSG_DONE set and never cleared, between
+  // the offsets that clear it and those that set it again
+  task automatic clear_sweep();
+    KeyMessage message;
+    int        kind;
+    int        previous;
+    int        counts [3];
+
+    message = load_message("single");
+    apb_write(REG_IRQ_ENABLE, IRQ_MSG_DONE);
+    counts = '{0, 0, 0};
+    previous = CLEARED;
+    for (int offset = 0; offset <= 24; offset++) begin
+      if (irq !== 1'b1) begin
+        send_message(message);
+        settle_core(8);
+        check(irq === 1'b1, "irq is high once MSG_DONE is set");
+      end
+      clear_against_finish(message, offset, kind);
+      check(kind >= previous && !(kind == KEPT && previous == KEPT),
+            $sformatf("clear against a finish at offset %0d gives %0d after %0d", offset, kind, previous));
+      counts[kind]++;
+      previous = kind;
+    end
+    note($sformatf("clear against a finish: %0d cleared, %0d kept, %0d set again", counts[CLEARED], counts[KEPT],
+                   counts[DIPPED]));
+    check(counts[CLEARED] > 0 && counts[KEPT] == 1 && counts[DIPPED] > 0,
+          "a bit set and cleared in one cycle stays set");
+  endtask
+
   task automatic run_registers();
     KeyMessage   message;
     logic [13:0] refused [$];
@@ -507,7 +674,7 @@
     foreach (refused[index]) begin
       apb_refused_write(refused[index], 32'hFFFF_FFFF);
     end
-    apb_expect(REG_ID, 32'h4B410100 | LANES);
+    apb_expect(REG_ID, ID_VALUE);
     apb_expect(REG_STATUS, 32'h0);
     apb_expect(REG_SAMPLE_COUNT, 32'h0);
     apb_expect(REG_MSG_HEADER, 32'h0);
@@ -576,7 +743,11 @@
 
     // IRQ_ENABLE fields
     apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    apb_expect(REG_IRQ_ENABLE, 32'h3);
+    apb_expect(REG_IRQ_ENABLE, IRQ_ALL);
+    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFB);
+    apb_expect(REG_IRQ_ENABLE, IRQ_CAPTURE_DONE | IRQ_MSG_DONE);
+    apb_write(REG_IRQ_ENABLE, IRQ_CAPTURE_OVERRUN);
+    apb_expect(REG_IRQ_ENABLE, IRQ_CAPTURE_OVERRUN);
     apb_write(REG_IRQ_ENABLE, 32'h2);
     apb_expect(REG_IRQ_ENABLE, 32'h2);
 
@@ -604,6 +775,37 @@
     apb_expect(REG_STATUS, ST_SNAPSHOT | (OUTCOME_NO_SNAPSHOT << 8));
     apb_read(REG_CAPTURE_FIRST, value);
     check(value == 32'h0, "CAPTURE_FIRST of a capture from the first sample");
+
+    // Capture overrun on the held snapshot
+    apb_write(REG_CTRL, 32'hFFFF_FFFE);
+    expect_irq(32'h0);
+    apb_write(REG_CTRL, 32'h1);
+    expect_irq(IRQ_CAPTURE_OVERRUN);
+    check(irq === 1'b0, "irq stays low while CAPTURE_OVERRUN is disabled");
+    apb_write(REG_IRQ_ENABLE, IRQ_CAPTURE_OVERRUN);
+    expect_irq(IRQ_CAPTURE_OVERRUN);
+    check(irq === 1'b1, "irq follows CAPTURE_OVERRUN once enabled");
+    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFB);
+    apb_write(REG_IRQ_STATUS, 32'h0);
+    expect_irq(IRQ_CAPTURE_OVERRUN);
+    apb_write(REG_CTRL, 32'h1);
+    expect_irq(IRQ_CAPTURE_OVERRUN);
+    apb_write(REG_IRQ_STATUS, IRQ_CAPTURE_OVERRUN);
+    expect_irq(32'h0);
+    check(irq === 1'b0, "irq falls once CAPTURE_OVERRUN is cleared");
+    apb_write(REG_CTRL, 32'h1);
+    expect_irq(IRQ_CAPTURE_OVERRUN);
+    apb_write(REG_IRQ_ENABLE, IRQ_CAPTURE_DONE | IRQ_MSG_DONE);
+    expect_irq(IRQ_CAPTURE_OVERRUN);
+    check(irq === 1'b0, "irq falls once CAPTURE_OVERRUN is disabled");
+    apb_write(REG_IRQ_ENABLE, IRQ_ALL);
+    expect_irq(IRQ_CAPTURE_OVERRUN);
+    apb_write(REG_IRQ_STATUS, IRQ_ALL);
+    expect_irq(32'h0);
+    apb_expect(REG_STATUS, ST_SNAPSHOT | (OUTCOME_NO_SNAPSHOT << 8));
+    apb_expect(REG_CAPTURE_FIRST, 32'h0);
+
+    clear_sweep();
   endtask
 
   // -------------------------------------------------------------------------
@@ -732,7 +934,7 @@
     apb_access(1'b0, LEGENDRE_BASE + 14'h300, '0, rdata, error);
     check(!error && rdata == data, {label, ": the write has no effect"});
     apb_access(1'b0, REG_ID, '0, rdata, error);
-    check(!error && rdata == (32'h4B410100 | LANES), {label, ": ID read fails"});
+    check(!error && rdata == ID_VALUE, {label, ": ID read fails"});
     if (!core) begin
       apb_expect(REG_STATUS, status);
       core_reset();
@@ -800,6 +1002,18 @@
     apb_expect(REG_CAPTURE_FIRST, 32'h0);
     apb_expect(REG_SAMPLE_COUNT, 32'(pulses_taken));
 
+    // Capture overrun and its enable through an APB reset alone
+    clear_irq(IRQ_CAPTURE_DONE);
+    apb_write(REG_CTRL, 32'h1);
+    apb_write(REG_IRQ_ENABLE, IRQ_CAPTURE_OVERRUN);
+    expect_irq(IRQ_CAPTURE_OVERRUN);
+    apb_reset();
+    settle_apb();
+    check(irq === 1'b1, "irq stays high through an APB reset");
+    apb_expect(REG_IRQ_ENABLE, IRQ_CAPTURE_OVERRUN);
+    expect_irq(IRQ_CAPTURE_OVERRUN);
+    expect_status(ST_SNAPSHOT, ST_BUSY_MASK, "after an APB reset on the held snapshot");
+
     // Core reset during a message, and the samples during the reset are
     // dropped
     set_pulses(1, 3);
@@ -818,6 +1032,8 @@
     expect_status(32'h0, '1, "after a core reset during a message");
     apb_expect(REG_SAMPLE_COUNT, 32'h0);
     apb_expect(REG_IRQ_ENABLE, 32'h0);
+    apb_expect(REG_IRQ_STATUS, 32'h0);
+    check(irq === 1'b0, "irq is low after the core reset");
     check(msg_ready === 1'b1, "msg_ready rises after the core reset");
 
     // Minimum lengths, each reset alone and both together
@@ -840,22 +1056,45 @@
   // -------------------------------------------------------------------------
 
   // A valid signature whose sum has its x between n and p, under a key of
-  // its own. It shares the workload's seed and epoch, and so its sums.
+  // its own. It shares the workload's seed and epoch, so the lanes take the
+  // edges case, whose marked chips stand at the ends of the snapshot. The
+  // workload's message then runs once more over the doppler_top case.
   task automatic run_high_x();
     KeyMessage message;
     longint    latency;
 
     message = load_message("high_x");
-    prepare("workload");
+    prepare("edges");
     load_key("key_high_x");
     capture_checked(1'b0);
     write_digest(message);
     ready_mode = READY_RANDOM;
+
+    // Capture request between the first and last word
+    hold_after_first = 1'b1;
+    first_word_cycle = 0;
+    fork
+      begin
+        while (first_word_cycle == 0) begin
+          clk_edge();
+        end
+        apb_write(REG_CTRL, 32'h1);
+        expect_status(ST_MSG_BUSY | ST_SNAPSHOT, ST_BUSY_MASK, "after a request during the message");
+        apb_expect(REG_IRQ_STATUS, IRQ_CAPTURE_OVERRUN);
+        clear_irq(IRQ_CAPTURE_OVERRUN);
+        apb_expect(REG_IRQ_STATUS, 32'h0);
+        hold_after_first = 1'b0;
+      end
+    join_none
     authenticate(message, LANES, 1'b1, latency);
     expect_irq(IRQ_MSG_DONE);
     clear_irq(IRQ_MSG_DONE);
     expect_verify_counts(message);
     apb_expect(REG_PASS_CYCLES, PASS_LENGTH);
+
+    // Guard chip 10,233 at the top code step
+    load_key();
+    pass_on_case("doppler_top", load_message("workload"));
   endtask
 
   // The bridge sees the end of a core reset three to four pclk periods
@@ -933,6 +1172,7 @@
       "fail_then_pass": return 30.0;
       "errors":         return 20.0;
       "capture":        return 15.0;
+      "high_x":         return 20.0;
       default:          return 10.0;
     endcase
   endfunction
--- a/tb/kw_bench.svh
+++ b/tb/kw_bench.svh
@@ -43,8 +43,12 @@
 localparam logic [31:0] ST_SNAPSHOT  = ST_HELD | ST_FRESH;
 localparam logic [31:0] ST_BUSY_MASK = 32'h0FF;
 
-localparam logic [31:0] IRQ_CAPTURE_DONE = 32'h1;
-localparam logic [31:0] IRQ_MSG_DONE     = 32'h2;
+localparam logic [31:0] IRQ_CAPTURE_DONE    = 32'h1;
+localparam logic [31:0] IRQ_MSG_DONE        = 32'h2;
+localparam logic [31:0] IRQ_CAPTURE_OVERRUN = 32'h4;
+localparam logic [31:0] IRQ_ALL             = 32'h7;
+
+localparam logic [31:0] ID_VALUE = 32'h4B41_0200 | 32'(LANES);
 
 localparam int OUTCOME_OK          = 1;
 localparam int OUTCOME_LENGTH      = 2;
@@ -60,6 +64,8 @@
 localparam int LATENCY_BOUND  = 1000000;
 localparam int FIXED_LATENCY  = 44;
 
+localparam string CASES = "tests/cases_eco/";
+
 localparam real PCLK_PERIOD    = 20.0;
 localparam real FRONT_END_NS   = 1000.0 / 20.46;
 localparam real PCLK_PHASE     = 7.0710678;
@@ -197,7 +203,7 @@
 function automatic KeyMessage load_message(string name);
   KeyMessage message;
   message = new();
-  $readmemh({"tests/cases/msg_", name, ".hex"}, message_file);
+  $readmemh({CASES, "msg_", name, ".hex"}, message_file);
   message.name = name;
   message.outcome = int'(message_file[0]);
   message.count = int'(message_file[1]);
@@ -216,9 +222,9 @@
 endfunction
 
 task automatic load_case(string name);
-  $readmemh({"tests/cases/", name, "_samples.hex"}, snapshot);
-  $readmemh({"tests/cases/", name, "_lanes.hex"}, lane_words);
-  $readmemh({"tests/cases/", name, "_sums.hex"}, lane_sums);
+  $readmemh({CASES, name, "_samples.hex"}, snapshot);
+  $readmemh({CASES, name, "_lanes.hex"}, lane_words);
+  $readmemh({CASES, name, "_sums.hex"}, lane_sums);
 endtask
 
 function automatic logic [3:0] snapshot_sample(int k);
@@ -474,12 +480,16 @@
   end
 endtask
 
-task automatic send_message(input KeyMessage message, input bit gaps = 1'b0, input int first = 0);
+// Words from first to the one before stop, or to the end with stop at 0
+task automatic send_message(input KeyMessage message, input bit gaps = 1'b0, input int first = 0,
+                            input int stop = 0);
+  int end_index;
+  end_index = stop > 0 ? stop : message.count;
   message_senders++;
   if (first == 0) begin
     clk_edge();
   end
-  for (int index = first; index < message.count && !message_abort; index++) begin
+  for (int index = first; index < end_index && !message_abort; index++) begin
     if (gaps && $urandom_range(2) == 0) begin
       msg_valid = 1'b0;
       msg_data  = $urandom;
@@ -504,6 +514,20 @@
   message_senders--;
 endtask
 
+// The last word of a message, offered from the current cycle on
+task automatic send_last_word(input KeyMessage message);
+  msg_valid = 1'b1;
+  msg_data  = message.words[message.count - 1];
+  msg_last  = 1'b1;
+  wait_message_handshake();
+  if (message.count == 1) begin
+    first_word_cycle = last_word_cycle;
+  end
+  msg_valid = 1'b0;
+  msg_last  = 1'b0;
+  msg_data  = $urandom;
+endtask
+
 task automatic abort_messages();
   message_abort = 1'b1;
   while (message_senders != 0) begin
@@ -685,19 +709,19 @@
   monitor_armed = 1'b1;
   check(msg_ready === 1'b1, "msg_ready is high after reset");
   check(res_valid === 1'b0 && irq === 1'b0, "res_valid and irq are low after reset");
-  apb_expect(REG_ID, 32'h4B410100 | LANES);
+  apb_expect(REG_ID, ID_VALUE);
   apb_expect(REG_STATUS, 32'h0);
 endtask
 
 task automatic load_legendre();
-  $readmemh("tests/cases/legendre.hex", legendre_words);
+  $readmemh({CASES, "legendre.hex"}, legendre_words);
   for (int word = 0; word < LEGENDRE_WORDS; word++) begin
     apb_write(LEGENDRE_BASE + 14'(4 * word), legendre_words[word]);
   end
 endtask
 
 task automatic load_key(input string name = "key");
-  $readmemh({"tests/cases/", name, ".hex"}, key_words);
+  $readmemh({CASES, name, ".hex"}, key_words);
   for (int word = 0; word < 16; word++) begin
     apb_write(KEY_X_BASE + 14'(4 * word), key_words[word]);
   end
@@ -852,6 +876,26 @@
   clear_irq(IRQ_CAPTURE_DONE);
 endtask
 
+// A new capture of another case and a valid message over it, with every
+// lane set from that case
+task automatic pass_on_case(input string case_name, input KeyMessage message);
+  longint latency;
+
+  load_case(case_name);
+  capture_checked(1'b0);
+  for (int lane = 0; lane < LANES; lane++) begin
+    write_lane(lane, lane);
+  end
+  write_digest(message);
+  authenticate(message, LANES, 1'b1, latency);
+  expect_irq(IRQ_MSG_DONE);
+  clear_irq(IRQ_MSG_DONE);
+  note($sformatf("case %s: %0d cycles from the last word to the last result", case_name, latency));
+  for (int lane = 0; lane < LANES; lane++) begin
+    check_lane(lane, lane);
+  end
+endtask
+
 task automatic finish_checked(input int outcome, input string when_text);
   expect_outcome(outcome, when_text);
   expect_irq(IRQ_MSG_DONE);
--- a/tests/lanes/kirkwall_lanes_tb.sv
+++ b/tests/lanes/kirkwall_lanes_tb.sv
@@ -18,9 +18,11 @@
     longint      latency;
     logic [31:0] pass_cycles;
 
+    // Nine lanes take every lane of the edges case, and then of the
+    // doppler_top case, which share the workload's seed and epoch
     note($sformatf("reduced workload with %0d lanes", LANES));
     message = load_message("workload");
-    prepare("workload");
+    prepare(LANES == 9 ? "edges" : "workload");
     capture_checked(1'b0);
     write_digest(message);
     ready_mode = READY_RANDOM;
@@ -40,6 +42,9 @@
     for (int lane = 0; lane < LANES; lane++) begin
       check_lane(lane, lane);
     end
+    if (LANES == 9) begin
+      pass_on_case("doppler_top", message);
+    end
     bench_end();
   end
 
--- a/tests/units/control/tb_regs.sv
+++ b/tests/units/control/tb_regs.sv
@@ -105,14 +105,15 @@
   logic [13:0] model_insert [LANES];
   logic [7:0]  model_prn    [LANES];
   logic        model_flip   [LANES];
-  logic [1:0]  model_irq_status = '0;
-  logic [1:0]  model_irq_enable = '0;
+  logic [2:0]  model_irq_status = '0;
+  logic [2:0]  model_irq_enable = '0;
   logic [31:0] legendre [512];
 
   int unsigned errors = 0;
   int unsigned checks = 0;
   int unsigned accesses = 0;
   int unsigned refused = 0;
+  int unsigned overruns = 0;
   int unsigned cycle = 0;
 
   // Side-effect pulses and register write of the access in flight, in its
@@ -197,17 +198,22 @@
 
   always @(posedge clk) begin
     if (rst_n) begin
-      automatic logic [1:0] clear = '0;
+      automatic logic [2:0] clear = '0;
+      automatic logic       overrun;
 
       if (apply_write && (apply_address & 14'h3FFC) == 'h00C) begin
-        clear = apply_data[1:0];
+        clear = apply_data[2:0];
       end
+
+      // A capture request in a cycle with STATUS.HELD set
+      overrun = expect_capture && status[1];
+      overruns += overrun;
       checks++;
       if (irq !== irq_before) begin
         fail($sformatf("irq %b, expected %b", irq, irq_before));
       end
       irq_before       <= |(model_irq_status & model_irq_enable);
-      model_irq_status <= (model_irq_status & ~clear) | {evt_msg_done, evt_capture_done};
+      model_irq_status <= (model_irq_status & ~clear) | {overrun, evt_msg_done, evt_capture_done};
 
       // Settings seen by the expander
       if (exp_lane < LANES) begin
@@ -260,10 +266,10 @@
     legendre_access = 1'b0;
     if (byte_address <= 'h02C) begin
       case (byte_address)
-        'h000:   value = {16'h4B41, 8'h01, 8'(LANES)};
+        'h000:   value = {16'h4B41, 8'h02, 8'(LANES)};
         'h004:   value = '0;
         'h00C:   check_value = 1'b0;
-        'h010:   value = {30'b0, model_irq_enable};
+        'h010:   value = {29'b0, model_irq_enable};
         default: check_value = 1'b0;
       endcase
       error = write && !(byte_address inside {'h004, 'h00C, 'h010});
@@ -295,7 +301,7 @@
     int lane = (byte_address - 'h200) / 'h20;
     int offset = ((byte_address - 'h200) % 'h20) / 4;
     if (byte_address == 'h010) begin
-      model_irq_enable <= data[1:0];
+      model_irq_enable <= data[2:0];
     end
     if (byte_address >= 'h200 && byte_address < 'h200 + 'h20 * LANES) begin
       case (offset)
@@ -322,7 +328,7 @@
   int unsigned got_cycle;
   logic [31:0] got_status;
   logic [31:0] got_counters [7];
-  logic [1:0]  got_irq_status;
+  logic [2:0]  got_irq_status;
 
   always @(posedge clk) begin
     if (rsp_valid) begin
@@ -395,7 +401,7 @@
       check_value = 1'b1;
     end
     if (!write && word == 12'd3) begin
-      value       = {30'b0, got_irq_status};
+      value       = {29'b0, got_irq_status};
       check_value = 1'b1;
     end
     if (!write && word >= 12'd5 && word <= 12'd11) begin
@@ -478,7 +484,8 @@
 
     repeat (4) @(negedge clk);
     if (errors == 0) begin
-      $display("PASS tb_regs (LANES %0d): %0d accesses, %0d refused, %0d checks", LANES, accesses, refused, checks);
+      $display("PASS tb_regs (LANES %0d): %0d accesses, %0d refused, %0d overruns, %0d checks", LANES, accesses,
+               refused, overruns, checks);
     end else begin
       $display("FAIL tb_regs (LANES %0d): %0d errors in %0d checks", LANES, errors, checks);
     end
--- a/tests/units/expander/Makefile
+++ b/tests/units/expander/Makefile
@@ -6,8 +6,9 @@
 BUILD  ?= $(REPO)/build/units/expander
 SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
-CASE   ?= $(REPO)/tests/cases/expander.hex
-PYTHON ?= python3
+CASE   ?= $(REPO)/tests/cases_eco/expander.hex
+MODEL  ?= $(REPO)/model
+PYTHON ?= PYTHONPATH=$(MODEL) python3
 LANES  ?= 8
 
 SOURCES := \
--- a/tests/units/expander/make_case.py
+++ b/tests/units/expander/make_case.py
@@ -11,8 +11,8 @@
 
 import kirkwall  # noqa: E402
 
-OUTPUT = ROOT / "tests" / "cases" / "expander.hex"
-BANNER = "// generated by tests/units/expander/make_case.py from model/kirkwall.py\n"
+OUTPUT = ROOT / "tests" / "cases_eco" / "expander.hex"
+BANNER = "// generated by tests/units/expander/make_case.py of the ECO revision from model/kirkwall.py\n"
 
 SEED  = bytes.fromhex("5f1d3a7720c4b98e61f0a2d5c3e4b719")
 EPOCH = 0x0000_01A2_B3C4_D5E6
@@ -43,6 +43,13 @@
     (0,     0xFFFFFFFF, 4000,  5,     9,  0),
 ]
 
+# The ECO revision writes guard chip 10,233 too. Lanes 2 and 5 move to a
+# phase and period where that chip is marked and opens a marker block of
+# its own: phi + 2 a multiple of 32, and phi 10,228, where it is chip 0 of
+# period m + 2. Lane 7's chip 10,233 is marked in the block of chip 10,232.
+ECO_SETTINGS = {2: (5438, 123456), 5: (10228, 19)}
+LANES = [ECO_SETTINGS.get(index, settings[:2]) + settings[2:] for index, settings in enumerate(LANES)]
+
 # ---------------------------------------------------------------------------
 # Case
 # ---------------------------------------------------------------------------
@@ -55,7 +62,7 @@
 
 def marker_blocks(lane):
     blocks = []
-    for j in range(kirkwall.WRITTEN_CHIPS):
+    for j in range(kirkwall.written_chips(eco=True)):
         position = lane.phase - 1 + j
         period = (lane.period + position // kirkwall.CODE_LENGTH) & 0xFFFFFFFF
         block = (position % kirkwall.CODE_LENGTH) // 32
@@ -81,7 +88,7 @@
                                      | (lane.insert << 48) | (lane.prn << 40) | (lane.flip << 32)
                                      | len(blocks))
 
-        chips = kirkwall.replica(lane, markers)
+        chips = kirkwall.replica(lane, markers, eco=True)
         _, _, words = kirkwall.replica_words(index, chips)
         for word_index, word in enumerate(words):
             memory[REPLICA + index * kirkwall.REPLICA_WORDS + word_index] = word
--- a/tests/units/lane/tb_lane.sv
+++ b/tests/units/lane/tb_lane.sv
@@ -99,13 +99,16 @@
     return word[2 * (chip % 32) +: 2];
   endfunction
 
-  // Direct sums over every sample, as the specification states them
+  // Direct sums over every sample, as the specification states them. A
+  // sample on an unmarked chip beside a marked one adds to neither sum.
   task automatic compute_expected(input int position);
     int          sums [2][2];
     logic [31:0] phase;
     logic [63:0] code;
     int          chip;
     logic [1:0]  flags;
+    logic [1:0]  previous;
+    logic [1:0]  next;
     int          sign;
     int          value_i;
     int          value_q;
@@ -125,7 +128,12 @@
         failures++;
       end
       last_chip[position] = chip;
-      flags   = replica_chip(position, chip);
+      flags    = replica_chip(position, chip);
+      previous = replica_chip(position, chip - 1);
+      next     = replica_chip(position, chip + 1);
+      if (!flags[1] && (previous[1] || next[1])) begin
+        continue;
+      end
       sign    = flags[0] ? -1 : 1;
       value_i = level(samples[k][3:2]);
       value_q = level(samples[k][1:0]);
@@ -145,7 +153,8 @@
   endtask
 
   // Random chips, one in four marked, with the unused tail chips set so
-  // that any read past chip 10,232 shows in the sums.
+  // that any read past chip 10,232 shows in the sums. Chip 10,233 also
+  // stands as a marked neighbour of the last guard chip.
   task automatic make_replica(input int position);
     for (int word = 0; word < WORDS; word++) begin
       for (int slot = 0; slot < 32; slot++) begin
