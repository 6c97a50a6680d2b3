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

  kw_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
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

  realtime core_release;

  always @(posedge core_rst_n) begin
    core_release = $realtime;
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

  // Trials and failures by where the pulse nearest the release starts
  int before_trials  = 0;
  int before_counted = 0;
  int window_trials  = 0;
  int window_counted = 0;
  int after_trials   = 0;
  int after_wrong    = 0;
  int release_wrong  = 0;

  // -------------------------------------------------------------------------
  // Trial
  // -------------------------------------------------------------------------
  // rst_n rises inside the cycle after edge RESET_CYCLES, at least 2 ns after
  // that edge and 1 ns before the next, so no pulse edge ties with it. The
  // front end raises smp_valid 1 ns after a clk edge, and the pulse nearest
  // the release starts lead cycles after edge RESET_CYCLES.
  task automatic trial(input int lead, input int width, input int spacing);
    realtime rises [$];
    realtime release_time;
    realtime nearest;
    realtime offset;
    int      base;
    int      last;
    int      after;
    int      window;
    bit      high;
    string   where;
    string   expected;

    base   = RESET_CYCLES + lead;
    last   = base + PULSES_AFTER * spacing + width + 2;
    offset = 2.0 + real'($urandom_range(0, period_ps - 3000)) / 1000.0;

    for (int cycle = 0; cycle <= last; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle == 0) begin
        rst_n = 1'b0;
      end

      high = cycle >= base - spacing && ((cycle - base) % spacing + spacing) % spacing < width;
      if (high && !smp_valid) begin
        rises.push_back($realtime);
      end
      if (cycle == base) begin
        nearest = $realtime;
      end
      smp_valid      = high;
      {smp_i, smp_q} = 4'($urandom);

      if (cycle == RESET_CYCLES) begin
        #(offset - 1.0);
        rst_n        = 1'b1;
        release_time = $realtime;
      end
    end
    repeat (3) @(posedge clk);

    // Pulses before rst_n rises are dropped, any within two cycles after it
    // may be counted, and every later one must be
    after  = 0;
    window = 0;
    foreach (rises[n]) begin
      if (rises[n] > release_time + 2.0 * period_ns) begin
        after++;
      end else if (rises[n] >= release_time) begin
        window++;
      end
    end

    checks++;
    if (core_release < release_time + period_ns || core_release > release_time + 2.0 * period_ns) begin
      if (release_wrong == 0) begin
        $display("FAIL %.3f ns: core reset ends %.3f ns after rst_n rises", period_ns,
                 core_release - release_time);
      end
      release_wrong++;
      failures++;
    end

    if (nearest < release_time) begin
      where = $sformatf("%.3f ns before", release_time - nearest);
      before_trials++;
      before_counted += sample_count > 32'(after);
    end else if (nearest <= release_time + 2.0 * period_ns) begin
      where = $sformatf("%.3f ns after", nearest - release_time);
      window_trials++;
      window_counted += sample_count > 32'(after);
    end else begin
      where = $sformatf("%.3f ns after", nearest - release_time);
      after_trials++;
      after_wrong += sample_count != 32'(after);
    end
    expected = window == 0 ? $sformatf("%0d", after) : $sformatf("%0d or %0d", after, after + window);
    check(sample_count >= 32'(after) && sample_count <= 32'(after + window), lead,
          $sformatf("%.3f ns: SAMPLE_COUNT %0d with a pulse starting %s rst_n rises, expected %s",
                    period_ns, sample_count, where, expected));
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
      $display("PASS %.3f ns: core reset ends one to two cycles after rst_n rises", period_ns);
    end else begin
      $display("FAIL %.3f ns: core reset ends outside one to two cycles after rst_n rises, %0d trials",
               period_ns, release_wrong);
    end
    if (before_counted == 0) begin
      $display("PASS %.3f ns: pulse starting before rst_n rises not counted, %0d trials", period_ns,
               before_trials);
    end else begin
      $display("FAIL %.3f ns: pulse starting before rst_n rises counted in %0d of %0d trials", period_ns,
               before_counted, before_trials);
    end
    if (after_wrong == 0) begin
      $display("PASS %.3f ns: pulses starting more than two cycles after rst_n rises counted once each, %0d trials",
               period_ns, after_trials);
    end else begin
      $display("FAIL %.3f ns: pulses starting more than two cycles after rst_n rises miscounted in %0d of %0d trials",
               period_ns, after_wrong, after_trials);
    end
    $display("FIGURE %.3f ns: pulse starting within two cycles after rst_n rises counted in %0d of %0d trials",
             period_ns, window_counted, window_trials);

    $display("snapshot release %.3f ns: %0d passed, %0d failed", period_ns, checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "snapshot release bench failed");
    end
    $finish;
  end

endmodule
