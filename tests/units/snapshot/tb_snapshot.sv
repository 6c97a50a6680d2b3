// ===========================================================================
// tb_snapshot.sv  Capture unit testbench
// ===========================================================================

module tb_snapshot;

  localparam int SAMPLES      = 40920;
  localparam int WORDS        = 2558;
  localparam int PAIRS        = SAMPLES / 2;
  localparam int MAX_SAMPLES  = 200000;
  localparam int PASS_LATENCY = 8;
  localparam int CYCLE_LIMIT  = 4000000;

  // -------------------------------------------------------------------------
  // Capture unit and snapshot SRAM models
  // -------------------------------------------------------------------------
  logic        clk           = 1'b0;
  logic        rst_n         = 1'b1;
  logic        smp_valid     = 1'b0;
  logic [1:0]  smp_i         = '0;
  logic [1:0]  smp_q         = '0;
  logic        capture_start = 1'b0;
  logic        capture_abort = 1'b0;
  logic        pass_start    = 1'b0;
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
  logic [63:0] s_rdata [3];

  always #5 clk = ~clk;

  kw_snapshot u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .capture_start (capture_start),
    .capture_abort (capture_abort),
    .capturing     (capturing),
    .capture_done  (capture_done),
    .sample_count  (sample_count),
    .capture_first (capture_first),
    .pass_start    (pass_start),
    .pass_done     (pass_done),
    .bus_valid     (bus_valid),
    .bus_pair      (bus_pair),
    .s_en          (s_en),
    .s_we          (s_we),
    .s_addr        (s_addr),
    .s_wdata       (s_wdata),
    .s_rdata0      (s_rdata[0]),
    .s_rdata1      (s_rdata[1]),
    .s_rdata2      (s_rdata[2])
  );

  // Read data two cycles after the read, held until the next read
  logic [63:0] memory   [3][1024];
  logic [63:0] macro_out [3];
  int          writes;
  int          last_write_cycle;

  for (genvar macro = 0; macro < 3; macro++) begin : g_sram
    always @(posedge clk) begin
      if (s_en[macro] && s_we) begin
        memory[macro][s_addr] <= s_wdata;
      end else if (s_en[macro]) begin
        macro_out[macro] <= memory[macro][s_addr];
      end
      s_rdata[macro] <= macro_out[macro];
    end
  end

  // -------------------------------------------------------------------------
  // Bookkeeping
  // -------------------------------------------------------------------------
  int          cycle = 0;
  int          failures = 0;
  int          checks = 0;
  bit          wrong_expectation;
  logic [3:0]  sample_value [MAX_SAMPLES];
  int          sample_cycle [MAX_SAMPLES];
  int          samples_sent = 0;
  int          pulse_width  = 5;
  int          pulse_gap    = 20;
  bit          random_gap   = 1'b0;
  bit          sampling     = 1'b0;
  int          done_pulses  = 0;
  int          done_cycle   = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (capture_done) begin
      done_pulses <= done_pulses + 1;
      done_cycle  <= cycle;
    end
    if (s_en != 3'b000 && s_we) begin
      writes           <= writes + 1;
      last_write_cycle <= cycle;
    end
    if ((s_en & (s_en - 3'd1)) != 3'b000) begin
      $display("FAIL cycle %0d: two snapshot SRAMs enabled", cycle);
      failures++;
    end
  end

  // The count steps by one sample at most, also where its lower half wraps
  logic [31:0] count_before = '0;
  int          count_wraps  = 0;

  always @(posedge clk) begin
    count_before <= sample_count;
    if (rst_n && sample_count != count_before && sample_count != count_before + 32'd1) begin
      $display("FAIL cycle %0d: sample_count from %h to %h", cycle, count_before, sample_count);
      failures++;
    end
    if (sample_count[15:0] == 16'h0000 && count_before[15:0] == 16'hFFFF) begin
      count_wraps <= count_wraps + 1;
    end
  end

  initial begin
    repeat (CYCLE_LIMIT) @(posedge clk);
    $display("FAIL watchdog: no end after %0d cycles", CYCLE_LIMIT);
    $fatal(1, "snapshot bench hung");
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      $display("FAIL cycle %0d: %s", cycle, message);
      failures++;
    end
  endtask

  // -------------------------------------------------------------------------
  // Front end, and capture_start placed relative to a pulse
  // -------------------------------------------------------------------------
  int high_left     = 0;
  int period_left   = 0;
  int start_delay   = 0;
  int start_offset  = 0;
  int start_cycle   = 0;
  bit start_request = 1'b0;

  always @(negedge clk) begin
    capture_start = 1'b0;

    if (high_left > 0) begin
      high_left--;
      if (high_left == 0) begin
        smp_valid      = 1'b0;
        {smp_i, smp_q} = 4'($urandom);
      end
    end

    if (start_delay > 0) begin
      start_delay--;
      if (start_delay == 0) begin
        capture_start = 1'b1;
        start_cycle   = cycle;
      end
    end

    if (period_left > 0) begin
      period_left--;
    end
    if (period_left == 0 && sampling && samples_sent < MAX_SAMPLES) begin
      sample_value[samples_sent] = 4'($urandom);
      sample_cycle[samples_sent] = cycle;
      {smp_i, smp_q} = sample_value[samples_sent];
      samples_sent++;
      smp_valid   = 1'b1;
      high_left   = pulse_width;
      period_left = pulse_width + (random_gap ? $urandom_range(1, pulse_gap) : pulse_gap);
      if (start_request) begin
        start_request = 1'b0;
        if (start_offset == 0) begin
          capture_start = 1'b1;
          start_cycle   = cycle;
        end else begin
          start_delay = start_offset;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequences
  // -------------------------------------------------------------------------
  // The first stored sample is the first whose pulse starts in the cycle of
  // capture_start or later.
  task automatic run_capture(input string name, input int offset);
    int first;
    int writes_before;
    logic [63:0] word;
    logic [63:0] stored;

    writes_before = writes;
    start_offset  = offset;
    start_request = 1'b1;
    wait (capture_start);
    @(negedge clk);
    check(capturing, {name, ": capturing not raised"});

    wait (capture_done);
    @(negedge clk);
    check(!capturing, {name, ": capturing high after capture_done"});
    @(negedge clk);
    check(!capture_done, {name, ": capture_done longer than one cycle"});

    first = 0;
    while (sample_cycle[first] < start_cycle) begin
      first++;
    end
    check(capture_first == 32'(first), $sformatf("%s: capture_first %0d, expected %0d", name,
                                                 capture_first, first));
    check(writes - writes_before == WORDS, $sformatf("%s: %0d writes", name,
                                                     writes - writes_before));
    check(done_cycle == last_write_cycle, {name, ": capture_done not with the last write"});

    for (int index = 0; index < WORDS; index++) begin
      word = '0;
      for (int slot = 0; slot < 16; slot++) begin
        if (16 * index + slot < SAMPLES) begin
          word[4*slot +: 4] = sample_value[first + 16 * index + slot];
        end
      end
      stored = memory[index / 1024][index % 1024];
      if (wrong_expectation && index == 100) begin
        word[7] = !word[7];
      end
      check(stored === word, $sformatf("%s: word %0d is %h, expected %h", name, index, stored,
                                       word));
    end
  endtask

  // Pairs leave on three equal bus copies, one per cycle without gaps
  task automatic run_pass(input string name);
    int         latency;
    logic [7:0] pair;
    logic [63:0] word;

    @(negedge clk);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    latency = 1;
    while (bus_valid == 3'b000 && latency < 100) begin
      @(negedge clk);
      latency++;
    end
    check(latency <= PASS_LATENCY, $sformatf("%s: first pair after %0d cycles", name, latency));
    for (int index = 0; index < PAIRS; index++) begin
      word = memory[index / 8 / 1024][(index / 8) % 1024];
      pair = word[8 * (index % 8) +: 8];
      if (bus_valid != 3'b111 || bus_pair !== {3{pair}} || pass_done) begin
        $display("FAIL %s: pair %0d valid %b bus %h, expected %h", name, index, bus_valid,
                 bus_pair, pair);
        failures++;
      end
      checks++;
      @(negedge clk);
    end
    check(bus_valid == 3'b000 && pass_done, {name, ": pass_done not after the last pair"});
    @(negedge clk);
    check(bus_valid == 3'b000 && !pass_done, {name, ": pass_done longer than one cycle"});
  endtask

  // -------------------------------------------------------------------------
  // Cases
  // -------------------------------------------------------------------------
  initial begin
    int writes_at_abort;
    int done_before;

    wrong_expectation = $test$plusargs("wrong_expectation");
    writes = 0;

    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check(!capturing && !capture_done && s_en == 3'b000 && bus_valid == 3'b000 && !pass_done,
          "outputs active in reset");
    rst_n = 1'b1;

    // A pulse that is high in the first cycle after the reset is not
    // counted, so the first one starts a cycle later to keep its index
    @(negedge clk);
    sampling = 1'b1;
    repeat (200) @(negedge clk);

    // Five-cycle pulses at the front end's rate, start with a pulse edge
    pulse_width = 5;
    pulse_gap   = 20;
    run_capture("five-cycle pulses", 0);
    run_pass("pass 1");
    run_pass("pass 2");

    // One-cycle pulses at random spacing, start one cycle after a pulse edge
    pulse_width = 1;
    pulse_gap   = 12;
    random_gap  = 1'b1;
    run_capture("one-cycle pulses", 1);
    run_pass("pass 3");

    // Abort in mid-capture
    repeat (100) @(negedge clk);
    done_before   = done_pulses;
    start_offset  = 0;
    start_request = 1'b1;
    wait (capture_start);
    repeat ($urandom_range(3000, 9000)) @(negedge clk);
    capture_abort = 1'b1;
    writes_at_abort = writes;
    @(negedge clk);
    capture_abort = 1'b0;
    check(!capturing, "capturing after abort");
    repeat (2000) @(negedge clk);
    check(writes - writes_at_abort <= 1, "writes after abort");
    check(done_pulses == done_before, "capture_done after abort");

    // A capture after the abort starts from sample 0 again
    pulse_width = 3;
    pulse_gap   = 22;
    random_gap  = 1'b0;
    run_capture("after abort", 0);
    run_pass("pass 4");

    sampling = 1'b0;
    repeat (10) @(negedge clk);
    check(sample_count == 32'(samples_sent), $sformatf("sample_count %0d, sent %0d", sample_count,
                                                       samples_sent));
    check(count_wraps > 0, "sample_count never carried into its upper half");

    $display("snapshot: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "snapshot bench failed");
    end
    $finish;
  end

endmodule
