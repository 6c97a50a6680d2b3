// ===========================================================================
// tb_reset.sv  Core reset during SRAM accesses
// ===========================================================================
`timescale 1ns/1ps

module tb_reset;

  localparam int LANES = 6;

  `include "kw_bench.svh"

  kirkwall_auth dut (.*);

  // -------------------------------------------------------------------------
  // Macros
  // -------------------------------------------------------------------------
  localparam int MACROS   = 9;
  localparam int VA       = 0;
  localparam int VB       = 1;
  localparam int LEGENDRE = 2;
  localparam int R0       = 3;
  localparam int S0       = 6;

  // Pins are watched for six clk edges after rst_n rises, past the latest
  // release of the request flops. Writes cut by a reset go to the Legendre
  // words from 320 up, which the code expander does not use.
  localparam int ACCESS_TIMEOUT = 200000;
  localparam int RELEASE_EDGES  = 6;
  localparam int KEY_WORDS      = 16;
  localparam int SPARE_WORD     = 320;

  localparam string MACRO_NAMES [MACROS] = '{
    "u_sram_va",
    "u_sram_vb",
    "u_sram_l",
    "g_replica[0].u_sram_r",
    "g_replica[1].u_sram_r",
    "g_replica[2].u_sram_r",
    "g_snapshot[0].u_sram_s",
    "g_snapshot[1].u_sram_s",
    "g_snapshot[2].u_sram_s"
  };

  typedef struct packed {
    logic       men;
    logic       wen;
    logic       ren;
    logic [9:0] addr;
  } pin_state;

`define MACRO_PINS(path) \
  {path.u_macro.A_MEN, path.u_macro.A_WEN, path.u_macro.A_REN, 10'(path.u_macro.A_ADDR)}

  function automatic pin_state macro_pins(input int macro);
    case (macro)
      0:       return `MACRO_PINS(dut.u_sram_va);
      1:       return `MACRO_PINS(dut.u_sram_vb);
      2:       return `MACRO_PINS(dut.u_sram_l);
      3:       return `MACRO_PINS(dut.g_replica[0].u_sram_r);
      4:       return `MACRO_PINS(dut.g_replica[1].u_sram_r);
      5:       return `MACRO_PINS(dut.g_replica[2].u_sram_r);
      6:       return `MACRO_PINS(dut.g_snapshot[0].u_sram_s);
      7:       return `MACRO_PINS(dut.g_snapshot[1].u_sram_s);
      default: return `MACRO_PINS(dut.g_snapshot[2].u_sram_s);
    endcase
  endfunction

  function automatic string pins_text(input pin_state pins);
    return $sformatf("MEN %b WEN %b REN %b ADDR %0d", pins.men, pins.wen, pins.ren, pins.addr);
  endfunction

  // -------------------------------------------------------------------------
  // Reporting
  // -------------------------------------------------------------------------
  function automatic void report(input bit passed, input string text);
    if (passed) begin
      $display("PASS  %s", text);
    end else begin
      errors++;
      $display("FAIL  %s", text);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Pin monitor
  // -------------------------------------------------------------------------
  // Each macro takes its pins at every rising edge of the free-running clk,
  // so a change between edges can turn into a corrupt write
  realtime  clk_rise_time = 0;
  realtime  fall_time     = 0;
  bit       watching      = 1'b0;
  int       off_edge [MACROS];
  int       on_edge       = 0;
  pin_state last_pins [MACROS];

  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  function automatic void pins_moved(input int macro);
    pin_state pins;
    pins = macro_pins(macro);
    if (watching && $realtime == clk_rise_time) begin
      on_edge++;
    end else if (watching) begin
      off_edge[macro]++;
      if (off_edge[macro] == 1) begin
        $display("%0.3f ns  %s pins change %0.3f ns after a clk edge, %0.3f ns after rst_n falls: %s to %s",
                 $realtime, MACRO_NAMES[macro], $realtime - clk_rise_time, $realtime - fall_time,
                 pins_text(last_pins[macro]), pins_text(pins));
      end
    end
    last_pins[macro] = pins;
  endfunction

