// ===========================================================================
// kw_bench.svh  Shared testbench drivers, monitors and sequences
// ===========================================================================

// ---------------------------------------------------------------------------
// Register map
// ---------------------------------------------------------------------------
localparam logic [13:0] REG_ID             = 14'h000;
localparam logic [13:0] REG_CTRL           = 14'h004;
localparam logic [13:0] REG_STATUS         = 14'h008;
localparam logic [13:0] REG_IRQ_STATUS     = 14'h00C;
localparam logic [13:0] REG_IRQ_ENABLE     = 14'h010;
localparam logic [13:0] REG_SAMPLE_COUNT   = 14'h014;
localparam logic [13:0] REG_CAPTURE_FIRST  = 14'h018;
localparam logic [13:0] REG_PASS_CYCLES    = 14'h01C;
localparam logic [13:0] REG_VERIFY_CYCLES  = 14'h020;
localparam logic [13:0] REG_VERIFY_MODMULS = 14'h024;
localparam logic [13:0] REG_MODMUL_CYCLES  = 14'h028;
localparam logic [13:0] REG_MSG_HEADER     = 14'h02C;
localparam logic [13:0] LANE_BASE          = 14'h200;
localparam logic [13:0] KEY_X_BASE         = 14'h400;
localparam logic [13:0] KEY_Y_BASE         = 14'h420;
localparam logic [13:0] DIGEST_BASE        = 14'h440;
localparam logic [13:0] LEGENDRE_BASE      = 14'h2000;

localparam int OFFSET_CARR_FREQ   = 'h00;
localparam int OFFSET_CODE_FREQ   = 'h04;
localparam int OFFSET_CODE_FRAC   = 'h08;
localparam int OFFSET_CODE_PHASE  = 'h0C;
localparam int OFFSET_CODE_PERIOD = 'h10;
localparam int OFFSET_WEIL        = 'h14;
localparam int OFFSET_PRN         = 'h18;

localparam logic [31:0] ST_CAPTURING = 32'h001;
localparam logic [31:0] ST_HELD      = 32'h002;
localparam logic [31:0] ST_FRESH     = 32'h004;
localparam logic [31:0] ST_MSG_BUSY  = 32'h008;
localparam logic [31:0] ST_VERIFYING = 32'h010;
localparam logic [31:0] ST_EXPANDING = 32'h020;
localparam logic [31:0] ST_PASS      = 32'h040;
localparam logic [31:0] ST_DRAIN     = 32'h080;
localparam logic [31:0] ST_OUTCOME   = 32'h700;
localparam logic [31:0] ST_SNAPSHOT  = ST_HELD | ST_FRESH;
localparam logic [31:0] ST_BUSY_MASK = 32'h0FF;

localparam logic [31:0] IRQ_CAPTURE_DONE = 32'h1;
localparam logic [31:0] IRQ_MSG_DONE     = 32'h2;

localparam int OUTCOME_OK          = 1;
localparam int OUTCOME_LENGTH      = 2;
localparam int OUTCOME_RANGE       = 3;
localparam int OUTCOME_SIGNATURE   = 4;
localparam int OUTCOME_NO_SNAPSHOT = 5;

localparam int SAMPLES        = 40920;
localparam int SNAPSHOT_WORDS = 2558;
localparam int LEGENDRE_WORDS = 320;
localparam int CASE_LANES     = 9;
localparam int PASS_LENGTH    = 20460;
localparam int LATENCY_BOUND  = 1000000;
localparam int FIXED_LATENCY  = 44;

localparam real PCLK_PERIOD    = 20.0;
localparam real FRONT_END_NS   = 1000.0 / 20.46;
localparam real PCLK_PHASE     = 7.0710678;
localparam real RST_MIN_NS     = 100.0;
localparam real PRESET_MIN_NS  = 40.0;
localparam int  APB_TIMEOUT    = 4000;

