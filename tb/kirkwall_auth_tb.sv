// ===========================================================================
// kirkwall_auth_tb.sv  Self-checking top-level testbench of Kirkwall-AUTH
// ===========================================================================
`timescale 1ns/1ps

module kirkwall_auth_tb;

  // The lane count of the build under test. The base and ECO revisions
  // have six lanes; the eight-lane derivative's design description sets
  // KW_LANES to 8. The workload reads the count back from the ID register.
`ifndef KW_LANES
`define KW_LANES 6
`endif
  localparam int LANES = `KW_LANES;

  `include "kw_bench.svh"

  kirkwall_auth dut (.*);

  // Writes that processing must refuse, on the key, digest, lane and
  // Legendre windows. The lane writes would change the sums of the pass.
  task automatic refused_during_processing(input string when_text);
    note({"refused writes ", when_text});
    apb_refused_write(DIGEST_BASE, 32'h0BAD_D16E);
    apb_refused_write(DIGEST_BASE + 14'h1C, 32'h0BAD_D16F);
    apb_refused_write(KEY_X_BASE + 14'h04, 32'h0BAD_0C0A);
    apb_refused_write(KEY_Y_BASE + 14'h1C, 32'h0BAD_0C0B);
    apb_refused_write(lane_address(0, OFFSET_CODE_PHASE), 32'd1000);
    apb_refused_write(lane_address(1, OFFSET_CODE_FREQ), 32'h4000_8000);
    apb_refused_write(lane_address(2, OFFSET_CARR_FREQ), 32'h1234_5678);
    apb_refused_write(lane_address(5, OFFSET_PRN), 32'h0000_0003);
    apb_refused_write(LEGENDRE_BASE + 14'h014, 32'hFFFF_0000);
    apb_refused_write(LEGENDRE_BASE + 14'h4FC, 32'h0000_FFFF);
    apb_refused_read(LEGENDRE_BASE + 14'h014);
  endtask

  // -------------------------------------------------------------------------
  // workload
  // -------------------------------------------------------------------------
  task automatic run_workload();
    KeyMessage   message;
    longint      latency;
    logic [31:0] pass_cycles;
    logic [31:0] verify_cycles;
    logic [31:0] modmuls;
    logic [31:0] modmul_cycles;
    logic [31:0] id;
    real         pass_end;
    longint      fixed_latency;

    message = load_message("workload");
    prepare("workload");
    fixed_latency = FIXED_LATENCY + 2 * (LANES - 6);

    // Front end running before the capture
    set_front_end_pulses();
    filler_on = 1'b1;
    repeat (2000) clk_edge();
    capture_checked(1'b1);
    filler_on = 1'b1;

    write_digest(message);
    authenticate(message, LANES, 1'b0, latency);
    expect_irq(IRQ_MSG_DONE);
    clear_irq(IRQ_MSG_DONE);

    apb_read(REG_PASS_CYCLES, pass_cycles);
    apb_read(REG_VERIFY_CYCLES, verify_cycles);
    apb_read(REG_VERIFY_MODMULS, modmuls);
    apb_read(REG_MODMUL_CYCLES, modmul_cycles);
    apb_expect(REG_MSG_HEADER, message.words[0]);

    // The lane count of the build that ran, as its ID register gives it
    apb_read(REG_ID, id);
    check(id[7:0] == 8'(LANES), $sformatf("ID gives %0d lanes, the bench expects %0d", id[7:0], LANES));
    $display("FIGURE lanes %0d", id[7:0]);

    pass_end = first_result_time;
    $display("FIGURE pass_cycles %0d", pass_cycles);
    $display("FIGURE auth_latency_cycles %0d", latency);
    $display("FIGURE verify_cycles %0d", verify_cycles);
    $display("FIGURE verify_modmuls %0d", modmuls);
    if (modmuls != 0) begin
      $display("FIGURE modmul_cycles %0d", (modmul_cycles + modmuls - 1) / modmuls);
    end
    $display("FIGURE pass_start_ns %0.1f", pass_end - pass_cycles * clk_period);
    $display("FIGURE pass_end_ns %0.1f", pass_end);

    check(pass_cycles == PASS_LENGTH, $sformatf("PASS_CYCLES is %0d, expected %0d", pass_cycles, PASS_LENGTH));
    check(latency <= longint'(LATENCY_BOUND), $sformatf("auth latency %0d over %0d", latency, LATENCY_BOUND));
    check(modmul_cycles >= modmuls && modmul_cycles < verify_cycles, "MODMUL_CYCLES lies within the verify");
    expect_verify_counts(message);

    // Latency outside the verify and the pass. The workload's accesses since
    // the reset leave the replica port's slot counter at the same phase at
    // any clock period, which gives the lower figure at six lanes.
    if (LANES == 6 || LANES == 8) begin
      check(ready_mode == READY_HIGH, "res_ready stays high through the workload");
      check(latency == longint'(verify_cycles) + longint'(pass_cycles) + fixed_latency,
            $sformatf("auth latency %0d, expected VERIFY_CYCLES %0d + PASS_CYCLES %0d + %0d",
                      latency, verify_cycles, pass_cycles, fixed_latency));
    end

    stop_filler();
    settle_core(4);
    apb_expect(REG_SAMPLE_COUNT, 32'(pulses_taken));
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane(lane, lane);
    end
  endtask

  // -------------------------------------------------------------------------
  // errors
  // -------------------------------------------------------------------------
  task automatic run_errors();
    KeyMessage message;
    string     names [$];
    logic [31:0] status;

    prepare("workload");

    // No snapshot: NO_SNAPSHOT wins over every other outcome
    names = '{"workload", "r_n", "short", "long_range"};
    foreach (names[index]) begin
      message = load_message(names[index]);
      write_digest(message);
      send_message(message, index[0]);
      finish_checked(OUTCOME_NO_SNAPSHOT, {"no snapshot, ", names[index]});
      apb_expect(REG_MSG_HEADER, message.words[0]);
    end

    // Range and length errors, each on a fresh snapshot
    names = '{"rs_zero", "r_zero", "r_n", "s_n", "r_n1", "s_n1", "replay", "short", "long", "single",
              "short_range", "long_range"};
    foreach (names[index]) begin
      message = load_message(names[index]);
      capture_checked(1'b0);
      send_message(message, index[0]);
      finish_checked(message.outcome, names[index]);
      apb_expect(REG_MSG_HEADER, message.words[0]);
    end

    // In-range boundaries reach the verifier. The first ends as a wrong
    // signature, the second is stopped by a core reset. With s = n - 1 the
    // inversion modulo n steps through n - 1, whose top word is all ones.
    names = '{"top_range", "bottom_range"};
    foreach (names[index]) begin
      message = load_message(names[index]);
      capture_checked(1'b0);
      apb_read(REG_STATUS, status);
      write_digest(message);
      send_message(message, 1'b1);
      expect_processing(2);
      expect_status(ST_MSG_BUSY | ST_VERIFYING | ST_EXPANDING | ST_SNAPSHOT | (status & ST_OUTCOME), '1,
                    {"verifying ", names[index]});
      apb_expect(REG_IRQ_STATUS, 32'h0);
      if (index == 0) begin
        wait_irq();
        processing_expected = 1'b0;
        finish_checked(message.outcome, names[index]);
        expect_verify_counts(message);
      end else begin
        repeat (3000 + $urandom_range(500)) clk_edge();
        #($urandom_range(9000) / 1000.0);
        processing_expected = 1'b0;
        core_reset();
        after_reset();
        expect_status(32'h0, '1, "after a core reset in mid-verify");
        apb_expect(REG_IRQ_STATUS, 32'h0);
        check(msg_ready === 1'b1 && res_valid === 1'b0 && irq === 1'b0, "ports idle after the core reset");
        apb_expect(LEGENDRE_BASE + 14'h4, legendre_words[1]);
        apb_expect(LEGENDRE_BASE + 14'(4 * 319), legendre_words[319]);
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // fail_then_pass
  // -------------------------------------------------------------------------
  task automatic run_fail_then_pass();
    KeyMessage   failing;
    KeyMessage   passing;
    KeyMessage   queued;
    logic [31:0] status;
    longint      latency;

    failing = load_message("infinity");
    passing = load_message("second");
    queued = load_message("r_n");

    prepare("workload");
    capture_checked(1'b0);

    // Lanes 0 to 3 and the digest are written before the failing message,
    // lanes 4 up change after the second capture, and none of them again
    load_case("second");
    for (int lane = 0; lane < 4; lane++) begin
      write_lane(lane, lane);
    end
    write_digest(passing);
    check(failing.digest == passing.digest, "both messages carry one digest");

    // The failing message sums to the point at infinity
    send_message(failing, 1'b1);
    expect_processing(2);
    expect_status(ST_MSG_BUSY | ST_VERIFYING | ST_EXPANDING | ST_SNAPSHOT, ST_BUSY_MASK, "verifying");
    refused_during_processing("during the failing verify");
    write_ignoring_error(REG_CTRL, 32'h1);

    // A second message during the verify waits for the finish
    hold_after_first = 1'b1;
    first_word_cycle = 0;
    fork
      send_message(queued, 1'b0);
    join_none
    wait_irq();
    processing_expected = 1'b0;
    while (first_word_cycle == 0) begin
      clk_edge();
    end
    expect_status(ST_MSG_BUSY | (OUTCOME_SIGNATURE << 8),
                  '1,
                  "after the failed verify, with the waiting message started");
    expect_irq(IRQ_MSG_DONE);
    clear_irq(IRQ_MSG_DONE);
    hold_after_first = 1'b0;
    finish_checked(OUTCOME_NO_SNAPSHOT, "message that waited on the verify");
    expect_verify_counts(failing);

    // New capture, then the valid message
    capture_checked(1'b0);
    for (int lane = 4; lane < LANES; lane++) begin
      write_lane(lane, lane);
    end
    ready_mode = READY_LOW;
    expect_lane_results(LANES);
    send_message(passing, 1'b1);
    expect_processing(0);
    finish_on_last = 1'b1;
    refused_during_processing("during the passing verify");

    wait_status(ST_PASS, ST_PASS, 1000.0, status);
    check((status & (ST_VERIFYING | ST_EXPANDING | ST_DRAIN | ST_SNAPSHOT | ST_MSG_BUSY)) == (ST_SNAPSHOT | ST_MSG_BUSY),
          $sformatf("STATUS during the pass is %h", status));
    hold_after_first = 1'b1;
    first_word_cycle = 0;
    fork
      send_message(queued, 1'b0);
    join_none
    refused_during_processing("during the pass");
    write_ignoring_error(REG_CTRL, 32'h1);

    // Results wait on res_ready, and the message stays in processing
    wait_status(ST_DRAIN, ST_DRAIN, 1000.0, status);
    repeat (500) clk_edge();
    expect_status(ST_MSG_BUSY | ST_DRAIN | ST_SNAPSHOT | (OUTCOME_NO_SNAPSHOT << 8),
                  '1,
                  "while results wait");
    check(res_valid === 1'b1 && results_taken == 0, "the first result waits on res_ready");
    ready_mode = READY_RANDOM;
    wait_results();
    ready_mode = READY_HIGH;
    latency = last_result_cycle - last_word_cycle;
    note($sformatf("second message: %0d cycles from the last word to the last result", latency));

    while (first_word_cycle == 0) begin
      clk_edge();
    end
    expect_status(ST_MSG_BUSY | (OUTCOME_OK << 8),
                  '1,
                  "after the pass, with the waiting message started");
    expect_irq(IRQ_MSG_DONE);
    clear_irq(IRQ_MSG_DONE);
    hold_after_first = 1'b0;
    finish_checked(OUTCOME_NO_SNAPSHOT, "message that waited on the pass");

    apb_expect(REG_PASS_CYCLES, PASS_LENGTH);
    expect_verify_counts(passing);
    apb_expect(LEGENDRE_BASE + 14'h014, legendre_words[5]);
    apb_expect(LEGENDRE_BASE + 14'h4FC, legendre_words[319]);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane(lane, lane);
    end
  endtask

  // -------------------------------------------------------------------------
  // capture
  // -------------------------------------------------------------------------
  realtime clk_rise_time = 0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  // Transfers launched at one pclk phase cross into clk with one latency, so
  // an offset counted from the launch fixes where the core takes the request
  task automatic pclk_edge_in_phase();
    realtime phase;
    for (int edges = 0; edges < 64; edges++) begin
      pclk_edge();
      phase = $realtime - clk_rise_time;
      if (phase >= 0.05 * clk_period && phase < 0.15 * clk_period) begin
        return;
      end
    end
  endtask

  // Cycles from a launch in phase to sample 0 of the capture it requests
  task automatic sample_zero_delay(output longint delay);
    logic [31:0] status;
    logic [31:0] first;
    longint      launch_cycle;
    longint      launch_pulses;
    longint      launch_pulse_cycle;

    pclk_edge_in_phase();
    launch_cycle = cycle;
    launch_pulses = pulses_taken;
    launch_pulse_cycle = last_pulse;
    apb_write(REG_CTRL, 32'h1);
    wait_status(ST_CAPTURING | ST_SNAPSHOT, ST_SNAPSHOT, 500.0, status);
    expect_irq(IRQ_CAPTURE_DONE);
    clear_irq(IRQ_CAPTURE_DONE);

    apb_read(REG_CAPTURE_FIRST, first);
    check(first >= launch_pulses, "sample 0 of the timing capture follows its request");
    delay = launch_pulse_cycle + (pulse_width + pulse_gap) * (first - launch_pulses + 1) - launch_cycle;
    note($sformatf("capture request: sample 0 is taken %0d cycles after the launch", delay));
  endtask

  task automatic capture_across_first_word(input KeyMessage message, input int offset, input longint delay,
                                           inout int waits);
    string  label;
    longint launch_cycle;
    longint word_delay;
    longint quiet_until;

    label = $sformatf("first word %0d cycles after the capture write's launch", offset + 1);
    pclk_edge_in_phase();
    launch_cycle = cycle;
    fork
      apb_write(REG_CTRL, 32'h1);
      begin
        repeat (offset) clk_edge();
        send_message(message);
      end
    join
    word_delay = first_word_cycle - launch_cycle;

    // Message discarded, no capture left
    expect_outcome(OUTCOME_NO_SNAPSHOT, label);
    expect_status(OUTCOME_NO_SNAPSHOT << 8, '1, label);
    expect_irq(IRQ_MSG_DONE);
    clear_irq(IRQ_MSG_DONE);

    // The core takes the request at most two cycles ahead of sample 0. Only
    // first words there wait out a whole capture, which is too long to spend
    // on every offset, for a capture that was kept by mistake.
    if (word_delay >= delay - 2 && word_delay <= delay) begin
      quiet_until = first_word_cycle + (pulse_width + pulse_gap) * SAMPLES + 100;
      waits++;
    end else begin
      quiet_until = cycle + 300;
    end
    while (cycle < quiet_until) begin
      clk_edge();
    end
    expect_status(OUTCOME_NO_SNAPSHOT << 8, '1, {label, ", later"});
    expect_irq(32'h0);
  endtask

  task automatic run_capture();
    KeyMessage   message;
    KeyMessage   short_message;
    logic [31:0] status;
    longint      first;
    longint      delay;
    int          waits;

    message = load_message("r_n");
    prepare("workload");
    apb_expect(REG_SAMPLE_COUNT, 32'h0);
    apb_expect(REG_CAPTURE_FIRST, 32'h0);

    set_pulses(1, 1);
    filler_on = 1'b1;
    repeat (1001) clk_edge();
    stop_filler();
    apb_expect(REG_SAMPLE_COUNT, 32'(pulses_taken));

    // Exactly 40,920 samples, with a request while the capture runs
    apb_write(REG_CTRL, 32'h1);
    wait_status(ST_CAPTURING, ST_CAPTURING, 50.0, status);
    first = pulses_taken;
    stream_samples(0, 1000);
    write_ignoring_error(REG_CTRL, 32'h1);
    stream_samples(1000, SAMPLES - 1001);
    settle_core(20);
    expect_status(ST_CAPTURING, '1, "one sample before the end of the capture");
    stream_samples(SAMPLES - 1, 1);
    settle_core(20);
    expect_status(ST_SNAPSHOT, '1, "after the last sample");
    apb_expect(REG_CAPTURE_FIRST, 32'(first));
    expect_irq(IRQ_CAPTURE_DONE);
    clear_irq(IRQ_CAPTURE_DONE);
    apb_expect(REG_SAMPLE_COUNT, 32'(pulses_taken));

    // A request while the snapshot is held
    write_ignoring_error(REG_CTRL, 32'h1);
    filler_on = 1'b1;
    repeat (4000) clk_edge();
    stop_filler();
    expect_status(ST_SNAPSHOT, '1, "request while held");
    apb_expect(REG_CAPTURE_FIRST, 32'(first));
    apb_expect(REG_IRQ_STATUS, 32'h0);
    apb_expect(REG_SAMPLE_COUNT, 32'(pulses_taken));
    send_message(message);
    finish_checked(OUTCOME_RANGE, "message on the held snapshot");

    // A capture that completes in the cycle of the first word
    apb_write(REG_CTRL, 32'h1);
    wait_status(ST_CAPTURING, ST_CAPTURING, 50.0, status);
    stream_samples(0, SAMPLES - 1);
    clk_edge();
    smp_valid = 1'b1;
    smp_i     = snapshot_sample(SAMPLES - 1)[3:2];
    smp_q     = snapshot_sample(SAMPLES - 1)[1:0];
    msg_valid = 1'b1;
    msg_data  = message.words[0];
    msg_last  = 1'b0;
    @(posedge clk);
    check(msg_ready === 1'b1, "first word and last sample meet in one cycle");
    clk_edge();
    smp_valid = 1'b0;
    send_message(message, 1'b0, 1);
    expect_outcome(OUTCOME_NO_SNAPSHOT, "capture completing with the first word");
    apb_expect(REG_IRQ_STATUS, IRQ_MSG_DONE, IRQ_MSG_DONE);
    clear_irq(IRQ_CAPTURE_DONE | IRQ_MSG_DONE);

    // A capture that completed ten cycles before the first word
    apb_write(REG_CTRL, 32'h1);
    wait_status(ST_CAPTURING, ST_CAPTURING, 50.0, status);
    stream_samples(0, SAMPLES);
    repeat (10) clk_edge();
    send_message(message);
    expect_outcome(OUTCOME_RANGE, "capture ten cycles ahead of the first word");
    expect_irq(IRQ_CAPTURE_DONE | IRQ_MSG_DONE);
    clear_irq(IRQ_CAPTURE_DONE | IRQ_MSG_DONE);

    // An unfinished capture is discarded at the first word
    apb_write(REG_CTRL, 32'h1);
    wait_status(ST_CAPTURING, ST_CAPTURING, 50.0, status);
    stream_samples(0, 20000);
    send_message(message);
    finish_checked(OUTCOME_NO_SNAPSHOT, "message during a capture");
    stream_samples(20000, SAMPLES - 20000);
    settle_core(20);
    expect_status(OUTCOME_NO_SNAPSHOT << 8, '1, "samples after a discarded capture");
    apb_expect(REG_IRQ_STATUS, 32'h0);

    // Request timing, then a snapshot release
    set_pulses(1, 1);
    filler_on = 1'b1;
    sample_zero_delay(delay);
    send_message(message);
    finish_checked(OUTCOME_RANGE, "message on the timing capture");

    // Capture requests swept across the first word of a short message
    short_message = load_message("short");
    waits = 0;
    for (int offset = 0; offset <= 30; offset++) begin
      capture_across_first_word(short_message, offset, delay, waits);
    end
    check(waits == 3, "the sweep crosses the cycle in which the core takes the request");
    stop_filler();

    // A full capture afterwards
    capture_checked(1'b0);
    apb_expect(REG_SAMPLE_COUNT, 32'(pulses_taken));
  endtask

  // -------------------------------------------------------------------------
  // registers
  // -------------------------------------------------------------------------
  task automatic run_registers();
    KeyMessage   message;
    logic [13:0] refused [$];
    logic [31:0] value;

    message = load_message("workload");
    prepare("workload");

    // Reset values
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_expect(REG_IRQ_ENABLE, 32'h0);
    apb_expect(REG_IRQ_STATUS, 32'h0);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_PASS_CYCLES, 32'h0);
    apb_expect(REG_VERIFY_CYCLES, 32'h0);
    apb_expect(REG_VERIFY_MODMULS, 32'h0);
    apb_expect(REG_MODMUL_CYCLES, 32'h0);
    apb_expect(REG_MSG_HEADER, 32'h0);

    // Read-only registers refuse writes
    refused = '{REG_ID, REG_STATUS, REG_SAMPLE_COUNT, REG_CAPTURE_FIRST, REG_PASS_CYCLES,
                REG_VERIFY_CYCLES, REG_VERIFY_MODMULS, REG_MODMUL_CYCLES, REG_MSG_HEADER};
    foreach (refused[index]) begin
      apb_refused_write(refused[index], 32'hFFFF_FFFF);
    end
    apb_expect(REG_ID, 32'h4B410100 | LANES);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_SAMPLE_COUNT, 32'h0);
    apb_expect(REG_MSG_HEADER, 32'h0);

    // Write-only words read zero
    apb_zero_read(REG_CTRL);
    for (int lane = 0; lane < LANES; lane++) begin
      apb_zero_read(lane_address(lane, OFFSET_CARR_FREQ));
      apb_zero_read(lane_address(lane, OFFSET_CODE_FREQ));
      apb_zero_read(lane_address(lane, OFFSET_CODE_FRAC));
    end
    for (int word = 0; word < 24; word++) begin
      apb_zero_read(KEY_X_BASE + 14'(4 * word));
    end

    // Unmapped addresses and lanes above LANES - 1
    refused = '{14'h030, 14'h034, 14'h100, 14'h1FC, 14'h21C, lane_address(LANES - 1, 'h1C),
                14'h460, 14'h5FC, 14'h7FC, 14'h800, 14'h1000, 14'h1FFC, 14'h2800, 14'h3000, 14'h3FFC};
    for (int lane = LANES; lane < 16; lane++) begin
      for (int offset = 0; offset < 'h20; offset += 4) begin
        refused.push_back(lane_address(lane, offset));
      end
    end
    foreach (refused[index]) begin
      apb_refused_read(refused[index]);
      apb_refused_write(refused[index], 32'h0000_3FFF ^ 32'(index));
    end
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    apb_expect(REG_STATUS, 32'h0);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane(lane, lane);
    end
    apb_expect(LEGENDRE_BASE, legendre_words[0]);
    apb_expect(REG_IRQ_ENABLE, 32'h0);

    // Lane windows keep their own bits and fields
    for (int lane = 0; lane < LANES; lane++) begin
      apb_write(lane_address(lane, OFFSET_CODE_PHASE), 32'hFFFF_FFFF);
      apb_write(lane_address(lane, OFFSET_CODE_PERIOD), 32'hA5A5_0000 | 32'(lane));
      apb_write(lane_address(lane, OFFSET_WEIL), 32'hFFFF_FFFF);
      apb_write(lane_address(lane, OFFSET_PRN), 32'hFFFF_FFFF);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      apb_expect(lane_address(lane, OFFSET_CODE_PHASE), 32'h0000_3FFF);
      apb_expect(lane_address(lane, OFFSET_CODE_PERIOD), 32'hA5A5_0000 | 32'(lane));
      apb_expect(lane_address(lane, OFFSET_WEIL), 32'h3FFF_3FFF);
      apb_expect(lane_address(lane, OFFSET_PRN), 32'h0000_01FF);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      write_lane(lane, LANES - 1 - lane);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane(lane, LANES - 1 - lane);
    end

    // Legendre window, words beyond the sequence included
    for (int word = 0; word < 512; word += 37) begin
      apb_write(LEGENDRE_BASE + 14'(4 * word), 32'h9E37_79B9 ^ 32'(word << 7));
    end
    apb_write(LEGENDRE_BASE + 14'h7FC, 32'h5A5A_A5A5);
    for (int word = 0; word < 512; word += 37) begin
      apb_expect(LEGENDRE_BASE + 14'(4 * word), 32'h9E37_79B9 ^ 32'(word << 7));
    end
    apb_expect(LEGENDRE_BASE + 14'h7FC, 32'h5A5A_A5A5);
    apb_expect(LEGENDRE_BASE + 14'h004, legendre_words[1]);

    // IRQ_ENABLE fields
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(REG_IRQ_ENABLE, 32'h3);
    apb_write(REG_IRQ_ENABLE, 32'h2);
    apb_expect(REG_IRQ_ENABLE, 32'h2);

    // IRQ_STATUS sources, write-one-to-clear and the irq pin
    send_message(message);
    expect_outcome(OUTCOME_NO_SNAPSHOT, "message without a capture");
    apb_expect(REG_MSG_HEADER, message.words[0]);
    expect_irq(IRQ_MSG_DONE);
    capture(1'b0);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    expect_irq(IRQ_CAPTURE_DONE | IRQ_MSG_DONE);
    apb_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq(IRQ_CAPTURE_DONE | IRQ_MSG_DONE);
    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFF8);
    apb_write(REG_IRQ_STATUS, 32'h0);
    expect_irq(IRQ_CAPTURE_DONE | IRQ_MSG_DONE);
    apb_write(REG_IRQ_STATUS, IRQ_CAPTURE_DONE);
    expect_irq(IRQ_MSG_DONE);
    apb_write(REG_IRQ_ENABLE, 32'h2);
    expect_irq(IRQ_MSG_DONE);
    apb_write(REG_IRQ_STATUS, IRQ_MSG_DONE);
    expect_irq(32'h0);
    apb_write(REG_IRQ_ENABLE, 32'h3);
    expect_irq(32'h0);
    apb_expect(REG_STATUS, ST_SNAPSHOT | (OUTCOME_NO_SNAPSHOT << 8));
    apb_read(REG_CAPTURE_FIRST, value);
    check(value == 32'h0, "CAPTURE_FIRST of a capture from the first sample");
  endtask

  // -------------------------------------------------------------------------
  // resets
  // -------------------------------------------------------------------------

  // A write of a Legendre word is cut by a reset that starts offset_ns after
  // the transfer. A transfer that completes without pslverr must have its
  // effect, and one that is still open once the bridge can see the core
  // reset must complete with pslverr.
  task automatic reset_in_transfer(input bit core, input int word, input real offset_ns);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] value;
    bit          error;
    realtime     asserted;
    realtime     done_time;
    bit          done;

    apb_read(LEGENDRE_BASE + 14'(4 * word), old_value);
    new_value = ~old_value ^ 32'(word);
    done = 1'b0;
    error = 1'b0;
    pclk_edge();
    fork
      begin
        apb_access(1'b1, LEGENDRE_BASE + 14'(4 * word), new_value, rdata, error);
        done_time = apb_done_time;
        done = 1'b1;
      end
      begin
        #(offset_ns);
        asserted = $realtime;
        if (core) begin
          core_reset();
        end else begin
          apb_reset();
        end
      end
    join
    while (!done) begin
      pclk_edge();
    end
    after_reset();

    if (core) begin
      if (!error) begin
        check(done_time < asserted + 2 * clk_period + 4 * PCLK_PERIOD,
              $sformatf("transfer completes without pslverr %0.1f ns into the core reset", done_time - asserted));
      end
      apb_read(LEGENDRE_BASE + 14'(4 * word), value);
      if (!error) begin
        check_word($sformatf("write completed without pslverr, reset at %0.1f ns", offset_ns), 64'(value), 64'(new_value));
      end else begin
        check(value == old_value || value == new_value,
              $sformatf("Legendre word %0d holds its old or new value", word));
      end
      apb_expect(REG_STATUS, 32'h0, ST_CAPTURING | ST_SNAPSHOT | ST_VERIFYING | ST_PASS | ST_DRAIN);
      apb_expect(REG_IRQ_ENABLE, 32'h0);
    end else begin
      apb_expect(LEGENDRE_BASE + 14'(4 * (word + 1)), legendre_words[word + 1]);
      apb_read(LEGENDRE_BASE + 14'(4 * word), value);
      check(value == old_value || value == new_value,
            $sformatf("Legendre word %0d holds its old or new value after the APB reset", word));
    end
    apb_write(LEGENDRE_BASE + 14'(4 * word), legendre_words[word]);
  endtask

  // Resets at their minimum length, with a capture request pending in the
  // core. With immediate set, the first access starts in the pclk cycle
  // after the reset ends and must complete normally.
  task automatic access_after_reset(input bit core, input bit apb, input real apart_ns, input bit immediate);
    string       label;
    logic [31:0] data;
    logic [31:0] rdata;
    logic [31:0] status;
    bit          error;
    logic [31:0] previous;

    apb_access(1'b0, LEGENDRE_BASE + 14'h300, '0, previous, error);
    check(!error, "Legendre read before the reset fails");
    apb_write(REG_CTRL, 32'h1);
    wait_status(ST_CAPTURING, ST_CAPTURING, 50.0, status);
    pclk_edge();
    #($urandom_range(19000) / 1000.0);
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      presetn = 1'b0;
    end
    #(core ? RST_MIN_NS : PRESET_MIN_NS);
    if (apb) begin
      presetn = 1'b1;
    end
    #(apart_ns);
    if (core) begin
      rst_n = 1'b1;
    end
    if (!immediate) begin
      after_reset();
    end
    data = previous ^ 32'h1357_9BDF ^ 32'($urandom_range(1023));
    apb_access(1'b1, LEGENDRE_BASE + 14'h300, data, rdata, error);
    label = immediate ? "first access after the " : "later access after the ";
    if (core && apb) begin
      label = {label, $sformatf("core and APB reset, core %0.1f ns later", apart_ns)};
    end else begin
      label = {label, core ? "core reset" : "APB reset"};
    end

    // The bridge sees the core's release 60 to 100 ns late and refuses
    // transfers until then. With presetn ending as well, its view starts
    // afresh and the access may wait and complete instead.
    if (core && !apb && immediate) begin
      check(error, {label, ": no pslverr while the bridge sees the core in reset"});
    end
    if (core && immediate && error) begin
      after_reset();
      apb_access(1'b0, LEGENDRE_BASE + 14'h300, '0, rdata, error);
      check(!error && rdata == previous, {label, ": the refused write had an effect"});
      apb_access(1'b1, LEGENDRE_BASE + 14'h300, data, rdata, error);
    end
    check(!error, {label, ": pslverr seen, none expected"});
    apb_access(1'b0, LEGENDRE_BASE + 14'h300, '0, rdata, error);
    check(!error && rdata == data, {label, ": the write has no effect"});
    apb_access(1'b0, REG_ID, '0, rdata, error);
    check(!error && rdata == (32'h4B410100 | LANES), {label, ": ID read fails"});
    if (!core) begin
      apb_expect(REG_STATUS, status);
      core_reset();
      after_reset();
    end
    apb_expect(REG_STATUS, 32'h0);
  endtask

  bit traffic_on = 1'b0;

  task automatic message_traffic(input KeyMessage message);
    while (traffic_on) begin
      send_message(message, 1'b1);
      repeat ($urandom_range(5, 40)) clk_edge();
    end
  endtask

  task automatic run_resets();
    realtime     started;
    realtime     length;
    logic [31:0] status;
    KeyMessage   message;

    message = load_message("workload");
    prepare("workload");

    // Length of an undisturbed write, to sweep the reset across it
    pclk_edge();
    started = $realtime;
    apb_write(LEGENDRE_BASE + 14'h400, 32'h0);
    length = apb_done_time - started;
    note($sformatf("an undisturbed write takes %0.1f ns", length));

    // Core reset in each clk cycle of a transfer, with samples and
    // messages arriving
    set_pulses(1, 3);
    filler_on = 1'b1;
    traffic_on = 1'b1;
    fork
      message_traffic(load_message("short"));
    join_none
    for (int step = 0; step * clk_period < length + 3 * PCLK_PERIOD; step++) begin
      reset_in_transfer(1'b1, 16 + step % 64, step * clk_period + 0.37);
    end
    traffic_on = 1'b0;
    abort_messages();
    stop_filler();
    core_reset();
    after_reset();
    expect_status(32'h0, '1, "after the core reset sweep");

    // APB reset in each clk cycle of a transfer, while a capture runs
    set_pulses(1, 1);
    apb_write(REG_CTRL, 32'h1);
    wait_status(ST_CAPTURING, ST_CAPTURING, 50.0, status);
    stream_next = 0;
    stream_left = SAMPLES;
    for (int step = 0; step * clk_period < length + 3 * PCLK_PERIOD; step++) begin
      reset_in_transfer(1'b0, 100 + step % 64, step * clk_period + 0.61);
    end
    while (stream_left > 0) begin
      clk_edge();
    end
    wait_status(ST_CAPTURING | ST_SNAPSHOT, ST_SNAPSHOT, 50.0, status);
    apb_expect(REG_CAPTURE_FIRST, 32'h0);
    apb_expect(REG_SAMPLE_COUNT, 32'(pulses_taken));

    // Core reset during a message, and the samples during the reset are
    // dropped
    set_pulses(1, 3);
    filler_on = 1'b1;
    fork
      send_message(message, 1'b1);
    join_none
    repeat (12) clk_edge();
    #(3.1);
    rst_n = 1'b0;
    #(RST_MIN_NS);
    abort_messages();
    stop_filler();
    rst_n = 1'b1;
    after_reset();
    expect_status(32'h0, '1, "after a core reset during a message");
    apb_expect(REG_SAMPLE_COUNT, 32'h0);
    apb_expect(REG_IRQ_ENABLE, 32'h0);
    check(msg_ready === 1'b1, "msg_ready rises after the core reset");

    // Minimum lengths, each reset alone and both together
    for (int round = 0; round < 4; round++) begin
      access_after_reset(1'b1, 1'b0, 0.0, 1'b0);
      access_after_reset(1'b0, 1'b1, 0.0, 1'b0);
      access_after_reset(1'b1, 1'b1, 0.0, 1'b0);
      access_after_reset(1'b1, 1'b1, 3.0 + round * 7.0, 1'b0);
    end

    // The core works normally afterwards
    apb_write(REG_IRQ_ENABLE, IRQ_CAPTURE_DONE | IRQ_MSG_DONE);
    capture_checked(1'b0);
    send_message(load_message("r_n"));
    finish_checked(OUTCOME_RANGE, "message after the resets");
  endtask

  // -------------------------------------------------------------------------
  // high_x
  // -------------------------------------------------------------------------

  // A valid signature whose sum has its x between n and p, under a key of
  // its own. It shares the workload's seed and epoch, and so its sums.
  task automatic run_high_x();
    KeyMessage message;
    longint    latency;

    message = load_message("high_x");
    prepare("workload");
    load_key("key_high_x");
    capture_checked(1'b0);
    write_digest(message);
    ready_mode = READY_RANDOM;
    authenticate(message, LANES, 1'b1, latency);
    expect_irq(IRQ_MSG_DONE);
    clear_irq(IRQ_MSG_DONE);
    expect_verify_counts(message);
    apb_expect(REG_PASS_CYCLES, PASS_LENGTH);
  endtask

  // The bridge sees the end of a core reset three to four pclk periods
  // after the core's own release, 60 to 100 ns after rst_n rises. An access
  // that it samples less than 60 ns after the rise is refused, one sampled
  // 100 ns or more after it completes, and one in between may do either,
  // with its effect matching its pslverr.
  realtime psel_rise_time = 0;
  bit      psel_was       = 1'b0;

  always @(posedge pclk) begin
    if (psel && !psel_was) begin
      psel_rise_time = $realtime;
    end
    psel_was = psel;
  end

  task automatic access_at_release(input real delay_ns);
    logic [31:0] previous;
    logic [31:0] data;
    logic [31:0] rdata;
    bit          error;
    bit          read_error;
    realtime     released;
    real         sampled;
    string       label;

    apb_access(1'b0, LEGENDRE_BASE + 14'h304, '0, previous, error);
    check(!error, "Legendre read before the reset fails");
    pclk_edge();
    #($urandom_range(19000) / 1000.0);
    rst_n = 1'b0;
    #(RST_MIN_NS);
    rst_n = 1'b1;
    released = $realtime;
    #(delay_ns);
    data = previous ^ 32'h2468_ACE0 ^ 32'($urandom_range(1023));
    apb_access(1'b1, LEGENDRE_BASE + 14'h304, data, rdata, error);
    sampled = psel_rise_time - released;
    label = $sformatf("access sampled %0.1f ns after rst_n rises", sampled);
    after_reset();
    apb_access(1'b0, LEGENDRE_BASE + 14'h304, '0, rdata, read_error);
    check(!read_error, {label, ": the read after it fails"});
    if (sampled < 60.0) begin
      check(error && rdata == previous, {label, ": pslverr and no effect expected"});
    end else if (sampled >= 100.0) begin
      check(!error && rdata == data, {label, ": a normal completion expected"});
    end else begin
      check(error ? rdata == previous : rdata == data, {label, ": its effect does not match its pslverr"});
    end
  endtask

  // -------------------------------------------------------------------------
  // reset_access
  // -------------------------------------------------------------------------
  task automatic run_reset_access();
    prepare("workload");
    for (int round = 0; round < 4; round++) begin
      access_after_reset(1'b0, 1'b1, 0.0, 1'b1);
      access_after_reset(1'b1, 1'b0, 0.0, 1'b1);
      access_after_reset(1'b1, 1'b1, 0.0, 1'b1);
      access_after_reset(1'b1, 1'b1, 3.0 + round * 7.0, 1'b1);
    end
    for (int step = 0; step < 29; step++) begin
      access_at_release(step * 5.0);
    end
  endtask

  // -------------------------------------------------------------------------
  // Run selection and watchdog
  // -------------------------------------------------------------------------
  function automatic real watchdog_ms(string name);
    case (name)
      "workload":       return 30.0;
      "fail_then_pass": return 30.0;
      "errors":         return 20.0;
      "capture":        return 15.0;
      default:          return 10.0;
    endcase
  endfunction

  initial begin : main
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    note({"run ", run_name});
    case (run_name)
      "workload":       run_workload();
      "errors":         run_errors();
      "fail_then_pass": run_fail_then_pass();
      "capture":        run_capture();
      "registers":      run_registers();
      "resets":         run_resets();
      "reset_access":   run_reset_access();
      "high_x":         run_high_x();
      default:          fail({"unknown run ", run_name});
    endcase
    bench_end();
  end

  initial begin : watchdog
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    #(watchdog_ms(name) * 1.0e6);
    fail($sformatf("watchdog: run %s passes %0.1f ms", name, watchdog_ms(name)));
    bench_end();
  end

endmodule