`define WATCH_PINS(macro, path) \
  always @(path.u_macro.A_MEN or path.u_macro.A_WEN or path.u_macro.A_REN or path.u_macro.A_ADDR) begin \
    pins_moved(macro); \
  end

  `WATCH_PINS(0, dut.u_sram_va)
  `WATCH_PINS(1, dut.u_sram_vb)
  `WATCH_PINS(2, dut.u_sram_l)
  `WATCH_PINS(3, dut.g_replica[0].u_sram_r)
  `WATCH_PINS(4, dut.g_replica[1].u_sram_r)
  `WATCH_PINS(5, dut.g_replica[2].u_sram_r)
  `WATCH_PINS(6, dut.g_snapshot[0].u_sram_s)
  `WATCH_PINS(7, dut.g_snapshot[1].u_sram_s)
  `WATCH_PINS(8, dut.g_snapshot[2].u_sram_s)

  // -------------------------------------------------------------------------
  // Request input monitor
  // -------------------------------------------------------------------------
  // The request registers, the verifier's write data and the code expander's
  // address and data flops take these at the next clk edge. A core reset
  // that clears logic between edges shows here as a change at the time
  // rst_n falls. The capture unit's request register loads in every cycle,
  // so its enable is not watched.
  localparam int INPUTS = 23;

  localparam string INPUT_NAMES [INPUTS] = '{
    "u_verifier.u_request.d",
    "u_verifier.u_request.enable",
    "u_verifier.u_clock_gate.enable",
    "u_verifier.va_wdata next",
    "u_verifier.vb_wdata next",
    "u_code_expander.u_request.d",
    "u_code_expander.u_request.enable",
    "u_code_expander.u_clock_gate.enable",
    "u_code_expander.leg_req",
    "u_code_expander.leg_addr",
    "u_code_expander.leg_wdata",
    "u_code_expander.fetch_want",
    "u_code_expander.fetch_word[0]",
    "u_code_expander.fetch_word[1]",
    "u_code_expander.g_macro[0].group",
    "u_code_expander.g_macro[0].word",
    "u_code_expander.g_macro[1].group",
    "u_code_expander.g_macro[1].word",
    "u_code_expander.g_macro[2].group",
    "u_code_expander.g_macro[2].word",
    "u_code_expander.advance",
    "u_code_expander.chip_pair",
    "u_snapshot.u_request.d"
  };

  wire [31:0] va_wdata_next = dut.u_verifier.key_write ? dut.u_verifier.key_wdata
                                                       : dut.u_verifier.engine_write_data;
  wire [31:0] vb_wdata_next = dut.u_verifier.sig_write ? dut.u_verifier.sig_wdata
                                                       : dut.u_verifier.engine_write_data;

  bit before_edge = 1'b0;
  int input_changes [INPUTS];
  int input_early   [INPUTS];
  int input_failed  [INPUTS];

  always @(posedge clk) begin
    before_edge = 1'b0;
  end

  function automatic void input_moved(input int signal);
    input_changes[signal]++;
    if (before_edge && $realtime != clk_rise_time) begin
      input_early[signal]++;
      if (input_early[signal] == 1) begin
        $display("%0.3f ns  %s changes %0.3f ns after rst_n falls, before the next clk edge",
                 $realtime, INPUT_NAMES[signal], $realtime - fall_time);
      end
    end
  endfunction