// ---------------------------------------------------------------------------
// Ports
// ---------------------------------------------------------------------------
logic        clk        = 1'b0;
logic        rst_n      = 1'b1;
logic        smp_valid  = 1'b0;
logic [1:0]  smp_i      = '0;
logic [1:0]  smp_q      = '0;
logic        msg_valid  = 1'b0;
logic [31:0] msg_data   = '0;
logic        msg_last   = 1'b0;
logic        msg_ready;
logic        res_valid;
logic [63:0] res_data;
logic [4:0]  res_tag;
logic        res_ready  = 1'b0;
logic        irq;
logic        pclk       = 1'b0;
logic        presetn    = 1'b1;
logic        psel       = 1'b0;
logic        penable    = 1'b0;
logic        pwrite     = 1'b0;
logic [13:0] paddr      = '0;
logic [31:0] pwdata     = '0;
logic [31:0] prdata;
logic        pready;
logic        pslverr;
logic        scan_en    = 1'b0;
logic        test_mode  = 1'b0;
logic [7:0]  scan_in    = '0;
logic [7:0]  scan_out;

// ---------------------------------------------------------------------------
// Clocks and cycle count
// ---------------------------------------------------------------------------
real    clk_period = 9.775;
longint cycle      = 0;

// Edges are placed on absolute times, so that the mean period is exact at
// the 1 ps resolution
initial begin : core_clock
  longint edges;
  edges = 0;
  void'($value$plusargs("period_ns=%f", clk_period));
  forever begin
    edges++;
    #(edges * clk_period / 2.0 - $realtime);
    clk = ~clk;
  end
end

initial begin : apb_clock
  longint edges;
  edges = 0;
  #(PCLK_PHASE);
  forever begin
    pclk = ~pclk;
    edges++;
    #(PCLK_PHASE + edges * PCLK_PERIOD / 2.0 - $realtime);
  end
end

// Inputs are driven at the falling edge and outputs are sampled at the
// rising edge. Verilator lets an input assigned at a rising edge reach the
// flops on that same edge, so the bench never drives there.
always @(negedge clk) begin
  cycle = cycle + 1;
end

task automatic clk_edge();
  @(negedge clk);
endtask

task automatic pclk_edge();
  @(negedge pclk);
endtask

// ---------------------------------------------------------------------------
// Reporting
// ---------------------------------------------------------------------------
int    errors = 0;
string run_name = "";

function automatic void fail(string text);
  errors++;
  $display("%0.1f ns  MISMATCH  %s", $realtime, text);
  $display("BENCH FAIL");
  $error("%s", text);
endfunction

function automatic void check(bit condition, string text);
  if (!condition) begin
    fail(text);
  end
endfunction

function automatic void check_word(string name, logic [63:0] seen, logic [63:0] expected);
  if (seen !== expected) begin
    fail($sformatf("%s: expected %h, seen %h", name, expected, seen));
  end
endfunction

function automatic void note(string text);
  $display("%0.1f ns  %s", $realtime, text);
endfunction

// ---------------------------------------------------------------------------
// Case files
// ---------------------------------------------------------------------------
logic [31:0] legendre_words [LEGENDRE_WORDS];
logic [31:0] key_words      [16];
logic [63:0] snapshot       [SNAPSHOT_WORDS];
logic [31:0] lane_words     [CASE_LANES * 8];
logic [63:0] lane_sums      [CASE_LANES * 2];
logic [31:0] message_file   [48];

class KeyMessage;
  string       name;
  int          outcome;
  int          count;
  logic [31:0] products;
  logic [31:0] verify_cycles;
  logic [31:0] product_cycles;
  logic [31:0] digest [8];
  logic [31:0] words  [40];
endclass

function automatic KeyMessage load_message(string name);
  KeyMessage message;
  message = new();
  $readmemh({"tests/cases/msg_", name, ".hex"}, message_file);
  message.name = name;
  message.outcome = int'(message_file[0]);
  message.count = int'(message_file[1]);
  check(message.count <= $size(message.words) && 13 + message.count <= $size(message_file),
        $sformatf("message %s of %0d words fits the case buffers", name, message.count));
  message.products = message_file[2];
  message.verify_cycles = message_file[3];
  message.product_cycles = message_file[4];
  for (int index = 0; index < 8; index++) begin
    message.digest[index] = message_file[5 + index];
  end
  for (int index = 0; index < message.count; index++) begin
    message.words[index] = message_file[13 + index];
  end
  return message;
endfunction

task automatic load_case(string name);
  $readmemh({"tests/cases/", name, "_samples.hex"}, snapshot);
  $readmemh({"tests/cases/", name, "_lanes.hex"}, lane_words);
  $readmemh({"tests/cases/", name, "_sums.hex"}, lane_sums);
endtask

function automatic logic [3:0] snapshot_sample(int k);
  return snapshot[k / 16][4 * (k % 16) +: 4];
