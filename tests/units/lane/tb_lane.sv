// ===========================================================================
// tb_lane.sv  Correlator lane unit testbench
// ===========================================================================

module tb_lane;

  localparam int CHAIN   = 3;
  localparam int SAMPLES = 40920;
  localparam int PAIRS   = SAMPLES / 2;
  localparam int WORDS   = 320;
  localparam int CHIPS   = 32 * WORDS;
  localparam int FILL_TIMEOUT = 200;
  localparam int FILL_CYCLES  = 13;

  // Lane numbers on the chain, west to east
  localparam int CHAIN_LANE [CHAIN] = '{0, 3, 7};

  localparam logic [31:0] CODE_NOMINAL = 32'h4000_0000;
  localparam logic [31:0] CODE_SPREAD  = 32'd107374;

  localparam int COS [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
  localparam int SIN [8] = '{1, 2, 2, 1, -1, -2, -2, -1};

  // -------------------------------------------------------------------------
  // Lanes on a short chain
  // -------------------------------------------------------------------------
  logic              clk         = 1'b0;
  logic              rst_n       = 1'b1;
  logic              run         = 1'b0;
  logic              prepare     = 1'b0;
  logic              cfg_we      = 1'b0;
  logic [3:0]        cfg_lane    = '0;
  logic [1:0]        cfg_offset  = '0;
  logic [31:0]       cfg_wdata   = '0;
  logic              bus_valid   = 1'b0;
  logic [7:0]        bus_pair    = '0;
  logic              chain_shift = 1'b0;
  logic [CHAIN-1:0]  ready;
  logic [CHAIN-1:0]  rep_req;
  logic [8:0]        rep_word  [CHAIN];
  logic [CHAIN-1:0]  rep_ack   = '0;
  logic [63:0]       rep_rdata [CHAIN];
  logic [39:0]       chain     [CHAIN+1];

  always #5 clk = ~clk;

  assign chain[0] = '0;

  for (genvar position = 0; position < CHAIN; position++) begin : g_lane
    kw_lane #(
      .LANE (CHAIN_LANE[position])
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .run         (run),
      .prepare     (prepare),
      .ready       (ready[position]),
      .cfg_we      (cfg_we),
      .cfg_lane    (cfg_lane),
      .cfg_offset  (cfg_offset),
      .cfg_wdata   (cfg_wdata),
      .bus_valid   (bus_valid),
      .bus_pair    (bus_pair),
      .rep_req     (rep_req[position]),
      .rep_word    (rep_word[position]),
      .rep_ack     (rep_ack[position]),
      .rep_rdata   (rep_rdata[position]),
      .chain_shift (chain_shift),
      .chain_in    (chain[position]),
      .chain_out   (chain[position+1])
    );
  end

  // -------------------------------------------------------------------------
  // Stimulus and expectations
  // -------------------------------------------------------------------------
  logic [63:0] replica  [CHAIN][WORDS];
  logic [3:0]  samples  [SAMPLES];
  logic [31:0] carr_freq [CHAIN];
  logic [31:0] code_freq [CHAIN];
  logic [31:0] code_frac [CHAIN];
  logic [39:0] expected [CHAIN][2];
  int          last_chip [CHAIN];

  int  failures = 0;
  int  checks   = 0;
  bit  wrong_expectation;

  function automatic int level(input logic [1:0] value);
    int magnitude;
    magnitude = value[0] ? 3 : 1;
    return value[1] ? -magnitude : magnitude;
  endfunction

  function automatic logic [1:0] replica_chip(input int position, input int chip);
    logic [63:0] word;
    word = replica[position][chip / 32];
    return word[2 * (chip % 32) +: 2];
  endfunction

  // Direct sums over every sample, as the specification states them
  task automatic compute_expected(input int position);
    int          sums [2][2];
    logic [31:0] phase;
    logic [63:0] code;
    int          chip;
    logic [1:0]  flags;
    int          sign;
    int          value_i;
    int          value_q;
    int          mixed_i;
    int          mixed_q;
    int          index;

    sums = '{'{0, 0}, '{0, 0}};
    last_chip[position] = 0;
    for (int k = 0; k < SAMPLES; k++) begin
      phase = 32'(64'(k) * 64'(carr_freq[position]));
      index = int'(phase[31:29]);
      code  = 64'(code_frac[position]) + 64'(k) * 64'(code_freq[position]);
      chip  = 1 + int'(code[63:32]);
      if (chip > 10232) begin
        $display("FAIL setup: sample %0d reaches chip %0d", k, chip);
        failures++;
      end
      last_chip[position] = chip;
      flags   = replica_chip(position, chip);
      sign    = flags[0] ? -1 : 1;
      value_i = level(samples[k][3:2]);
      value_q = level(samples[k][1:0]);
      mixed_i = value_i * COS[index] + value_q * SIN[index];
      mixed_q = value_q * COS[index] - value_i * SIN[index];
      sums[flags[1]][0] += sign * mixed_i;
      sums[flags[1]][1] += sign * mixed_q;
    end
    for (int marked = 0; marked < 2; marked++) begin
      if (sums[marked][0] >= 2**19 || sums[marked][0] < -(2**19) ||
          sums[marked][1] >= 2**19 || sums[marked][1] < -(2**19)) begin
        $display("FAIL setup: sum outside 20 bits");
        failures++;
      end
      expected[position][marked] = {20'(sums[marked][1]), 20'(sums[marked][0])};
    end
  endtask

  // Random chips, one in four marked, with the unused tail chips set so
  // that any read past chip 10,232 shows in the sums.
  task automatic make_replica(input int position);
    for (int word = 0; word < WORDS; word++) begin
      for (int slot = 0; slot < 32; slot++) begin
        replica[position][word][2*slot]   = 1'($urandom);
        replica[position][word][2*slot+1] = ($urandom_range(0, 3) == 0);
      end
    end
    for (int chip = 10233; chip < CHIPS; chip++) begin
      replica[position][chip / 32][2 * (chip % 32) +: 2] = 2'b11;
    end
  endtask

  function automatic logic [31:0] random_code_freq();
    return CODE_NOMINAL - CODE_SPREAD + $urandom_range(0, 2 * CODE_SPREAD);
  endfunction

  // -------------------------------------------------------------------------
  // Replica port, one request at a time with a random latency
  // -------------------------------------------------------------------------
  int expected_word [CHAIN];
  int ack_latency = 0;

  for (genvar position = 0; position < CHAIN; position++) begin : g_replica
    int         countdown = -1;
    logic [8:0] word_taken;

    always @(posedge clk) begin
      rep_ack[position]   <= 1'b0;
      rep_rdata[position] <= {$urandom, $urandom};
      if (!rst_n) begin
        countdown = -1;
      end
      if (prepare) begin
        expected_word[position] = 0;
      end
      if (countdown >= 0 && rep_req[position] && rep_word[position] != word_taken) begin
        $display("FAIL lane %0d: rep_word changed while requested", CHAIN_LANE[position]);
        failures++;
      end
      if (countdown > 0) begin
        countdown--;
      end else if (countdown == 0) begin
        rep_ack[position]   <= 1'b1;
        rep_rdata[position] <= replica[position][word_taken];
        countdown = -1;
      end else if (rep_req[position] && !rep_ack[position]) begin
        word_taken = rep_word[position];
        if (int'(word_taken) != expected_word[position] || word_taken >= 9'(WORDS)) begin
          $display("FAIL lane %0d: request for word %0d, expected %0d", CHAIN_LANE[position],
                   word_taken, expected_word[position]);
          failures++;
        end
        expected_word[position]++;
        countdown = (ack_latency > 0) ? ack_latency : $urandom_range(1, 8);
      end
    end
  end

  // Cycles from prepare to each lane's ready
  int fill_cycles [CHAIN];

  for (genvar position = 0; position < CHAIN; position++) begin : g_fill
    int since_prepare = -1;

    always @(posedge clk) begin
      if (prepare) begin
        since_prepare = 0;
        fill_cycles[position] = -1;
      end else if (since_prepare >= 0) begin
        since_prepare++;
        if (ready[position]) begin
          fill_cycles[position] = since_prepare;
          since_prepare = -1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequences
  // -------------------------------------------------------------------------
  task automatic write_setting(input logic [3:0] lane, input logic [1:0] offset,
                               input logic [31:0] value);
    @(negedge clk);
    cfg_we     = 1'b1;
    cfg_lane   = lane;
    cfg_offset = offset;
    cfg_wdata  = value;
    @(negedge clk);
    cfg_we     = 1'b0;
    cfg_wdata  = $urandom;
  endtask

  // Settings are written with the lane clock stopped, and a write to a lane
  // that is not on the chain must not land.
  task automatic write_settings();
    for (int position = 0; position < CHAIN; position++) begin
      write_setting(4'(CHAIN_LANE[position]), 2'd0, carr_freq[position]);
      write_setting(4'(CHAIN_LANE[position]), 2'd1, code_freq[position]);
      write_setting(4'(CHAIN_LANE[position]), 2'd2, code_frac[position]);
      write_setting(4'(CHAIN_LANE[position] + 1), 2'($urandom_range(0, 2)), $urandom);
    end
  endtask

  task automatic run_pass(input string name, input int gap_percent, input int drain_gap);
    int   waited;
    int   pair;
    logic [39:0] observed;

    write_settings();
    for (int position = 0; position < CHAIN; position++) begin
      compute_expected(position);
    end

    @(negedge clk);
    run = 1'b1;
    @(negedge clk);
    prepare = 1'b1;
    @(negedge clk);
    prepare = 1'b0;
    if (ready != '0) begin
      $display("FAIL %s: ready not cleared by prepare", name);
      failures++;
    end

    waited = 0;
    while (ready != '1 && waited < FILL_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (ready != '1) begin
      $display("FAIL %s: lanes not ready after %0d cycles", name, waited);
      failures++;
    end

    // Pairs, without gaps as the capture unit sends them, or with gaps
    pair = 0;
    while (pair < PAIRS) begin
      @(negedge clk);
      if (ready != '1) begin
        $display("FAIL %s: ready fell during the pass", name);
        failures++;
      end
      if ($urandom_range(0, 99) < gap_percent) begin
        bus_valid = 1'b0;
        bus_pair  = 8'($urandom);
      end else begin
        bus_valid = 1'b1;
        bus_pair  = {samples[2*pair+1], samples[2*pair]};
        pair++;
      end
    end
    @(negedge clk);
    bus_valid = 1'b0;
    bus_pair  = 8'($urandom);

    // The first shift comes three cycles after the last pair's bus cycle
    repeat (2) @(negedge clk);
    for (int result = 0; result < 2 * CHAIN; result++) begin
      observed    = chain[CHAIN];
      chain_shift = 1'b1;
      @(negedge clk);
      chain_shift = 1'b0;
      check_result(name, CHAIN - 1 - result / 2, result % 2, observed);
      repeat ($urandom_range(0, drain_gap)) @(negedge clk);
    end
    if (chain[CHAIN] != '0) begin
      $display("FAIL %s: chain not emptied by the drain", name);
      failures++;
    end
    @(negedge clk);
    run = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic check_result(input string name, input int position, input int marked,
                              input logic [39:0] observed);
    logic [39:0] wanted;
    wanted = expected[position][marked];
    if (wrong_expectation && checks == 0) begin
      wanted[0] = !wanted[0];
    end
    checks++;
    if (observed !== wanted) begin
      $display("FAIL %s: lane %0d %s sums I %0d Q %0d, expected I %0d Q %0d", name,
               CHAIN_LANE[position], marked ? "marked" : "unmarked",
               $signed(observed[19:0]), $signed(observed[39:20]),
               $signed(wanted[19:0]), $signed(wanted[39:20]));
      failures++;
    end
  endtask

  task automatic new_samples();
    for (int k = 0; k < SAMPLES; k++) begin
      samples[k] = 4'($urandom);
    end
  endtask

  // New samples, replicas and random settings for every lane
  task automatic random_case();
    new_samples();
    for (int position = 0; position < CHAIN; position++) begin
      make_replica(position);
      carr_freq[position] = $urandom;
      code_freq[position] = random_code_freq();
      code_frac[position] = $urandom;
    end
  endtask

  // Fill latency
  // With each word acknowledged in the second cycle after its request, a
  // lane is ready a fixed number of cycles after prepare. The top level's
  // fixed latency around the verify and the pass counts on it.
  task automatic fill_latency_case();
    random_case();
    ack_latency = 1;
    run_pass("fill latency", 0, 0);
    ack_latency = 0;
    for (int position = 0; position < CHAIN; position++) begin
      checks++;
      if (fill_cycles[position] != FILL_CYCLES) begin
        $display("FAIL fill latency: lane %0d ready %0d cycles after prepare, expected %0d",
                 CHAIN_LANE[position], fill_cycles[position], FILL_CYCLES);
        failures++;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Cases
  // -------------------------------------------------------------------------
  initial begin
    wrong_expectation = $test$plusargs("wrong_expectation");
    for (int position = 0; position < CHAIN; position++) begin
      rep_rdata[position] = '0;
    end

    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Random settings
    for (int pass = 0; pass < 3; pass++) begin
      random_case();
      run_pass($sformatf("random %0d", pass), 0, 3);
    end

    // Code Doppler at both limits, with the phase at a chip boundary. The
    // fast lane starts just short of chip 2 and ends on the last guard chip.
    new_samples();
    for (int position = 0; position < CHAIN; position++) begin
      make_replica(position);
      carr_freq[position] = $urandom;
    end
    code_freq[0] = CODE_NOMINAL + CODE_SPREAD;
    code_frac[0] = 32'hFFFF_FFFF;
    code_freq[1] = CODE_NOMINAL - CODE_SPREAD;
    code_frac[1] = 32'h0000_0000;
    code_freq[2] = CODE_NOMINAL;
    code_frac[2] = 32'hC000_0000;
    run_pass("doppler limits", 0, 0);
    checks++;
    if (last_chip[0] != 10232 || last_chip[1] != 10229) begin
      $display("FAIL doppler limits: last chips %0d and %0d, expected 10232 and 10229",
               last_chip[0], last_chip[1]);
      failures++;
    end

    // Exact quarter chips, so every carry lands exactly on 2^32
    new_samples();
    for (int position = 0; position < CHAIN; position++) begin
      make_replica(position);
      code_freq[position] = CODE_NOMINAL;
    end
    carr_freq[0] = 32'h0000_0000;
    carr_freq[1] = 32'h8000_0000;
    carr_freq[2] = 32'hE000_0001;
    code_frac[0] = 32'h0000_0000;
    code_frac[1] = 32'h4000_0000;
    code_frac[2] = 32'hBFFF_FFFF;
    run_pass("quarter chips", 0, 1);

    // Pairs with gaps, and phases one step short of a word boundary
    for (int pass = 0; pass < 2; pass++) begin
      new_samples();
      for (int position = 0; position < CHAIN; position++) begin
        make_replica(position);
        carr_freq[position] = $urandom;
        code_freq[position] = random_code_freq();
        code_frac[position] = 32'hFFFF_FFFF - 32'($urandom_range(0, 3));
      end
      run_pass($sformatf("gaps %0d", pass), 20, 4);
    end

    // A core reset in mid-pass, then a clean pass
    random_case();
    fork
      run_pass("cut by reset", 0, 0);
      begin
        repeat (3000) @(negedge clk);
      end
    join_any
    disable fork;
    rst_n       = 1'b0;
    run         = 1'b0;
    prepare     = 1'b0;
    bus_valid   = 1'b0;
    chain_shift = 1'b0;
    cfg_we      = 1'b0;
    @(negedge clk);
    if (ready != '0 || rep_req != '0) begin
      $display("FAIL reset: ready or rep_req high in reset");
      failures++;
    end
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    run_pass("after reset", 0, 2);

    fill_latency_case();

    $display("lane: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "lane bench failed");
    end
    $finish;
  end

endmodule
