// ===========================================================================
// tb_snapshot_release.sv  Sample count around the core reset's release
// ===========================================================================

`timescale 1ns/1ps

module tb_snapshot_release;

  // Front-end pulse and spacing, one and five front-end cycles
  localparam real PULSE_NS   = 48.875;
  localparam real SPACING_NS = 244.375;

  localparam int RESET_CYCLES = 45;
  localparam int FIRST_LEAD   = -8;
  localparam int LAST_LEAD    = 5;
  localparam int TRIALS       = 8;
  localparam int PULSES_AFTER = 3;

  // -------------------------------------------------------------------------
  // Reset synchronizer and capture unit
  // -------------------------------------------------------------------------
  real         period_ns = 9.775;
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        core_rst_n;
  logic        smp_valid = 1'b0;
  logic [1:0]  smp_i     = '0;
  logic [1:0]  smp_q     = '0;
  logic        capturing;
  logic        capture_done;
  logic [31:0] sample_count;
  logic [31:0] capture_first;
  logic        pass_done;
  logic [2:0]  bus_valid;
  logic [23:0] bus_pair;
  logic [2:0]  s_en;
  logic        s_we;
  logic [9:0]  s_addr;
  logic [63:0] s_wdata;

  kw_core_reset u_core_reset (
    .clk            (clk),
    .rst_n_in       (rst_n),
    .test_mode      (1'b0),
    .rst_n_out      (core_rst_n),
    .port_rst_n_out ()
  );

  kw_snapshot u_dut (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .capture_start (1'b0),
    .capture_abort (1'b0),
    .capturing     (capturing),
    .capture_done  (capture_done),
    .sample_count  (sample_count),
    .capture_first (capture_first),
    .pass_start    (1'b0),
    .pass_done     (pass_done),
    .bus_valid     (bus_valid),
    .bus_pair      (bus_pair),
    .s_en          (s_en),
    .s_we          (s_we),
    .s_addr        (s_addr),
    .s_wdata       (s_wdata),
    .s_rdata0      (64'd0),
    .s_rdata1      (64'd0),
    .s_rdata2      (64'd0)
  );

  // Whole picoseconds, any odd one in the low phase
  int period_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Cycles after the core's release
  // -------------------------------------------------------------------------
  // Sampled at the falling edge, where the registers hold their value for
  // the cycle and smp_valid the level that the next rising edge takes.
  // Cycle 1 is the first in which the core reset is high. The capture unit
  // takes smp_valid as high in cycle 0, so a pulse is counted only if its
  // first cycle is 2 or later, and from two cycles after that on.
  bit          observing = 1'b0;
  int          cycle     = 0;
  bit          level_before;
  int          firsts [$];
  int          expected_count;
  int          wrong_cycle;
  logic [31:0] wrong_count;
  int          wrong_expected;
  bit          held_level;
  realtime     held_rise;
  realtime     last_rise;
  realtime     core_release;

  always @(posedge core_rst_n) begin
    core_release = $realtime;
  end

  always @(negedge clk) begin
    if (observing && core_rst_n === 1'b1) begin
      cycle++;
      if (cycle == 1) begin
        level_before = 1'b1;
        held_level   = smp_valid;
        held_rise    = last_rise;
      end
      if (smp_valid && !level_before) begin
        firsts.push_back(cycle);
      end
      level_before = smp_valid;

      expected_count = 0;
      foreach (firsts[n]) begin
        expected_count += int'(firsts[n] + 2 <= cycle);
      end
      if (sample_count !== 32'(expected_count) && wrong_cycle == 0) begin
        wrong_cycle    = cycle;
        wrong_count    = sample_count;
        wrong_expected = expected_count;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Bookkeeping
  // -------------------------------------------------------------------------
  int failures = 0;
  int checks   = 0;

  // One line for the first failure at each lead
  int shown_lead = FIRST_LEAD - 1;

  task automatic check(input bit condition, input int lead, input string message);
    checks++;
    if (!condition) begin
      if (lead != shown_lead) begin
        $display("FAIL %s", message);
        shown_lead = lead;
      end
      failures++;
    end
  endtask

  // Trials and failures by the level of smp_valid in cycle 1
  int held_trials   = 0;
  int held_wrong    = 0;
  int new_trials    = 0;
  int new_wrong     = 0;
  int low_trials    = 0;
  int low_wrong     = 0;
  int release_wrong = 0;

  // -------------------------------------------------------------------------
  // Trial
  // -------------------------------------------------------------------------
  // rst_n rises inside the cycle after edge RESET_CYCLES, at least 2 ns after
  // that edge and 1 ns before the next, so no pulse edge ties with it. The
  // front end raises smp_valid 1 ns after a clk edge, and the pulse nearest
  // the release starts lead cycles after edge RESET_CYCLES.
  task automatic trial(input int lead, input int width, input int spacing);
    realtime offset;
    realtime release_time;
    int      base;
    int      last;
    bit      high;
    string   where;

    base   = RESET_CYCLES + lead;
    last   = base + PULSES_AFTER * spacing + width + 2;
    offset = 2.0 + real'($urandom_range(0, period_ps - 3000)) / 1000.0;

    firsts.delete();
    cycle       = 0;
    wrong_cycle = 0;

    for (int step = 0; step <= last; step++) begin
      @(posedge clk);
      #1;
      // The core's reset follows rst_n two to three edges later, so the
      // count of cycles after the release starts once it has been seen low
      if (step == 0) begin
        rst_n = 1'b0;
      end
      if (!observing && core_rst_n === 1'b0) begin
        observing = 1'b1;
      end

      high = step >= base - spacing && ((step - base) % spacing + spacing) % spacing < width;
      if (high && !smp_valid) begin
        last_rise = $realtime;
      end
      smp_valid      = high;
      {smp_i, smp_q} = 4'($urandom);

      if (step == RESET_CYCLES) begin
        #(offset - 1.0);
        rst_n        = 1'b1;
        release_time = $realtime;
      end
    end
    repeat (3) @(negedge clk);
    observing = 1'b0;

    checks++;
    if (core_release < release_time + 3.0 * period_ns || core_release > release_time + 4.0 * period_ns) begin
      if (release_wrong == 0) begin
        $display("FAIL %.3f ns: core reset ends %.3f ns after rst_n rises", period_ns,
                 core_release - release_time);
      end
      release_wrong++;
      failures++;
    end

    if (!held_level) begin
      where = "low in cycle 1";
      low_trials++;
      low_wrong += int'(wrong_cycle != 0);
    end else if (held_rise < core_release) begin
      where = $sformatf("high in cycle 1, rising %.3f ns before the release", core_release - held_rise);
      held_trials++;
      held_wrong += int'(wrong_cycle != 0);
    end else begin
      where = "rising in cycle 1";
      new_trials++;
      new_wrong += int'(wrong_cycle != 0);
    end
    check(wrong_cycle == 0, lead,
          $sformatf("%.3f ns: SAMPLE_COUNT %0d in cycle %0d after the core's release, expected %0d, pulse %s",
                    period_ns, wrong_count, wrong_cycle, wrong_expected, where));
  endtask

  task automatic report(input string rule, input int wrong, input int trials);
    if (wrong == 0) begin
      $display("PASS %.3f ns: %s, %0d trials", period_ns, rule, trials);
    end else begin
      $display("FAIL %.3f ns: %s, wrong in %0d of %0d trials", period_ns, rule, wrong, trials);
    end
  endtask

  // -------------------------------------------------------------------------
  // Sweep
  // -------------------------------------------------------------------------
  initial begin
    int width;
    int spacing;

    @(posedge clk);
    width   = int'(PULSE_NS * 1000.0) / period_ps;
    spacing = int'(SPACING_NS * 1000.0) / period_ps;
    $display("period %.3f ns: pulses of %0d cycles every %0d cycles", period_ns, width, spacing);

    for (int lead = FIRST_LEAD; lead <= LAST_LEAD; lead++) begin
      for (int repeat_index = 0; repeat_index < TRIALS; repeat_index++) begin
        trial(lead, width, spacing);
      end
    end

    if (release_wrong == 0) begin
      $display("PASS %.3f ns: core reset ends three to four cycles after rst_n rises", period_ns);
    end else begin
      $display("FAIL %.3f ns: core reset ends outside three to four cycles after rst_n rises, %0d trials",
               period_ns, release_wrong);
    end
    report("pulse high in cycle 1 after the release, risen before it, not counted", held_wrong, held_trials);
    report("pulse rising in cycle 1 after the release not counted", new_wrong, new_trials);
    report("smp_valid low in cycle 1, every later pulse counted two cycles after its first", low_wrong,
           low_trials);

    // The sweep must reach all three cases at either period
    check(held_trials > 0 && new_trials > 0 && low_trials > 0, LAST_LEAD + 1,
          $sformatf("%.3f ns: a case of the release not reached (%0d, %0d and %0d trials)", period_ns,
                    held_trials, new_trials, low_trials));

    $display("snapshot release %.3f ns: %0d passed, %0d failed", period_ns, checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "snapshot release bench failed");
    end
    $finish;
  end

endmodule