endfunction

function automatic logic [13:0] lane_address(int lane, int offset);
  return LANE_BASE + 14'('h20 * lane + offset);
endfunction

function automatic logic [31:0] lane_word(int lane, int offset);
  return lane_words[lane * 8 + offset / 4];
endfunction

// Lane order along the result chain, west to east
function automatic int chain_lane(int position);
  int count;
  count = 0;
  for (int column = 0; column < 3; column++) begin
    for (int lane = column; lane < LANES; lane += 3) begin
      if (count == position) begin
        return lane;
      end
      count++;
    end
  end
  return -1;
endfunction

// ---------------------------------------------------------------------------
// APB master
// ---------------------------------------------------------------------------
bit          apb_busy      = 1'b0;
bit          apb_abandon   = 1'b0;
realtime     apb_done_time = 0;
bit          apb_request   = 1'b0;
bit          apb_request_write;
logic [13:0] apb_request_address;
logic [31:0] apb_request_data;
logic [31:0] apb_response_data;
bit          apb_response_error;

// Every transfer is made by one server process. Verilator inlines a task at
// each call, and this keeps the inlined part small.
task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit error);
  while (apb_busy) begin
    pclk_edge();
  end
  apb_busy = 1'b1;
  apb_request_write = write;
  apb_request_address = address;
  apb_request_data = data;
  apb_request = 1'b1;
  wait (!apb_request);
  rdata = apb_response_data;
  error = apb_response_error;
  apb_busy = 1'b0;
endtask

initial begin : apb_server
  int waited;
  bit seen_ready;

  forever begin
    wait (apb_request);
    apb_response_data = '0;
    apb_response_error = 1'b1;

    pclk_edge();
    if (!apb_abandon) begin
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = apb_request_write;
      paddr   = apb_request_address;
      pwdata  = apb_request_write ? apb_request_data : $urandom;
      pclk_edge();
    end
    if (!apb_abandon) begin
      penable = 1'b1;
    end

    waited = 0;
    seen_ready = 1'b0;
    apb_done_time = $realtime;
    while (!seen_ready && !apb_abandon) begin
      @(posedge pclk);
      seen_ready = pready === 1'b1 && !apb_abandon;
      apb_done_time = $realtime;
      if (seen_ready) begin
        apb_response_data = prdata;
        apb_response_error = pslverr;
      end
      pclk_edge();
      waited++;
      if (waited == APB_TIMEOUT) begin
        fail($sformatf("APB transfer to %h hangs", apb_request_address));
        apb_abandon = 1'b1;
      end
    end

    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'($urandom);
    paddr   = 14'($urandom);
    pwdata  = $urandom;
    apb_request = 1'b0;
  end
end

