// ===========================================================================
// tb_marker_gen.sv  Marker generator and S-box unit testbench
// ===========================================================================

module tb_marker_gen;

  localparam int CASES       = 56;
  localparam int LATENCY     = 41;
  localparam int RECORD_BITS = 440;

  logic         clk;
  logic         rst_n;
  logic [127:0] seed;
  logic [63:0]  epoch;
  logic         req;
  logic [31:0]  period;
  logic [7:0]   prn;
  logic [15:0]  block;
  logic         busy;
  logic         done;
  logic [31:0]  flags;
  logic [31:0]  values;

  logic [7:0]   sbox_data;
  logic [7:0]   sbox_result;

  logic [RECORD_BITS-1:0] records [CASES];

  int failures = 0;
  int checks   = 0;
  int cycle    = 0;

  kw_marker_gen u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .seed    (seed),
    .epoch   (epoch),
    .req     (req),
    .period  (period),
    .prn     (prn),
    .block   (block),
    .busy    (busy),
    .done    (done),
    .flags   (flags),
    .values  (values)
  );

  kw_aes_sbox u_sbox (
    .data   (sbox_data),
    .result (sbox_result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // -------------------------------------------------------------------------
  // Reference S-box from the field definition
  // -------------------------------------------------------------------------
  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] reference_sbox(input logic [7:0] a);
    logic [7:0] inverse;
    logic [7:0] result;
    inverse = '0;
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf_multiply(a, 8'(candidate)) == 8'h01) begin
        inverse = 8'(candidate);
      end
    end
    result = 8'h63;
    for (int shift = 0; shift < 5; shift++) begin
      result = result ^ ((inverse << shift) | (inverse >> (8 - shift)));
    end
    return result;
  endfunction

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  task automatic check(input string name, input logic [127:0] actual, input logic [127:0] expected);
    checks++;
    if (actual !== expected) begin
      failures++;
      $display("FAIL %s: got %h, expected %h", name, actual, expected);
    end
  endtask

  task automatic drive_request(input int index);
    logic [RECORD_BITS-1:0] record;
    record = records[index];
    seed   = record[439:312];
    epoch  = record[311:248];
    period = record[247:216];
    prn    = record[215:208];
    block  = record[207:192];
    req    = 1'b1;
  endtask

  // The unit samples every input only with req
  task automatic release_request();
    req    = 1'b0;
    seed   = ~seed;
    epoch  = ~epoch;
    period = ~period;
    prn    = ~prn;
    block  = ~block;
  endtask

  task automatic check_result(input int index, input int flip);
    logic [RECORD_BITS-1:0] record;
    logic [127:0]           cipher;
    logic [31:0]            expected_flags;
    logic [31:0]            expected_values;
    record          = records[index];
    cipher          = record[191:64];
    expected_flags  = record[63:32] ^ 32'(flip);
    expected_values = record[31:0];
    check($sformatf("case %0d cipher", index), u_dut.cipher, cipher);
    check($sformatf("case %0d flags", index), 128'(flags), 128'(expected_flags));
    check($sformatf("case %0d values", index), 128'(values), 128'(expected_values));
  endtask

  // One request with its cycle-exact busy and done, then idle cycles
  task automatic run_block(input int index, input int idle, input int flip);
    int started;
    @(negedge clk);
    drive_request(index);
    started = cycle;
    @(negedge clk);
    release_request();
    while (!done) begin
      check($sformatf("case %0d busy", index), 128'(busy), 128'(1));
      if (cycle - started > LATENCY) begin
        break;
      end
      @(negedge clk);
    end
    check($sformatf("case %0d latency", index), 128'(cycle - started), 128'(LATENCY));
    check($sformatf("case %0d busy at done", index), 128'(busy), 128'(0));
    check_result(index, flip);
    for (int i = 0; i < idle; i++) begin
      @(negedge clk);
      check($sformatf("case %0d idle done", index), 128'({busy, done}), 128'(0));
      check_result(index, flip);
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin
    int    flip;
    string case_file;
    flip = 0;
    if ($test$plusargs("wrong_expectation")) begin
      flip = 1;
    end
    if (!$value$plusargs("cases=%s", case_file)) begin
      $fatal(1, "no case file given");
    end
    $readmemh(case_file, records);

    // S-box, every input
    for (int a = 0; a < 256; a++) begin
      sbox_data = 8'(a);
      #1;
      check($sformatf("sbox %02h", a), 128'(sbox_result), 128'(reference_sbox(8'(a))));
    end

    // Reset
    rst_n  = 1'b0;
    req    = 1'b0;
    seed   = '0;
    epoch  = '0;
    period = '0;
    prn    = '0;
    block  = '0;
    repeat (3) @(negedge clk);
    check("busy and done in reset", 128'({busy, done}), 128'(0));
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check("busy and done after reset", 128'({busy, done}), 128'(0));

    // Published block with a zero counter block, from NIST SP 800-38B,
    // Recommendation for Block Cipher Modes of Operation: The CMAC Mode for
    // Authentication, appendix D.1 (subkey generation, AES-128)
    @(negedge clk);
    seed   = 128'h2b7e151628aed2a6abf7158809cf4f3c;
    epoch  = '0;
    period = '0;
    prn    = '0;
    block  = '0;
    req    = 1'b1;
    @(negedge clk);
    release_request();
    repeat (LATENCY - 1) @(negedge clk);
    check("published block done", 128'(done), 128'(1));
    check("published block cipher", u_dut.cipher, 128'h7df76b0c1ab899b33e42f047b91b546f);

    // Every case with idle gaps, flags held through the gap
    for (int index = 0; index < CASES; index++) begin
      run_block(index, index % 4, flip);
    end

    // Back to back, each request in the cycle of the previous done
    @(negedge clk);
    drive_request(0);
    @(negedge clk);
    release_request();
    for (int index = 1; index < CASES; index++) begin
      repeat (LATENCY - 1) begin
        check($sformatf("case %0d back to back done", index - 1), 128'(done), 128'(0));
        @(negedge clk);
      end
      check($sformatf("case %0d back to back done", index - 1), 128'(done), 128'(1));
      check_result(index - 1, 0);
      drive_request(index);
      @(negedge clk);
      release_request();
    end
    repeat (LATENCY - 1) @(negedge clk);
    check("last back to back done", 128'(done), 128'(1));
    check_result(CASES - 1, 0);

    // A request while busy restarts the block, at every step
    for (int step = 1; step <= 40; step++) begin
      @(negedge clk);
      drive_request(step % CASES);
      @(negedge clk);
      release_request();
      repeat (step - 1) @(negedge clk);
      drive_request((step + 1) % CASES);
      @(negedge clk);
      release_request();
      repeat (LATENCY - 1) begin
        check($sformatf("restart at step %0d done", step), 128'(done), 128'(0));
        @(negedge clk);
      end
      check($sformatf("restart at step %0d done", step), 128'(done), 128'(1));
      check_result((step + 1) % CASES, 0);
    end

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "marker generator bench failed");
    end
    $finish;
  end

endmodule
