// ===========================================================================
// tb_results.sv  Result collector testbench
// ===========================================================================

module tb_results #(
  parameter int LANES = 8
);

  localparam int RESULTS     = 2 * LANES;
  localparam int CYCLE_LIMIT = 200000;

  // -------------------------------------------------------------------------
  // Collector and a model of the lanes' shift chain
  // -------------------------------------------------------------------------
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        start     = 1'b0;
  logic        res_ready = 1'b0;
  logic        done;
  logic        chain_shift;
  logic        res_valid;
  logic [63:0] res_data;
  logic [4:0]  res_tag;
  logic [39:0] slots [RESULTS];

  always #5 clk = ~clk;

  kw_results #(
    .LANES (LANES)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_rst_n  (rst_n),
    .start       (start),
    .done        (done),
    .chain_data  (slots[RESULTS-1]),
    .chain_shift (chain_shift),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_tag     (res_tag),
    .res_ready   (res_ready)
  );

  // Slot 2p holds the marked sums of chain position p, slot 2p+1 its
  // unmarked sums, and zeros enter at the west end.
  always @(posedge clk) begin
    if (chain_shift) begin
      slots[0] <= '0;
      for (int slot = 1; slot < RESULTS; slot++) begin
        slots[slot] <= slots[slot-1];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Expectations
  // -------------------------------------------------------------------------
  int          chain_order [LANES];
  logic [63:0] expected_data [RESULTS];
  logic [4:0]  expected_tag  [RESULTS];
  int          failures = 0;
  int          checks   = 0;
  bit          wrong_expectation;

  function automatic logic [19:0] random_sum();
    case ($urandom_range(0, 5))
      0:       return 20'h7FFFF;
      1:       return 20'h80000;
      2:       return 20'hFFFFF;
      default: return 20'($urandom);
    endcase
  endfunction

  task automatic load_chain();
    int position;
    int marked;
    for (int slot = 0; slot < RESULTS; slot++) begin
      slots[slot] = {random_sum(), random_sum()};
    end
    for (int index = 0; index < RESULTS; index++) begin
      position = LANES - 1 - index / 2;
      marked   = index % 2;
      expected_data[index] = {{12{slots[2*position + 1 - marked][39]}},
                              slots[2*position + 1 - marked][39:20],
                              {12{slots[2*position + 1 - marked][19]}},
                              slots[2*position + 1 - marked][19:0]};
      expected_tag[index]  = {4'(chain_order[position]), 1'(marked)};
    end
    if (wrong_expectation) begin
      expected_tag[RESULTS/2] ^= 5'b00010;
    end
  endtask

  // -------------------------------------------------------------------------
  // Monitor
  // -------------------------------------------------------------------------
  int          taken       = 0;
  int          shifts      = 0;
  int          done_pulses = 0;
  int          first_cycle = 0;
  int          done_cycle  = 0;
  int          cycle       = 0;
  bit          held        = 1'b0;
  logic [63:0] held_data;
  logic [4:0]  held_tag;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // The output and prefetch registers hold two results at most
      if (chain_shift) begin
        shifts <= shifts + 1;
        if (shifts - taken - int'(res_valid && res_ready) >= 2) begin
          $display("FAIL cycle %0d: chain_shift with both registers full", cycle);
          failures++;
        end
      end
      if (held && (!res_valid || res_data !== held_data || res_tag !== held_tag)) begin
        $display("FAIL cycle %0d: result changed while not taken", cycle);
        failures++;
      end
      held      <= res_valid && !res_ready;
      held_data <= res_data;
      held_tag  <= res_tag;
      if (res_valid && res_ready) begin
        checks++;
        if (taken == 0) begin
          first_cycle <= cycle;
        end
        if (taken >= RESULTS || res_data !== expected_data[taken] ||
            res_tag !== expected_tag[taken]) begin
          $display("FAIL result %0d: data %h tag %h, expected %h tag %h", taken, res_data,
                   res_tag, expected_data[taken], expected_tag[taken]);
          failures++;
        end
        if (done != (taken == RESULTS - 1)) begin
          $display("FAIL result %0d: done %b", taken, done);
          failures++;
        end
        taken <= taken + 1;
      end else if (done) begin
        $display("FAIL cycle %0d: done without a handshake", cycle);
        failures++;
      end
      if (done) begin
        done_pulses <= done_pulses + 1;
        done_cycle  <= cycle;
      end
    end else begin
      held <= 1'b0;
    end
  end

  initial begin
    repeat (CYCLE_LIMIT) @(posedge clk);
    $display("FAIL watchdog: no end after %0d cycles", CYCLE_LIMIT);
    $fatal(1, "results bench hung");
  end

  // -------------------------------------------------------------------------
  // Sequences
  // -------------------------------------------------------------------------
  task automatic drain(input string name, input int ready_percent);
    logic shift_before;

    load_chain();
    taken       = 0;
    shifts      = 0;
    done_pulses = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    // chain_shift comes from a flop, so a change of res_ready must not
    // reach it before the next edge
    while (done_pulses == 0) begin
      shift_before = chain_shift;
      res_ready    = ($urandom_range(1, 100) <= ready_percent);
      #1;
      if (chain_shift !== shift_before) begin
        $display("FAIL %s: chain_shift follows res_ready within the cycle", name);
        failures++;
      end
      @(negedge clk);
    end
    res_ready = 1'b0;
    repeat (5) @(negedge clk);
    checks++;
    if (taken != RESULTS || shifts != RESULTS || done_pulses != 1 || res_valid) begin
      $display("FAIL %s: %0d taken, %0d shifts, %0d done pulses, res_valid %b", name, taken,
               shifts, done_pulses, res_valid);
      failures++;
    end
    if (ready_percent == 100) begin
      checks++;
      if (done_cycle - first_cycle != RESULTS - 1) begin
        $display("FAIL %s: %0d cycles for %0d results", name, done_cycle - first_cycle + 1,
                 RESULTS);
        failures++;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Cases
  // -------------------------------------------------------------------------
  initial begin
    int count;

    wrong_expectation = $test$plusargs("wrong_expectation");
    count = 0;
    for (int column = 0; column < 3; column++) begin
      for (int lane = column; lane < LANES; lane += 3) begin
        chain_order[count] = lane;
        count++;
      end
    end

    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    checks++;
    if (res_valid || chain_shift || done) begin
      $display("FAIL reset: outputs active in reset");
      failures++;
    end
    rst_n = 1'b1;
    res_ready = 1'b1;
    repeat (3) @(negedge clk);
    checks++;
    if (res_valid || chain_shift || done) begin
      $display("FAIL idle: outputs active before start");
      failures++;
    end

    drain("full rate", 100);
    drain("ready half the time", 50);
    drain("ready rarely", 10);
    for (int run = 0; run < 5; run++) begin
      drain($sformatf("random %0d", run), $urandom_range(20, 95));
    end

    // Core reset in mid-drain, then a full drain
    load_chain();
    taken  = 0;
    shifts = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    res_ready = 1'b1;
    repeat (LANES / 2) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    checks++;
    if (res_valid || chain_shift || done) begin
      $display("FAIL reset: outputs active in a reset during the drain");
      failures++;
    end
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    checks++;
    if (res_valid || chain_shift) begin
      $display("FAIL reset: drain goes on after the reset");
      failures++;
    end
    drain("after reset", 70);

    $display("results: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "results bench failed");
    end
    $finish;
  end

endmodule
