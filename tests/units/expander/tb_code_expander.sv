// ===========================================================================
// tb_code_expander.sv  Testbench for the code expander
// ===========================================================================

`timescale 1ns/10ps

module tb_code_expander #(
  parameter int LANES       = 8,
  parameter bit REAL_MARKER = 0
);

  localparam int WORDS        = 320;
  localparam int CYCLE_LIMIT  = 130000;
  localparam int MARKER_DELAY = 41;

  // Case memory sections, as written by make_case.py
  localparam int LANE_BASE    = 'h0000;
  localparam int SEED_ADDRESS = 'h0010;
  localparam int LEGENDRE     = 'h0020;
  localparam int REPLICA      = 'h0200;
  localparam int MARKERS      = 'h1000;

  logic [127:0] case_memory [0:'h1FFF];

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  int errors = 0;
  int passed = 0;
  int failed = 0;

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("FAIL %0t: %s", $time, text);
    end
    errors++;
  endtask

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // -------------------------------------------------------------------------
  // Device and memories
  // -------------------------------------------------------------------------
  logic               start = 1'b0;
  logic               abort = 1'b0;
  logic               busy;
  logic               done;
  logic [3:0]         exp_lane;
  logic [13:0]        exp_phi;
  logic [31:0]        exp_period;
  logic [13:0]        exp_weil;
  logic [13:0]        exp_insert;
  logic [7:0]         exp_prn;
  logic               exp_flip;
  logic               mk_req;
  logic [31:0]        mk_period;
  logic [7:0]         mk_prn;
  logic [15:0]        mk_block;
  logic               mk_done;
  logic [31:0]        mk_flags;
  logic [31:0]        mk_values;
  logic               leg_req = 1'b0;
  logic               leg_write = 1'b0;
  logic [8:0]         leg_addr = '0;
  logic [31:0]        leg_wdata = '0;
  logic               leg_ack;
  logic [31:0]        leg_rdata;
  logic               l_en;
  logic               l_we;
  logic [8:0]         l_addr;
  logic [31:0]        l_wdata;
  logic [31:0]        l_rdata;
  logic [2:0]         r_en;
  logic [2:0]         r_we;
  logic [29:0]        r_addr;
  logic [63:0]        r_wdata;
  logic [63:0]        r_rdata [3];
  logic [LANES-1:0]   rep_req = '0;
  logic [9*LANES-1:0] rep_word = '0;
  logic [LANES-1:0]   rep_ack;

  kw_code_expander #(
    .LANES (LANES)
  ) u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .abort      (abort),
    .busy       (busy),
    .done       (done),
    .exp_lane   (exp_lane),
    .exp_phi    (exp_phi),
    .exp_period (exp_period),
    .exp_weil   (exp_weil),
    .exp_insert (exp_insert),
    .exp_prn    (exp_prn),
    .exp_flip   (exp_flip),
    .mk_req     (mk_req),
    .mk_period  (mk_period),
    .mk_prn     (mk_prn),
    .mk_block   (mk_block),
    .mk_done    (mk_done),
    .mk_flags   (mk_flags),
    .mk_values  (mk_values),
    .leg_req    (leg_req),
    .leg_write  (leg_write),
    .leg_addr   (leg_addr),
    .leg_wdata  (leg_wdata),
    .leg_ack    (leg_ack),
    .leg_rdata  (leg_rdata),
    .l_en       (l_en),
    .l_we       (l_we),
    .l_addr     (l_addr),
    .l_wdata    (l_wdata),
    .l_rdata    (l_rdata),
    .r_en       (r_en),
    .r_we       (r_we),
    .r_addr     (r_addr),
    .r_wdata    (r_wdata),
    .rep_req    (rep_req),
    .rep_word   (rep_word),
    .rep_ack    (rep_ack)
  );

  kw_sram_512x32 u_sram_l (
    .clk   (clk),
    .en    (l_en),
    .we    (l_we),
    .addr  (l_addr),
    .wdata (l_wdata),
    .rdata (l_rdata)
  );

  for (genvar macro = 0; macro < 3; macro++) begin : g_replica
    kw_sram_1024x64 u_sram_r (
      .clk   (clk),
      .en    (r_en[macro]),
      .we    (r_we[macro]),
      .addr  (r_addr[macro*10 +: 10]),
      .wdata (r_wdata),
      .rdata (r_rdata[macro])
    );
  end

  // -------------------------------------------------------------------------
  // Register file stand-in
  // -------------------------------------------------------------------------
  logic [127:0] settings;

  assign settings   = case_memory[LANE_BASE + int'(exp_lane)];
  assign exp_period = settings[127:96];
  assign exp_phi    = settings[93:80];
  assign exp_weil   = settings[77:64];
  assign exp_insert = settings[61:48];
  assign exp_prn    = settings[47:40];
  assign exp_flip   = settings[32];

  // -------------------------------------------------------------------------
  // Marker generator
  // -------------------------------------------------------------------------
  // The stand-in answers from the case's block table after the real unit's
  // latency, shows noise while busy, and flags any request that is not in
  // the table, repeated, or made while it is busy.
  logic [63:0] marker_table [logic [55:0]];
  int          marker_used  [logic [55:0]];
  int          requests_by_prn [256];

  if (REAL_MARKER) begin : g_real_marker
    logic mk_busy;

    kw_marker_gen u_marker_gen (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (1'b0),
      .seed    (case_memory[SEED_ADDRESS]),
      .epoch   (case_memory[SEED_ADDRESS + 1][63:0]),
      .req     (mk_req),
      .period  (mk_period),
      .prn     (mk_prn),
      .block   (mk_block),
      .busy    (mk_busy),
      .done    (mk_done),
      .flags   (mk_flags),
      .values  (mk_values)
    );
  end else begin : g_marker_model
    int          countdown = 0;
    logic [63:0] answer;

    always @(posedge clk) begin
      logic [55:0] key;
      mk_done <= 1'b0;
      if (!rst_n) begin
        countdown <= 0;
        mk_done   <= 1'b0;
      end else if (mk_req) begin
        key = {mk_period, mk_prn, mk_block};
        if (countdown != 0) begin
          fail("marker request while the generator is busy");
        end
        if (!marker_table.exists(key)) begin
          fail($sformatf("unexpected marker block period %h prn %0d block %0d", mk_period, mk_prn, mk_block));
          answer = '0;
        end else begin
          answer = marker_table[key];
          marker_used[key] = marker_used[key] + 1;
        end
        requests_by_prn[mk_prn] = requests_by_prn[mk_prn] + 1;
        countdown <= MARKER_DELAY - 1;
        mk_flags  <= $urandom();
        mk_values <= $urandom();
      end else if (countdown == 1) begin
        countdown <= 0;
        mk_done   <= 1'b1;
        mk_flags  <= answer[63:32];
        mk_values <= answer[31:0];
      end else if (countdown != 0) begin
        countdown <= countdown - 1;
        mk_flags  <= $urandom();
        mk_values <= $urandom();
      end
    end
  end

  // -------------------------------------------------------------------------
  // Monitors
  // -------------------------------------------------------------------------
  int writes = 0;
  int writes_idle = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int m = 0; m < 3; m++) begin
        if (r_en[m] && r_we[m]) begin
          writes++;
          if (!busy) begin
            writes_idle++;
          end
        end
      end
      if (busy && rep_ack != '0) begin
        fail("lane read acknowledged while busy");
      end
    end
  end

  // Lanes: each reads its words in order and checks them at the acknowledge
  logic [LANES-1:0] expect_ack = '0;
  int               lane_errors [LANES];

  always @(negedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst_n && rep_ack[l] && !expect_ack[l]) begin
        fail($sformatf("lane %0d: acknowledge without a request", l));
      end
    end
  end

  task automatic lane_reader(input int lane, input int gaps);
    logic [63:0] want;
    for (int word = 0; word < WORDS; word++) begin
      int gap;
      gap = gaps ? $urandom_range(0, 3) : 0;
      if (gap != 0) begin
        rep_req[lane] = 1'b0;
        repeat (gap) step();
      end
      rep_req[lane] = 1'b1;
      rep_word[9*lane +: 9] = 9'(word);
      expect_ack[lane] = 1'b1;
      do begin
        step();
      end while (!rep_ack[lane]);
      want = case_memory[REPLICA + lane * WORDS + word][63:0];
      if (r_rdata[lane % 3] !== want) begin
        fail($sformatf("lane %0d word %0d: got %h, expected %h", lane, word, r_rdata[lane % 3], want));
        lane_errors[lane]++;
      end
      step();
      expect_ack[lane] = 1'b0;
    end
    rep_req[lane] = 1'b0;
  endtask

  task automatic read_all_lanes(input int gaps);
    for (int l = 0; l < LANES; l++) begin
      lane_errors[l] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      fork
        automatic int lane = l;
        lane_reader(lane, gaps);
      join_none
    end
    wait fork;
  endtask

  // -------------------------------------------------------------------------
  // Steps
  // -------------------------------------------------------------------------
  task automatic legendre_access(input logic write, input int address, input logic [31:0] data,
                                 output logic [31:0] result);
    int wait_cycles;
    leg_req   = 1'b1;
    leg_write = write;
    leg_addr  = 9'(address);
    leg_wdata = data;
    step();
    leg_req     = 1'b0;
    wait_cycles = 1;
    while (!leg_ack && wait_cycles < 10) begin
      step();
      wait_cycles++;
    end
    if (!leg_ack) begin
      fail("no Legendre acknowledge");
    end else if (wait_cycles != 3) begin
      fail($sformatf("Legendre acknowledge after %0d cycles", wait_cycles));
    end
    result = leg_rdata;
    step();
    if (leg_ack) begin
      fail("Legendre acknowledge longer than one cycle");
    end
  endtask

  logic outstanding_at_abort;

  task automatic expand(input int abort_after, output int cycles);
    start = 1'b1;
    step();
    start  = 1'b0;
    cycles = 1;
    if (!busy) begin
      fail("busy not set in the cycle after start");
    end
    while (!done && cycles < 2 * CYCLE_LIMIT) begin
      if (cycles == abort_after) begin
        outstanding_at_abort = u_dut.mk_outstanding;
        abort = 1'b1;
        step();
        abort = 1'b0;
        if (busy) begin
          fail("busy still set after abort");
        end
        return;
      end
      if (!busy) begin
        fail("busy dropped baseline done");
        return;
      end
      step();
      cycles++;
    end
    if (!done) begin
      fail("no done");
      return;
    end
    step();
    if (done || busy) begin
      fail("done longer than one cycle or busy after done");
    end
  endtask

  task automatic scramble_replica();
    for (int a = 0; a < 1024; a++) begin
      g_replica[0].u_sram_r.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom(), $urandom()};
      g_replica[1].u_sram_r.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom(), $urandom()};
      g_replica[2].u_sram_r.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom(), $urandom()};
    end
  endtask

  task automatic score(input string name, input int errors_baseline);
    if (errors == errors_baseline) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d mismatches)", name, errors - errors_baseline);
    end
  endtask

  // -------------------------------------------------------------------------
  // Test
  // -------------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    int          baseline;
    int          cycles;
    int          entries;
    string       case_file;

    if (!$value$plusargs("case=%s", case_file)) begin
      case_file = "../../cases/expander.hex";
    end
    $readmemh(case_file, case_memory);
    entries = int'(case_memory[SEED_ADDRESS + 2]);
    for (int e = 0; e < entries; e++) begin
      logic [127:0] entry;
      entry = case_memory[MARKERS + e];
      marker_table[{entry[127:96], entry[95:88], entry[79:64]}] = entry[63:0];
      marker_used[{entry[127:96], entry[95:88], entry[79:64]}] = 0;
    end
    for (int p = 0; p < 256; p++) begin
      requests_by_prn[p] = 0;
    end

    // Reset
    baseline = errors;
    repeat (3) step();
    rst_n = 1'b1;
    step();
    if (busy !== 1'b0 || done !== 1'b0 || mk_req !== 1'b0 || leg_ack !== 1'b0
        || rep_ack !== '0 || r_en !== '0 || l_en !== 1'b0 || $isunknown(exp_lane)) begin
      fail("outputs not cleared by reset");
    end
    score("reset", baseline);

    // Legendre sequence through the register port
    baseline = errors;
    for (int w = 0; w < WORDS; w++) begin
      legendre_access(1'b1, w, case_memory[LEGENDRE + w][31:0], data);
    end
    for (int w = 0; w < WORDS; w += 7) begin
      legendre_access(1'b0, w, '0, data);
      if (data !== case_memory[LEGENDRE + w][31:0]) begin
        fail($sformatf("Legendre word %0d reads %h", w, data));
      end
    end
    score("legendre load and read-back", baseline);

    // Full expansion
    baseline = errors;
    writes = 0;
    expand(-1, cycles);
    $display("FIGURE expand_cycles %0d (%0d lanes)", cycles, LANES);
    if (cycles >= CYCLE_LIMIT) begin
      fail($sformatf("expansion took %0d cycles", cycles));
    end
    if (writes != LANES * WORDS || writes_idle != 0) begin
      fail($sformatf("%0d replica writes, %0d while idle", writes, writes_idle));
    end
    if (!REAL_MARKER) begin
      for (int l = 0; l < LANES; l++) begin
        logic [127:0] lane_settings;
        lane_settings = case_memory[LANE_BASE + l];
        if (requests_by_prn[lane_settings[47:40]] != int'(lane_settings[31:0])) begin
          fail($sformatf("lane %0d: %0d marker requests, expected %0d", l,
                         requests_by_prn[lane_settings[47:40]], lane_settings[31:0]));
        end
      end
      foreach (marker_used[key]) begin
        if (marker_used[key] > 1) begin
          fail($sformatf("marker block %h requested %0d times", key, marker_used[key]));
        end
      end
    end
    score("expansion run", baseline);

    baseline = errors;
    read_all_lanes(1);
    score("replica words, lane reads with gaps", baseline);

    baseline = errors;
    read_all_lanes(0);
    score("replica words, back-to-back lane reads", baseline);

    // Abort in the middle of a lane, restart at once onto a scrambled replica
    baseline = errors;
    scramble_replica();
    expand(20011, cycles);
    writes = 0;
    writes_idle = 0;
    repeat (60) step();
    if (writes != 0 || mk_req) begin
      fail("activity after abort");
    end
    expand(-1, cycles);
    $display("FIGURE expand_cycles_after_abort %0d", cycles);
    score("abort and restart", baseline);

    baseline = errors;
    read_all_lanes(1);
    score("replica words after restart", baseline);

    // Restart right behind an abort while a marker block is outstanding
    baseline = errors;
    scramble_replica();
    expand(300, cycles);
    if (!outstanding_at_abort) begin
      fail("no marker block outstanding at the abort");
    end
    expand(-1, cycles);
    read_all_lanes(0);
    score("restart with a marker block outstanding", baseline);

    // The gated clock stops while idle
    baseline = errors;
    begin
      int edges;
      edges = 0;
      fork
        begin
          repeat (20) begin
            @(posedge u_dut.gclk);
            edges++;
          end
        end
        repeat (20) step();
      join_any
      disable fork;
      if (edges != 0) begin
        fail($sformatf("%0d gated clock edges while idle", edges));
      end
    end
    score("clock gated while idle", baseline);

    begin
      int    slot;
      int    word;
      string ahead;

      // Replica port phase, Legendre access and expansion alone
      baseline = errors;
      slot_probe(slot);
      check_slot("probe", 0);
      legendre_access(1'b0, 0, '0, data);
      check_slot("one Legendre access", 4);
      legendre_access(1'b0, 1, '0, data);
      legendre_access(1'b1, 1, data, data);
      check_slot("two Legendre accesses", 8);
      expand(-1, cycles);
      check_slot("expansion", cycles + 1);
      score("replica port phase, Legendre access and expansion alone", baseline);

      // An access one to three cycles ahead of the start shares 4 - lead
      // cycles with the expansion, and at four it shares none. The write
      // restores a spoiled word, so the replica is exact only if the
      // expansion reads the new value.
      word = 5;
      for (int lead = 1; lead <= 4; lead++) begin
        baseline = errors;
        ahead    = lead == 1 ? "1 cycle" : $sformatf("%0d cycles", lead);
        legendre_access(1'b1, word, ~case_memory[LEGENDRE + word][31:0], data);
        scramble_replica();
        slot_probe(slot);
        access_before_start(lead, 1'b1, word, case_memory[LEGENDRE + word][31:0], data, cycles);
        check_slot({"write ", ahead, " ahead"}, lead + cycles + 1);
        read_all_lanes(0);
        score({"Legendre write ", ahead, " before an expansion starts"}, baseline);
      end

      for (int lead = 1; lead <= 3; lead++) begin
        baseline = errors;
        ahead    = lead == 1 ? "1 cycle" : $sformatf("%0d cycles", lead);
        word     = 100 * lead + 17;
        slot_probe(slot);
        access_before_start(lead, 1'b0, word, '0, data, cycles);
        if (data !== case_memory[LEGENDRE + word][31:0]) begin
          fail($sformatf("Legendre word %0d reads %h %s ahead of the start", word, data, ahead));
        end
        check_slot({"read ", ahead, " ahead"}, lead + cycles + 1);
        score({"Legendre read ", ahead, " before an expansion starts"}, baseline);
      end
    end

    $display("expander: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("code expander test failed");
    end
    $finish;
  end

  // -------------------------------------------------------------------------
  // Replica port phase
  // -------------------------------------------------------------------------
  // Lane 0 is served in slot 0, so its wait for a grant gives the slot
  // counter in the cycle of its request. The probe's own cycles leave the
  // counter at 1 for the next clocked cycle.
  task automatic slot_probe(output int slot_now);
    int latency;
    rep_req[0]    = 1'b1;
    rep_word[8:0] = '0;
    expect_ack[0] = 1'b1;
    latency       = 0;
    do begin
      step();
      latency++;
    end while (!rep_ack[0] && latency < 10);
    rep_req[0] = 1'b0;
    step();
    expect_ack[0] = 1'b0;
    if (latency < 3 || latency > 5) begin
      fail($sformatf("lane 0 acknowledged %0d cycles after its request", latency));
      slot_now = -1;
    end else begin
      slot_now = (6 - latency) % 3;
    end
  endtask

  task automatic check_slot(input string name, input int clocked);
    int slot_now;
    slot_probe(slot_now);
    if (slot_now != (1 + clocked) % 3) begin
      fail($sformatf("%s: slot counter %0d after %0d clocked cycles, expected %0d", name, slot_now,
                     clocked, (1 + clocked) % 3));
    end
  endtask

  // The access is requested in the current cycle and the expansion starts
  // lead cycles later
  task automatic access_before_start(input int lead, input logic write, input int word,
                                     input logic [31:0] wdata, output logic [31:0] result,
                                     output int cycles);
    fork
      legendre_access(write, word, wdata, result);
      begin
        repeat (lead) step();
        expand(-1, cycles);
      end
    join
  endtask

endmodule