task automatic apb_write(input logic [13:0] address, input logic [31:0] data);
  logic [31:0] rdata;
  bit          error;
  apb_access(1'b1, address, data, rdata, error);
  check(!error, $sformatf("write to %h: pslverr seen, none expected", address));
endtask

task automatic apb_read(input logic [13:0] address, output logic [31:0] data);
  bit error;
  apb_access(1'b0, address, '0, data, error);
  check(!error, $sformatf("read of %h: pslverr seen, none expected", address));
  check(!$isunknown(data), $sformatf("read of %h: unknown data", address));
endtask

task automatic apb_expect(input logic [13:0] address, input logic [31:0] expected,
                          input logic [31:0] mask = '1);
  logic [31:0] data;
  apb_read(address, data);
  check_word($sformatf("register %h", address), 64'(data & mask), 64'(expected & mask));
endtask

task automatic apb_refused_write(input logic [13:0] address, input logic [31:0] data);
  logic [31:0] rdata;
  bit          error;
  apb_access(1'b1, address, data, rdata, error);
  check(error, $sformatf("write to %h: pslverr expected, not seen", address));
endtask

task automatic apb_refused_read(input logic [13:0] address);
  logic [31:0] rdata;
  bit          error;
  apb_access(1'b0, address, '0, rdata, error);
  check(error, $sformatf("read of %h: pslverr expected, not seen", address));
  check_word($sformatf("refused read of %h", address), 64'(rdata), 64'(0));
endtask

// Write-only words read zero. Whether such a read also raises pslverr is
// left open by the register map, so it is not checked.
task automatic apb_zero_read(input logic [13:0] address);
  logic [31:0] rdata;
  bit          error;
  apb_access(1'b0, address, '0, rdata, error);
  check_word($sformatf("read of write-only %h", address), 64'(rdata), 64'(0));
endtask

// ---------------------------------------------------------------------------
// Sample source
// ---------------------------------------------------------------------------
int     stream_left   = 0;
int     stream_next   = 0;
bit     filler_on     = 1'b0;
int     pulse_width   = 1;
int     pulse_gap     = 1;
bit     source_idle   = 1'b1;
longint pulses_taken  = 0;
longint last_pulse    = 0;
logic   smp_valid_was = 1'b0;

initial begin : sample_source
  logic [3:0] nibble;
  forever begin
    clk_edge();
    if (stream_left > 0 || filler_on) begin
      source_idle = 1'b0;
      if (stream_left > 0) begin
        nibble = snapshot_sample(stream_next);
        stream_next++;
        stream_left--;
      end else begin
        nibble = 4'($urandom);
      end
      smp_valid = 1'b1;
      smp_i     = nibble[3:2];
      smp_q     = nibble[1:0];
      repeat (pulse_width) clk_edge();
      smp_valid = 1'b0;
      repeat (pulse_gap - 1) clk_edge();
    end else begin
      source_idle = 1'b1;
    end
  end
end

// Pulses that the core counts
always @(posedge clk) begin
  if (!rst_n) begin
    pulses_taken = 0;
  end else if (smp_valid && !smp_valid_was) begin
    pulses_taken = pulses_taken + 1;
    last_pulse = cycle;
  end
  smp_valid_was = smp_valid;
end

task automatic stream_samples(input int first, input int count);
  stream_next = first;
  stream_left = count;
  source_idle = 1'b0;
  while (stream_left > 0 || !source_idle) begin
    clk_edge();
  end
endtask

task automatic set_pulses(input int width, input int gap);
  pulse_width = width;
  pulse_gap   = gap;
endtask

// The front end's pacing: a pulse one front-end cycle wide in every fifth
// front-end cycle, counted in core cycles of the period under test
task automatic set_front_end_pulses();
  int width;
  width = int'(FRONT_END_NS / clk_period);
  set_pulses(width, 4 * width);
endtask

task automatic stop_filler();
  filler_on = 1'b0;
  while (!source_idle) begin
    clk_edge();
  end
endtask

// ---------------------------------------------------------------------------
// Message port
// ---------------------------------------------------------------------------
longint first_word_cycle = 0;
longint last_word_cycle  = 0;
bit     hold_after_first = 1'b0;
bit     message_abort    = 1'b0;
int     message_senders  = 0;

task automatic wait_message_handshake();
  bit taken;
  taken = 1'b0;
  while (!taken && !message_abort) begin
    @(posedge clk);
    taken = msg_ready === 1'b1 && rst_n === 1'b1;
    if (taken) begin
      last_word_cycle = cycle;
    end
    clk_edge();
  end
endtask

task automatic send_message(input KeyMessage message, input bit gaps = 1'b0, input int first = 0);
  message_senders++;
  if (first == 0) begin
    clk_edge();
  end
  for (int index = first; index < message.count && !message_abort; index++) begin
    if (gaps && $urandom_range(2) == 0) begin
      msg_valid = 1'b0;
      msg_data  = $urandom;
      msg_last  = 1'($urandom);
      repeat ($urandom_range(1, 6)) clk_edge();
    end
    msg_valid = 1'b1;
    msg_data  = message.words[index];
    msg_last  = index == message.count - 1;
    wait_message_handshake();
    if (index == 0) begin
      first_word_cycle = last_word_cycle;
      while (hold_after_first && !message_abort) begin
        msg_valid = 1'b0;
        clk_edge();
      end
    end
  end
  msg_valid = 1'b0;
  msg_last  = 1'b0;
  msg_data  = $urandom;
  message_senders--;
endtask

task automatic abort_messages();
  message_abort = 1'b1;
  while (message_senders != 0) begin
    clk_edge();
  end
  clk_edge();
  message_abort = 1'b0;
endtask

// msg_ready must stay low while a message is processed. Where the finish
// is seen only through irq, a rise up to two cycles early is accepted.
bit     processing_expected = 1'b0;
int     ready_early         = 0;
int     ready_tolerance     = 0;

always @(posedge clk) begin
  if (processing_expected && rst_n && monitor_armed) begin
    if (msg_ready === 1'b1) begin
      ready_early++;
      if (ready_early > ready_tolerance) begin
        fail("msg_ready is high while a message is processed");
        processing_expected = 1'b0;
      end
    end else if (ready_early != 0) begin
      fail("msg_ready rises and falls again during processing");
      processing_expected = 1'b0;
    end
  end
end

task automatic expect_processing(input int tolerance);
  ready_early = 0;
  ready_tolerance = tolerance;
  processing_expected = 1'b1;
endtask

// ---------------------------------------------------------------------------
// Result port
// ---------------------------------------------------------------------------
logic [68:0] expected_results [$];
int          ready_mode      = 0;
int          results_taken   = 0;
longint      last_result_cycle = 0;
realtime     first_result_time = 0;
bit          result_pending  = 1'b0;
logic [68:0] pending_result;
bit          monitor_armed   = 1'b0;
bit          finish_on_last  = 1'b0;
bit          reset_seen      = 1'b0;

localparam int READY_HIGH   = 0;
localparam int READY_RANDOM = 1;
localparam int READY_LOW    = 2;

always @(negedge clk) begin
  case (ready_mode)
    READY_HIGH:   res_ready = 1'b1;
    READY_RANDOM: res_ready = $urandom_range(1) == 1;
    default:      res_ready = 1'b0;
  endcase
end

always @(posedge clk) begin
  logic [68:0] expected;
  if (!monitor_armed) begin
    result_pending = 1'b0;
  end else if (!rst_n) begin
    if (reset_seen) begin
      check(res_valid === 1'b0, "res_valid is low during the core reset");
      check(msg_ready === 1'b0, "msg_ready is low during the core reset");
    end
    reset_seen = 1'b1;
    result_pending = 1'b0;
  end else begin
    reset_seen = 1'b0;
    check(!$isunknown({res_valid, msg_ready, irq}), "control outputs are known");
    if (result_pending) begin
      check(res_valid === 1'b1, "res_valid stays high until the result is taken");
      check({res_tag, res_data} === pending_result, "a waiting result stays stable");
    end
    if (res_valid === 1'b1) begin
      if (results_taken == 0 && !result_pending) begin
        first_result_time = $realtime;
      end
      result_pending = res_ready !== 1'b1;
      pending_result = {res_tag, res_data};
      if (res_ready === 1'b1) begin
        if (expected_results.size() == 0) begin
          fail($sformatf("unexpected result, tag %h data %h", res_tag, res_data));
        end else begin
          expected = expected_results.pop_front();
          check_word($sformatf("result %0d tag", results_taken), 64'(res_tag), 64'(expected[68:64]));
          check_word($sformatf("result %0d data (lane %0d, marked %0d)", results_taken,
                               expected[68:65], expected[64]), res_data, expected[63:0]);
        end
        results_taken++;
        last_result_cycle = cycle;
        if (expected_results.size() == 0 && finish_on_last) begin
          processing_expected = 1'b0;
          finish_on_last = 1'b0;
        end
      end
    end else begin
      result_pending = 1'b0;
    end
  end
end

task automatic expect_lane_results(input int lanes);
  for (int position = lanes - 1; position >= 0; position--) begin
    int lane;
    lane = chain_lane(position);
    for (int marked = 0; marked < 2; marked++) begin
      expected_results.push_back({4'(lane), 1'(marked), lane_sums[lane * 2 + marked]});
    end
  end
  results_taken = 0;
endtask

task automatic wait_results();
  while (expected_results.size() != 0) begin
    clk_edge();
  end
endtask

// ---------------------------------------------------------------------------
// Resets
// ---------------------------------------------------------------------------
task automatic core_reset(input real length_ns = RST_MIN_NS);
  rst_n = 1'b0;
  #(length_ns);
  rst_n = 1'b1;
endtask

task automatic apb_reset(input real length_ns = PRESET_MIN_NS);
  presetn = 1'b0;
  apb_abandon = 1'b1;
  psel = 1'b0;
  penable = 1'b0;
  #(length_ns);
  presetn = 1'b1;
endtask

task automatic settle_core(input int cycles = 8);
  repeat (cycles) clk_edge();
endtask

task automatic settle_apb(input int cycles = 4);
  repeat (cycles) pclk_edge();
  apb_abandon = 1'b0;
endtask

// The bridge sees the end of a core reset some pclk cycles late, so normal
// traffic waits for that
task automatic after_reset();
  settle_core(10);
  settle_apb(8);
endtask

// ---------------------------------------------------------------------------
// Sequences
// ---------------------------------------------------------------------------
// The reset synchronizers start low in simulation, so a reset asserted at
// time zero gives no falling edge, and registers behind stopped clock gates
// would keep their start values. Both resets are therefore asserted only
// after each synchronizer has released once.
task automatic bench_start();
  realtime release_time;
  release_time = $realtime + 200.0;
  repeat (3) @(posedge clk);
  repeat (2) @(posedge pclk);
  rst_n = 1'b0;
  presetn = 1'b0;
  #(release_time - $realtime);
  presetn = 1'b1;
  #(13.3);
  rst_n = 1'b1;
  after_reset();
  monitor_armed = 1'b1;
  check(msg_ready === 1'b1, "msg_ready is high after reset");
  check(res_valid === 1'b0 && irq === 1'b0, "res_valid and irq are low after reset");
  apb_expect(REG_ID, 32'h4B410100 | LANES);
  apb_expect(REG_STATUS, 32'h0);
endtask

task automatic load_legendre();
  $readmemh("tests/cases/legendre.hex", legendre_words);
  for (int word = 0; word < LEGENDRE_WORDS; word++) begin
    apb_write(LEGENDRE_BASE + 14'(4 * word), legendre_words[word]);
  end
endtask

task automatic load_key(input string name = "key");
  $readmemh({"tests/cases/", name, ".hex"}, key_words);
  for (int word = 0; word < 16; word++) begin
    apb_write(KEY_X_BASE + 14'(4 * word), key_words[word]);
  end
endtask

task automatic write_lane(input int lane, input int slot);
  for (int offset = 0; offset < 'h1C; offset += 4) begin
    apb_write(lane_address(lane, offset), lane_word(slot, offset));
  end
endtask

task automatic check_lane(input int lane, input int slot);
  apb_expect(lane_address(lane, OFFSET_CODE_PHASE), lane_word(slot, OFFSET_CODE_PHASE));
  apb_expect(lane_address(lane, OFFSET_CODE_PERIOD), lane_word(slot, OFFSET_CODE_PERIOD));
  apb_expect(lane_address(lane, OFFSET_WEIL), lane_word(slot, OFFSET_WEIL));
  apb_expect(lane_address(lane, OFFSET_PRN), lane_word(slot, OFFSET_PRN));
endtask

task automatic write_digest(input KeyMessage message);
  for (int word = 0; word < 8; word++) begin
    apb_write(DIGEST_BASE + 14'(4 * word), message.digest[word]);
  end
endtask

task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask = '1, input string when_text = "");
  logic [31:0] status;
  apb_read(REG_STATUS, status);
  if ((status & mask) !== (expected & mask)) begin
    fail($sformatf("STATUS %s: expected %h under mask %h, seen %h", when_text, expected, mask, status));
  end
endtask

task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real spacing_ns,
                           output logic [31:0] status);
  apb_read(REG_STATUS, status);
  while ((status & mask) !== value && errors == 0) begin
    #(spacing_ns);
    apb_read(REG_STATUS, status);
  end
endtask

task automatic expect_irq(input logic [31:0] status_bits);
  logic [31:0] enable;
  apb_expect(REG_IRQ_STATUS, status_bits);
  apb_read(REG_IRQ_ENABLE, enable);
  settle_core(2);
  check(irq === |(status_bits & enable), $sformatf("irq follows IRQ_STATUS %h and IRQ_ENABLE %h", status_bits, enable));
endtask

// The verifier's counters against its program
task automatic expect_verify_counts(input KeyMessage message);
  apb_expect(REG_VERIFY_MODMULS, message.products);
  apb_expect(REG_VERIFY_CYCLES, message.verify_cycles);
  apb_expect(REG_MODMUL_CYCLES, message.product_cycles);
endtask

task automatic clear_irq(input logic [31:0] bits);
  apb_write(REG_IRQ_STATUS, bits);
endtask

// Request a capture with the sample source paused, so that sample 0 of the
// snapshot is the next pulse, then stream the case's samples
task automatic capture(input bit sustained, input int count = SAMPLES);
  logic [31:0] status;
  longint      first;

  stop_filler();
  if (sustained) begin
    set_front_end_pulses();
  end else begin
    set_pulses(1, 1);
  end
  apb_write(REG_CTRL, 32'h1);
  wait_status(ST_CAPTURING, ST_CAPTURING, 50.0, status);
  check((status & ST_SNAPSHOT) == 0, "no snapshot is held while capturing");
  first = pulses_taken;
  stream_samples(0, count);
  if (count == SAMPLES) begin
    wait_status(ST_CAPTURING | ST_SNAPSHOT, ST_SNAPSHOT, 50.0, status);
    apb_expect(REG_CAPTURE_FIRST, 32'(first));
  end
endtask

task automatic wait_finish(output logic [31:0] status);
  wait_status(ST_MSG_BUSY, 32'h0, 200.0, status);
endtask

task automatic expect_outcome(input int outcome, input string when_text);
  logic [31:0] status;
  wait_finish(status);
  if (status[10:8] != 3'(outcome)) begin
    fail($sformatf("%s: outcome %0d expected, STATUS %h", when_text, outcome, status));
  end
  check((status & (ST_SNAPSHOT | ST_VERIFYING | ST_PASS | ST_DRAIN)) == 0,
        $sformatf("%s: snapshot released and units idle, STATUS %h", when_text, status));
  check(expected_results.size() == 0, $sformatf("%s: every expected result taken", when_text));
  if (msg_valid === 1'b0) begin
    check(msg_ready === 1'b1, $sformatf("%s: msg_ready is high after the finish", when_text));
  end
endtask

// Latency outside the verify and the pass with res_ready high. At six
// lanes it is one cycle longer when the lanes' first replica requests meet
// the replica port's idle third slot, whose phase the bench cannot see.
function automatic bit fixed_latency_allowed(input longint fixed);
  if (LANES == 6) begin
    return fixed == FIXED_LATENCY || fixed == FIXED_LATENCY + 1;
  end
  return fixed == FIXED_LATENCY + 2 * (LANES - 6);
endfunction

// A valid message on a fresh snapshot, through the verify and the pass
task automatic authenticate(input KeyMessage message, input int lanes, input bit gaps,
                            output longint latency);
  logic [31:0] status;
  logic [31:0] verify_cycles;
  logic [31:0] pass_cycles;
  longint      fixed;

  expect_lane_results(lanes);
  send_message(message, gaps);
  expect_processing(0);
  finish_on_last = 1'b1;
  expect_status(ST_MSG_BUSY | ST_VERIFYING | ST_EXPANDING | ST_SNAPSHOT, ST_BUSY_MASK, "after the last word");
  wait_results();
  latency = last_result_cycle - last_word_cycle;
  expect_outcome(OUTCOME_OK, message.name);

  if (ready_mode == READY_HIGH && (LANES == 6 || LANES == 8)) begin
    apb_read(REG_VERIFY_CYCLES, verify_cycles);
    apb_read(REG_PASS_CYCLES, pass_cycles);
    fixed = latency - longint'(verify_cycles) - longint'(pass_cycles);
    check(fixed_latency_allowed(fixed), $sformatf("%s: %0d cycles outside the verify and the pass with %0d lanes",
                                                  message.name, fixed, LANES));
  end
endtask

task automatic prepare(input string case_name);
  load_case(case_name);
  bench_start();
  load_legendre();
  load_key();
  for (int lane = 0; lane < LANES; lane++) begin
    write_lane(lane, lane);
  end
  apb_write(REG_IRQ_ENABLE, IRQ_CAPTURE_DONE | IRQ_MSG_DONE);
endtask

task automatic capture_checked(input bit sustained);
  capture(sustained);
  expect_irq(IRQ_CAPTURE_DONE);
  clear_irq(IRQ_CAPTURE_DONE);
endtask

task automatic finish_checked(input int outcome, input string when_text);
  expect_outcome(outcome, when_text);
  expect_irq(IRQ_MSG_DONE);
  clear_irq(IRQ_MSG_DONE);
  settle_core(2);
  check(irq === 1'b0, {when_text, ": irq falls once MSG_DONE is cleared"});
endtask

task automatic wait_irq();
  while (irq !== 1'b1) begin
    clk_edge();
  end
endtask

task automatic write_ignoring_error(input logic [13:0] address, input logic [31:0] data);
  logic [31:0] rdata;
  bit          error;
  apb_access(1'b1, address, data, rdata, error);
endtask

task automatic bench_end();
  if (errors == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL");
  end
  $finish;
endtask