`define WATCH_INPUT(signal, path) \
  always @(path) begin \
    input_moved(signal); \
  end

  `WATCH_INPUT(0, dut.u_verifier.u_request.d)
  `WATCH_INPUT(1, dut.u_verifier.u_request.enable)
  `WATCH_INPUT(2, dut.u_verifier.u_clock_gate.enable)
  `WATCH_INPUT(3, va_wdata_next)
  `WATCH_INPUT(4, vb_wdata_next)
  `WATCH_INPUT(5, dut.u_code_expander.u_request.d)
  `WATCH_INPUT(6, dut.u_code_expander.u_request.enable)
  `WATCH_INPUT(7, dut.u_code_expander.u_clock_gate.enable)
  `WATCH_INPUT(8, dut.u_code_expander.leg_req)
  `WATCH_INPUT(9, dut.u_code_expander.leg_addr)
  `WATCH_INPUT(10, dut.u_code_expander.leg_wdata)
  `WATCH_INPUT(11, dut.u_code_expander.fetch_want)
  `WATCH_INPUT(12, dut.u_code_expander.fetch_word[0])
  `WATCH_INPUT(13, dut.u_code_expander.fetch_word[1])
  `WATCH_INPUT(14, dut.u_code_expander.g_macro[0].group)
  `WATCH_INPUT(15, dut.u_code_expander.g_macro[0].word)
  `WATCH_INPUT(16, dut.u_code_expander.g_macro[1].group)
  `WATCH_INPUT(17, dut.u_code_expander.g_macro[1].word)
  `WATCH_INPUT(18, dut.u_code_expander.g_macro[2].group)
  `WATCH_INPUT(19, dut.u_code_expander.g_macro[2].word)
  `WATCH_INPUT(20, dut.u_code_expander.advance)
  `WATCH_INPUT(21, dut.u_code_expander.chip_pair)
  `WATCH_INPUT(22, dut.u_snapshot.u_request.d)

  // Enable and write enable that a request register takes at the next edge
  function automatic logic [1:0] next_access(input int macro);
    logic [19:0] verifier;
    logic [7:0]  expander;
    logic [13:0] capture;
    bit          verifier_loads;
    bit          expander_loads;

    verifier = dut.u_verifier.u_request.d;
    expander = dut.u_code_expander.u_request.d;
    capture = dut.u_snapshot.u_request.d;
    verifier_loads = dut.u_verifier.u_request.enable === 1'b1;
    expander_loads = dut.u_code_expander.u_request.enable === 1'b1;

    case (macro)
      VA:       return verifier_loads ? verifier[19:18] : 2'b00;
      VB:       return verifier_loads ? verifier[9:8] : 2'b00;
      LEGENDRE: return expander_loads ? expander[7:6] : 2'b00;
      R0, R0 + 1, R0 + 2: begin
        return expander_loads ? {expander[macro - R0 + 3], expander[macro - R0]} : 2'b00;
      end
      default:  return {capture[macro - S0 + 11], capture[10]};
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Kept contents
  // -------------------------------------------------------------------------
  logic [7:0]  key_addresses [$];
  logic [31:0] key_data      [$];
  bit          learning_key  = 1'b0;

  // The key window is write-only, so the key is found in VA by watching
  // its writes and is read there after each reset
  always @(negedge clk) begin
    if (learning_key && dut.u_sram_va.u_macro.A_MEN === 1'b1 && dut.u_sram_va.u_macro.A_WEN === 1'b1) begin
      key_addresses.push_back(dut.u_sram_va.u_macro.A_ADDR);
      key_data.push_back(dut.u_sram_va.u_macro.A_DIN);
    end
  end

  task automatic learn_key();
    bit written;
    learning_key = 1'b1;
    load_key();
    settle_core(8);
    learning_key = 1'b0;
    written = key_addresses.size() == KEY_WORDS;
    for (int word = 0; word < key_data.size() && word < KEY_WORDS; word++) begin
      written &= key_data[word] === key_words[word];
    end
    report(written, $sformatf("key load: %0d writes of the key seen in VA", key_addresses.size()));
  endtask

  // A key word cut by the reset must hold its old or its new value
  int          cut_key_word = -1;
  logic [31:0] cut_key_value;

  function automatic logic [31:0] key_in_va(input int word);
    return dut.u_sram_va.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[key_addresses[word]];
  endfunction

  function automatic int key_damage();
    int damaged;
    damaged = 0;
    foreach (key_addresses[word]) begin
      if (key_in_va(word) !== key_words[word]) begin
        damaged += int'(word != cut_key_word || key_in_va(word) !== cut_key_value);
      end
    end
    return damaged;
  endfunction

  function automatic int legendre_damage();
    int damaged;
    damaged = 0;
    for (int word = 0; word < LEGENDRE_WORDS; word++) begin
      if (dut.u_sram_l.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !== legendre_words[word]) begin
        damaged++;
      end
    end
    return damaged;
  endfunction

  // A spare Legendre word cut by the reset must hold its old or its new value
  task automatic check_contents(input string label, input int spare, input logic [31:0] old_value,
                                input logic [31:0] new_value);
    logic [31:0] data;
    int          key_lost;
    int          legendre_lost;
    bit          spare_kept;
    string       text;

    key_lost = key_damage();
    legendre_lost = legendre_damage();
    apb_read(LEGENDRE_BASE + 14'h4, data);
    legendre_lost += int'(data !== legendre_words[1]);
    apb_read(LEGENDRE_BASE + 14'(4 * (LEGENDRE_WORDS - 1)), data);
    legendre_lost += int'(data !== legendre_words[LEGENDRE_WORDS - 1]);

    spare_kept = 1'b1;
    text = $sformatf("%s: %0d key words lost in VA, %0d Legendre words lost", label, key_lost, legendre_lost);
    if (spare >= 0) begin
      apb_read(LEGENDRE_BASE + 14'(4 * spare), data);
      spare_kept = data === old_value || data === new_value;
      text = {text, $sformatf(", spare word %0d reads %h (old %h, new %h)", spare, data, old_value, new_value)};
    end
    if (cut_key_word >= 0) begin
      text = {text, $sformatf(", key word %0d reads %h (old %h, new %h)", cut_key_word, key_in_va(cut_key_word),
                              key_words[cut_key_word], cut_key_value)};
    end
    report(key_lost == 0 && legendre_lost == 0 && spare_kept, text);
  endtask

  // -------------------------------------------------------------------------
  // Reset in an access
  // -------------------------------------------------------------------------
  int runs = 0;
  int write_hits [MACROS];
  int read_hits  [MACROS];
  int input_hits [MACROS];
  int failed     [MACROS];

  // Offsets from the last rising clk edge, from 0.5 ns after it to 0.5 ns
  // before the next one
  function automatic real reset_offset(input int step);
    return 0.5 + (clk_period - 1.0) * real'(step % 5) / 4.0;
  endfunction

  // The access is looked for at the macro pins, where it is registered, or
  // at its request register's input, where the next edge will take it
  task automatic reset_in_access(input int macro, input bit write, input string how, input int timeout,
                                 input bit at_input, input bit product, input int spare,
                                 input logic [31:0] old_value, input logic [31:0] new_value);
    pin_state   pins;
    logic [1:0] next;
    bit         found;
    bit         hit [MACROS];
    bit         held [MACROS];
    int         cycles;
    int         early;
    real        offset;
    real        length;
    string      label;
    string      moved;
    string      enabled;
    string      inputs;

    offset = reset_offset(runs);
    length = RST_MIN_NS + 3.1 * real'(runs % 7);
    if (at_input) begin
      how = {how, " at the request input"};
    end
    label = $sformatf("run %0d, %s %s, rst_n low %0.2f ns after a clk edge for %0.1f ns", runs, MACRO_NAMES[macro],
                      how, offset, length);
    runs++;

    // A cycle with the wanted access registered at the pins or at the input
    found = 1'b0;
    cycles = 0;
    while (!found && cycles < timeout) begin
      @(posedge clk);
      #(offset);
      if (at_input) begin
        next = next_access(macro);
        found = next[1] === 1'b1 && next[0] === write;
      end else begin
        pins = macro_pins(macro);
        found = pins.men === 1'b1 && pins.wen === write && (write || pins.ren === 1'b1);
      end
      found &= !product || dut.u_verifier.product === 1'b1;
      cycles++;
    end

    for (int index = 0; index < MACROS; index++) begin
      pins = macro_pins(index);
      hit[index] = found && pins.men === 1'b1;
      write_hits[index] += int'(hit[index] && pins.wen === 1'b1);
      read_hits[index] += int'(hit[index] && pins.wen !== 1'b1);
      off_edge[index] = 0;
    end
    input_hits[macro] += int'(found && at_input);
    on_edge = 0;
    for (int signal = 0; signal < INPUTS; signal++) begin
      input_early[signal] = 0;
    end

    // Core reset
    fall_time = $realtime;
    watching = 1'b1;
    before_edge = 1'b1;
    rst_n = 1'b0;
    stream_left = 0;
    message_abort = 1'b1;
    #(length);

    for (int index = 0; index < MACROS; index++) begin
      held[index] = macro_pins(index).men !== 1'b0;
    end
    rst_n = 1'b1;
    repeat (RELEASE_EDGES) @(posedge clk);
    clk_edge();
    watching = 1'b0;

    // Stimulus stopped, bridge back
    while (message_senders != 0 || !source_idle) begin
      clk_edge();
    end
    message_abort = 1'b0;
    after_reset();

    // Verdict
    moved = "";
    enabled = "";
    for (int index = 0; index < MACROS; index++) begin
      if (off_edge[index] != 0) begin
        moved = {moved, " ", MACRO_NAMES[index]};
      end
      if (held[index]) begin
        enabled = {enabled, " ", MACRO_NAMES[index]};
      end
      if (off_edge[index] != 0 || held[index]) begin
        failed[index]++;
      end
    end
    if (!found) begin
      failed[macro]++;
      report(1'b0, {label, ": no such access within the time-out, nothing checked"});
    end else if (moved != "") begin
      report(1'b0, {label, ": pins change off the clk edge on", moved});
    end else if (enabled != "") begin
      report(1'b0, {label, ": still enabled at the end of the reset on", enabled});
    end else begin
      report(1'b1, {label, $sformatf(": pins changed %0d times, always at a clk edge", on_edge)});
    end

    early = 0;
    inputs = "";
    for (int signal = 0; signal < INPUTS; signal++) begin
      if (input_early[signal] != 0) begin
        early++;
        input_failed[signal]++;
        inputs = {inputs, " ", INPUT_NAMES[signal]};
      end
    end
    if (early != 0) begin
      report(1'b0, {label, $sformatf(": %0d request inputs change before the next clk edge:", early), inputs});
    end else begin
      report(1'b1, {label, ": no request input changes before the next clk edge"});
    end

    check_contents(label, spare, old_value, new_value);
  endtask

  // Every reset is made by one server process, because Verilator inlines a
  // task at each call and fails to build forks in many inlined copies
  bit          reset_request = 1'b0;
  int          request_macro;
  bit          request_write;
  string       request_how;
  int          request_timeout;
  bit          request_at_input;
  bit          request_product;
  int          request_spare;
  logic [31:0] request_old;
  logic [31:0] request_new;

  initial begin : reset_server
    forever begin
      wait (reset_request);
      reset_in_access(request_macro, request_write, request_how, request_timeout, request_at_input,
                      request_product, request_spare, request_old, request_new);
      reset_request = 1'b0;
    end
  end

  task automatic start_reset(input int macro, input bit write, input string how,
                             input int timeout = ACCESS_TIMEOUT, input bit at_input = 1'b0,
                             input bit product = 1'b0, input int spare = -1,
                             input logic [31:0] old_value = '0, input logic [31:0] new_value = '0);
    request_macro = macro;
    request_write = write;
    request_how = how;
    request_timeout = timeout;
    request_at_input = at_input;
    request_product = product;
    request_spare = spare;
    request_old = old_value;
    request_new = new_value;
    reset_request = 1'b1;
  endtask

  task automatic wait_reset();
    wait (!reset_request);
  endtask

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------
  KeyMessage message;

  task automatic write_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      write_lane(lane, lane);
    end
  endtask

  task automatic legendre_write_run(input bit at_input);
    int          spare;
    logic [31:0] old_value;
    logic [31:0] new_value;

    spare = SPARE_WORD + runs;
    apb_read(LEGENDRE_BASE + 14'(4 * spare), old_value);
    new_value = ~old_value ^ 32'($urandom);
    start_reset(LEGENDRE, 1'b1, "write over APB", ACCESS_TIMEOUT, at_input, 1'b0, spare, old_value, new_value);
    write_ignoring_error(LEGENDRE_BASE + 14'(4 * spare), new_value);
    wait_reset();
  endtask

  task automatic legendre_read_run();
    logic [31:0] rdata;
    bit          error;
    start_reset(LEGENDRE, 1'b0, "read over APB");
    apb_access(1'b0, LEGENDRE_BASE + 14'(4 * (runs % LEGENDRE_WORDS)), '0, rdata, error);
    wait_reset();
  endtask

  task automatic digest_write_run();
    start_reset(VA, 1'b1, "digest write over APB");
    write_ignoring_error(DIGEST_BASE + 14'(4 * (runs % 8)), $urandom);
    wait_reset();
  endtask

  // The key word is written back afterwards for the authentication at the end
  task automatic key_write_run();
    int word;

    word = runs % KEY_WORDS;
    cut_key_word = word;
    cut_key_value = ~key_words[word];
    start_reset(VA, 1'b1, "root key write over APB", ACCESS_TIMEOUT, 1'b1);
    write_ignoring_error(KEY_X_BASE + 14'(4 * word), cut_key_value);
    wait_reset();

    cut_key_word = -1;
    apb_write(KEY_X_BASE + 14'(4 * word), key_words[word]);
  endtask

  // Without a snapshot the message still runs to its last word
  task automatic message_run();
    start_reset(VB, 1'b1, "write of a message word");
    send_message(message);
    wait_reset();
  endtask

  task automatic capture_run(input int macro);
    logic [31:0] status;
    stop_filler();
    set_pulses(1, 1);
    apb_write(REG_CTRL, 32'h1);
    wait_status(ST_CAPTURING, ST_CAPTURING, 50.0, status);
    start_reset(macro, 1'b1, "write in a capture");
    stream_samples(0, SAMPLES);
    wait_reset();
  endtask

  // The verifier, marker generator and code expander start at the last word,
  // and the pass follows the verify
  task automatic message_on_snapshot_run(input int macro, input bit write, input string how,
                                         input int timeout = ACCESS_TIMEOUT, input bit at_input = 1'b0,
                                         input bit product = 1'b0);
    capture(1'b0);
    write_lanes();
    write_digest(message);
    start_reset(macro, write, how, timeout, at_input, product);
    send_message(message);
    wait_reset();
  endtask

  task automatic authenticate_run();
    longint latency;
    int     errors_before;

    errors_before = errors;
    capture(1'b0);
    write_lanes();
    write_digest(message);
    authenticate(message, LANES, 1'b0, latency);
    report(errors == errors_before, $sformatf("authentication after %0d resets: OK with every result as expected",
                                              runs));
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin : main
    message = load_message("workload");
    load_case("workload");
    bench_start();
    load_legendre();
    learn_key();

    // Register writes and message words
    for (int step = 0; step < 5; step++) begin
      legendre_write_run(1'b0);
    end
    for (int step = 0; step < 5; step++) begin
      legendre_write_run(1'b1);
    end
    for (int step = 0; step < 2; step++) begin
      legendre_read_run();
    end
    for (int step = 0; step < 5; step++) begin
      digest_write_run();
    end
    for (int step = 0; step < 5; step++) begin
      key_write_run();
    end
    for (int step = 0; step < 3; step++) begin
      message_run();
    end

    // Capture
    for (int macro = S0; macro < S0 + 3; macro++) begin
      capture_run(macro);
    end

    // Expansion and verify
    for (int macro = R0; macro < R0 + 3; macro++) begin
      message_on_snapshot_run(macro, 1'b1, "write in an expansion");
    end
    for (int step = 0; step < 5; step++) begin
      message_on_snapshot_run(R0 + step % 3, 1'b1, "write in an expansion", ACCESS_TIMEOUT, 1'b1);
    end
    message_on_snapshot_run(LEGENDRE, 1'b0, "read in an expansion");
    message_on_snapshot_run(VA, 1'b1, "write in a verify");
    for (int step = 0; step < 5; step++) begin
      message_on_snapshot_run(VA, 1'b1, "product write in a verify", ACCESS_TIMEOUT, 1'b1, 1'b1);
    end
    message_on_snapshot_run(VB, 1'b0, "read in a verify");

    // Pass
    for (int macro = R0; macro < S0 + 3; macro++) begin
      message_on_snapshot_run(macro, 1'b0, "read in a pass", LATENCY_BOUND);
    end

    authenticate_run();
    bench_summary();
  end

  // -------------------------------------------------------------------------
  // Summary and watchdog
  // -------------------------------------------------------------------------
  task automatic bench_summary();
    string text;
    int    inputs_failed;

    // Pins
    for (int macro = 0; macro < MACROS; macro++) begin
      text = $sformatf("%-22s resets in registered writes %0d, reads %0d, writes at the request input %0d",
                       MACRO_NAMES[macro], write_hits[macro], read_hits[macro], input_hits[macro]);
      if (write_hits[macro] + read_hits[macro] == 0) begin
        report(1'b0, {text, ", nothing checked"});
      end else if (failed[macro] != 0) begin
        report(1'b0, {text, $sformatf(", %0d of %0d runs failed on its pins", failed[macro], runs)});
      end else begin
        report(1'b1, {text, ", pins changed at clk edges only"});
      end
    end

    // Request inputs
    // A signal that never changes would pass without being watched at all
    inputs_failed = 0;
    for (int signal = 0; signal < INPUTS; signal++) begin
      if (input_changes[signal] == 0) begin
        inputs_failed++;
        report(1'b0, $sformatf("%s never changes in the bench, its watch is not proven", INPUT_NAMES[signal]));
      end else if (input_failed[signal] != 0) begin
        inputs_failed++;
        report(1'b0, $sformatf("%s changes before the next clk edge in %0d of %0d runs", INPUT_NAMES[signal],
                               input_failed[signal], runs));
      end
    end
    if (inputs_failed == 0) begin
      report(1'b1, $sformatf("%0d request inputs watched in %0d runs, each changed only at clk edges",
                             INPUTS, runs));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d failures", errors);
    end
  endtask

  initial begin : watchdog
    #(100.0e6);
    report(1'b0, "watchdog: the bench runs past 100 ms");
    bench_summary();
  end

endmodule
