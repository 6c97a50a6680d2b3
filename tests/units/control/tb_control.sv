// ===========================================================================
// tb_control.sv  Sequencing testbench with unit models
// ===========================================================================

module tb_control;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             ctrl_capture = 1'b0;
  logic             capture_start;
  logic             capture_abort;
  logic             capturing = 1'b0;
  logic             capture_done = 1'b0;
  logic             pass_start;
  logic             pass_done = 1'b0;
  logic             pass_valid = 1'b0;
  logic             msg_first = 1'b0;
  logic             msg_end = 1'b0;
  logic [1:0]       msg_error = '0;
  logic             msg_finish;
  logic             verify_start;
  logic             verify_busy = 1'b0;
  logic             verify_done = 1'b0;
  logic             verify_valid = 1'b0;
  logic             expand_start;
  logic             expand_abort;
  logic             expand_busy = 1'b0;
  logic             expand_done = 1'b0;
  logic             lane_run;
  logic             lane_prepare;
  logic [LANES-1:0] lane_ready = '1;
  logic             drain_start;
  logic             drain_done = 1'b0;
  logic             evt_capture_done;
  logic             evt_msg_done;
  logic [31:0]      status;
  logic             processing;
  logic [31:0]      pass_cycles;

  kw_control #(
    .LANES (LANES)
  ) u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ctrl_capture     (ctrl_capture),
    .capture_start    (capture_start),
    .capture_abort    (capture_abort),
    .capturing        (capturing),
    .capture_done     (capture_done),
    .pass_start       (pass_start),
    .pass_done        (pass_done),
    .pass_valid       (pass_valid),
    .msg_first        (msg_first),
    .msg_end          (msg_end),
    .msg_error        (msg_error),
    .msg_finish       (msg_finish),
    .verify_start     (verify_start),
    .verify_busy      (verify_busy),
    .verify_done      (verify_done),
    .verify_valid     (verify_valid),
    .expand_start     (expand_start),
    .expand_abort     (expand_abort),
    .expand_busy      (expand_busy),
    .expand_done      (expand_done),
    .lane_run         (lane_run),
    .lane_prepare     (lane_prepare),
    .lane_ready       (lane_ready),
    .drain_start      (drain_start),
    .drain_done       (drain_done),
    .evt_capture_done (evt_capture_done),
    .evt_msg_done     (evt_msg_done),
    .status           (status),
    .processing       (processing),
    .pass_cycles      (pass_cycles)
  );

  always #5 clk = ~clk;

  // ===========================================================================
  // Unit models
  // ===========================================================================
  // Latencies, set by the stimulus before each message
  int unsigned capture_length = 20;
  int unsigned verify_length  = 30;
  int unsigned expand_length  = 30;
  int unsigned drain_length   = 16;
  int unsigned pass_length    = 40;
  int unsigned pass_gaps      = 0;
  logic        signature_ok   = 1'b1;
  int unsigned ready_delay [LANES];

  // Capture unit
  int unsigned capture_left = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing    <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      capture_done <= 1'b0;
      if (capture_abort) begin
        capturing <= 1'b0;
      end else if (capture_start) begin
        capturing    <= 1'b1;
        capture_left <= capture_length;
      end else if (capturing) begin
        if (capture_left <= 1) begin
          capturing    <= 1'b0;
          capture_done <= 1'b1;
        end else begin
          capture_left <= capture_left - 1;
        end
      end
    end
  end

  // Pass: the first pair two cycles after pass_start, optional stalls,
  // pass_done in the cycle after the last pair
  int unsigned pass_left = 0;
  int unsigned pass_delay = 0;
  int unsigned gaps_left = 0;
  logic        pass_on = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_done  <= 1'b0;
      pass_on    <= 1'b0;
    end else begin
      pass_done  <= 1'b0;
      pass_valid <= 1'b0;
      if (pass_start) begin
        pass_on    <= 1'b1;
        pass_delay <= 1;
        pass_left  <= pass_length;
        gaps_left  <= pass_gaps;
      end else if (pass_on) begin
        if (pass_delay > 0) begin
          pass_delay <= pass_delay - 1;
        end else if (pass_left == 0) begin
          pass_on   <= 1'b0;
          pass_done <= 1'b1;
        end else if (gaps_left > 0 && ($urandom % 3 == 0) && pass_left < pass_length) begin
          gaps_left <= gaps_left - 1;
        end else begin
          pass_valid <= 1'b1;
          pass_left  <= pass_left - 1;
        end
      end
    end
  end

  // Verifier
  int unsigned verify_left = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verify_busy  <= 1'b0;
      verify_done  <= 1'b0;
      verify_valid <= 1'b0;
    end else begin
      verify_done <= 1'b0;
      if (verify_start) begin
        verify_busy <= 1'b1;
        verify_left <= verify_length;
      end else if (verify_busy) begin
        if (verify_left <= 1) begin
          verify_busy  <= 1'b0;
          verify_done  <= 1'b1;
          verify_valid <= signature_ok;
        end else begin
          verify_left <= verify_left - 1;
        end
      end
    end
  end

  // Marker generator and code expander
  int unsigned expand_left = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expand_busy <= 1'b0;
      expand_done <= 1'b0;
    end else begin
      expand_done <= 1'b0;
      if (expand_abort) begin
        expand_busy <= 1'b0;
      end else if (expand_start) begin
        expand_busy <= 1'b1;
        expand_left <= expand_length;
      end else if (expand_busy) begin
        if (expand_left <= 1) begin
          expand_busy <= 1'b0;
          expand_done <= 1'b1;
        end else begin
          expand_left <= expand_left - 1;
        end
      end
    end
  end

  // Lanes: ready drops at the prepare edge and rises after a delay. Ready
  // starts high after reset, so a pass that ignored prepare would be seen.
  int unsigned lane_left [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_ready[lane] <= 1'b1;
      end else if (lane_prepare) begin
        lane_ready[lane] <= 1'b0;
        lane_left[lane]  <= ready_delay[lane];
      end else if (!lane_ready[lane]) begin
        if (lane_left[lane] == 0) begin
          lane_ready[lane] <= 1'b1;
        end else begin
          lane_left[lane] <= lane_left[lane] - 1;
        end
      end
    end
  end

  // Result collector
  int unsigned drain_left = 0;
  logic        draining = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_done <= 1'b0;
      draining   <= 1'b0;
    end else begin
      drain_done <= 1'b0;
      if (drain_start) begin
        draining   <= 1'b1;
        drain_left <= drain_length;
      end else if (draining) begin
        if (drain_left <= 1) begin
          draining   <= 1'b0;
          drain_done <= 1'b1;
        end else begin
          drain_left <= drain_left - 1;
        end
      end
    end
  end

  // ===========================================================================
  // Reference model
  // ===========================================================================
  typedef enum int {M_IDLE, M_VERIFY, M_ABORT, M_PREPARE, M_PASS, M_FLUSH, M_DRAIN} phase_t;

  phase_t      phase = M_IDLE;
  logic        model_held = 1'b0;
  logic        model_busy = 1'b0;
  logic [2:0]  model_outcome = '0;
  logic        model_run = 1'b0;
  logic        verified = 1'b0;
  logic        expanded = 1'b0;
  int unsigned phase_age = 0;
  logic        ready_before = 1'b0;
  logic        counting = 1'b0;
  int unsigned counted = 0;

  // Expected registered outputs, for the next cycle
  logic expect_capture_start = 1'b0;
  logic expect_capture_abort = 1'b0;
  logic expect_evt_capture   = 1'b0;
  logic expect_finish        = 1'b0;
  logic expect_verify_start  = 1'b0;
  logic expect_expand_abort  = 1'b0;
  logic expect_prepare       = 1'b0;
  logic expect_pass_start    = 1'b0;
  logic expect_drain_start   = 1'b0;

  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned checks = 0;
  int unsigned outcomes [6] = '{0, 0, 0, 0, 0, 0};
  int unsigned captures_ignored = 0;
  int unsigned captures_dropped = 0;
  int unsigned aborts = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic compare(input logic actual, input logic expected, input string name);
    checks++;
    if (actual !== expected) begin
      fail($sformatf("%s is %b, expected %b", name, actual, expected));
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase                <= M_IDLE;
      model_held           <= 1'b0;
      model_busy           <= 1'b0;
      model_outcome        <= '0;
      model_run            <= 1'b0;
      expect_capture_start <= 1'b0;
      expect_capture_abort <= 1'b0;
      expect_evt_capture   <= 1'b0;
      expect_finish        <= 1'b0;
      expect_verify_start  <= 1'b0;
      expect_expand_abort  <= 1'b0;
      expect_prepare       <= 1'b0;
      expect_pass_start    <= 1'b0;
      expect_drain_start   <= 1'b0;
      counting             <= 1'b0;
      counted              <= 0;
    end else begin
      automatic logic       finish = 1'b0;
      automatic logic [2:0] code = '0;
      automatic logic       allowed;
      automatic logic       keep;

      // Outputs of this cycle against the expectations
      compare(capture_start, expect_capture_start, "capture_start");
      compare(capture_abort, expect_capture_abort, "capture_abort");
      compare(evt_capture_done, expect_evt_capture, "evt_capture_done");
      compare(msg_finish, expect_finish, "msg_finish");
      compare(evt_msg_done, expect_finish, "evt_msg_done");
      compare(verify_start, expect_verify_start, "verify_start");
      compare(expand_start, expect_verify_start, "expand_start");
      compare(expand_abort, expect_expand_abort, "expand_abort");
      compare(lane_prepare, expect_prepare, "lane_prepare");
      compare(pass_start, expect_pass_start, "pass_start");
      compare(drain_start, expect_drain_start, "drain_start");
      compare(lane_run, model_run, "lane_run");
      compare(processing, phase != M_IDLE, "processing");
      checks++;
      if (status !== {21'b0, model_outcome, phase == M_DRAIN, phase inside {M_PREPARE, M_PASS, M_FLUSH},
                      expand_busy, verify_busy, model_busy, model_held, model_held, capturing}) begin
        fail($sformatf("status %h", status));
      end

      // Snapshot rules
      allowed = !model_held && !capturing && !capture_start && !capture_done && !model_busy && !msg_first;
      keep    = capture_done && !model_busy && !msg_first;
      expect_capture_start <= ctrl_capture && allowed;
      expect_capture_abort <= msg_first && (capturing || capture_start);
      expect_evt_capture   <= keep;
      if (ctrl_capture && !allowed) begin
        captures_ignored++;
      end
      if (capture_done && !keep) begin
        captures_dropped++;
      end

      // Pass length
      if (pass_start) begin
        counting <= 1'b0;
        counted  <= 0;
      end else if (pass_done) begin
        counting <= 1'b0;
      end else if (pass_valid || counting) begin
        counting <= 1'b1;
        counted  <= counted + 1;
      end

      expect_verify_start <= 1'b0;
      expect_expand_abort <= 1'b0;
      expect_prepare      <= 1'b0;
      expect_pass_start   <= 1'b0;
      expect_drain_start  <= 1'b0;
      phase_age           <= phase_age + 1;
      ready_before        <= &lane_ready;

      case (phase)
        M_IDLE: begin
          if (msg_end) begin
            if (!model_held) begin
              finish = 1'b1;
              code   = 3'd5;
            end else if (msg_error == 2'd1) begin
              finish = 1'b1;
              code   = 3'd2;
            end else if (msg_error == 2'd2) begin
              finish = 1'b1;
              code   = 3'd3;
            end else begin
              phase               <= M_VERIFY;
              expect_verify_start <= 1'b1;
              verified            <= 1'b0;
              expanded            <= 1'b0;
            end
          end
        end
        M_VERIFY: begin
          if (expand_done) begin
            expanded <= 1'b1;
          end
          if (verify_done && verify_valid) begin
            verified <= 1'b1;
          end
          if (verify_done && !verify_valid) begin
            if (expand_busy) begin
              phase               <= M_ABORT;
              expect_expand_abort <= 1'b1;
              aborts++;
            end else begin
              finish = 1'b1;
              code   = 3'd4;
            end
          end else if (verified && expanded) begin
            phase          <= M_PREPARE;
            phase_age      <= 0;
            expect_prepare <= 1'b1;
            model_run      <= 1'b1;
          end
        end
        M_ABORT: begin
          if (!expand_busy) begin
            finish = 1'b1;
            code   = 3'd4;
          end
        end
        M_PREPARE: begin
          // Ready is read from the third cycle after prepare on
          if (phase_age >= 2 && ready_before) begin
            phase             <= M_PASS;
            expect_pass_start <= 1'b1;
          end
        end
        M_PASS: begin
          if (pass_done) begin
            phase     <= M_FLUSH;
            phase_age <= 0;
          end
        end
        M_FLUSH: begin
          if (phase_age == 2) begin
            phase              <= M_DRAIN;
            expect_drain_start <= 1'b1;
          end
        end
        M_DRAIN: begin
          if (drain_done) begin
            finish = 1'b1;
            code   = 3'd1;
          end
        end
        default: begin
        end
      endcase

      if (msg_first) begin
        model_busy <= 1'b1;
      end
      if (keep) begin
        model_held <= 1'b1;
      end
      expect_finish <= finish;
      if (finish) begin
        phase         <= M_IDLE;
        model_held    <= 1'b0;
        model_busy    <= 1'b0;
        model_outcome <= code;
        model_run     <= 1'b0;
        outcomes[code]++;
        if (code == 3'd1 && pass_cycles !== 32'(counted)) begin
          fail($sformatf("pass_cycles %0d, expected %0d", pass_cycles, counted));
        end
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  task automatic pulse_capture();
    ctrl_capture = 1'b1;
    @(negedge clk);
    ctrl_capture = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_finish();
    int limit = 5000;
    while (!msg_finish && limit > 0) begin
      // Capture requests sprinkled over the message are ignored, also in
      // the cycle that decides the release
      ctrl_capture = ($urandom % 40 == 0) || ((drain_done || verify_done) && ($urandom % 2 == 0));
      @(negedge clk);
      limit--;
    end
    ctrl_capture = 1'b0;
    if (limit == 0) begin
      fail("message never finished");
    end
  endtask

  task automatic randomize_units();
    capture_length = 5 + $urandom % 40;
    verify_length  = 2 + $urandom % 60;
    expand_length  = 2 + $urandom % 60;
    drain_length   = 1 + $urandom % 20;
    pass_length    = 1 + $urandom % 60;
    pass_gaps      = ($urandom % 2) ? $urandom % 10 : 0;
    signature_ok   = ($urandom % 4 != 0);
    foreach (ready_delay[lane]) begin
      ready_delay[lane] = $urandom % 8;
    end
  endtask

  // First and last word, with the last word after a given count of cycles
  task automatic send_message(input int length, input logic [1:0] error);
    msg_first = 1'b1;
    if (length == 0) begin
      msg_end      = 1'b1;
      msg_error    = error;
      ctrl_capture = $urandom % 2;
    end
    @(negedge clk);
    msg_first    = 1'b0;
    msg_end      = 1'b0;
    msg_error    = '0;
    ctrl_capture = 1'b0;
    if (length > 0) begin
      wait_cycles(length - 1);
      msg_end      = 1'b1;
      msg_error    = error;
      ctrl_capture = $urandom % 2;
      @(negedge clk);
      msg_end      = 1'b0;
      msg_error    = '0;
      ctrl_capture = 1'b0;
    end
  endtask

  function automatic logic [1:0] random_error();
    int draw = $urandom % 10;
    return (draw == 0) ? 2'd1 : (draw == 1) ? 2'd2 : 2'd0;
  endfunction

  // Watchdog
  // An episode takes a few hundred cycles. One that waits much longer for an
  // event that never comes fails the bench instead of hanging it.
  localparam int unsigned EPISODE_LIMIT = 20000;

  int unsigned episode_start = 0;

  always @(negedge clk) begin
    if (cycle - episode_start == EPISODE_LIMIT) begin
      $display("FAIL tb_control: no progress for %0d cycles at cycle %0d", EPISODE_LIMIT, cycle);
      $finish;
    end
  end

  // One capture and one message, with the message placed by kind
  task automatic episode(input int kind);
    episode_start = cycle;
    randomize_units();
    case (kind)
      // Message after a complete capture
      0: begin
        pulse_capture();
        while (!evt_capture_done) @(negedge clk);
        wait_cycles($urandom % 4);
        send_message($urandom % 24, random_error());
      end
      // Message with no capture at all
      1: begin
        send_message($urandom % 24, random_error());
      end
      // First word during the capture
      2: begin
        pulse_capture();
        wait_cycles(1 + $urandom % 4);
        send_message($urandom % 24, random_error());
      end
      // First word in the cycle of capture_done
      3: begin
        pulse_capture();
        while (!capture_done) @(negedge clk);
        send_message($urandom % 24, random_error());
      end
      // First word in the cycle of capture_start
      4: begin
        pulse_capture();
        send_message($urandom % 24, random_error());
      end
      // Capture requests in the cycle of capture_start and of capture_done
      5: begin
        pulse_capture();
        pulse_capture();
        while (!capture_done) @(negedge clk);
        pulse_capture();
        wait_cycles(1 + $urandom % 3);
        send_message($urandom % 24, 2'd0);
      end
      // First and last word in one cycle after a capture
      default: begin
        pulse_capture();
        while (!evt_capture_done) @(negedge clk);
        send_message(0, random_error());
      end
    endcase
    wait_finish();

    // A request in the cycle of the release sees the snapshot held
    if ($urandom % 3 == 0) begin
      ctrl_capture = 1'b1;
      @(negedge clk);
      ctrl_capture = 1'b0;
    end
    wait_cycles($urandom % 6);

    // Drop any snapshot left by that request
    if (capturing || capture_start || status[1]) begin
      while (capturing || capture_start) @(negedge clk);
      wait_cycles(2);
      send_message(0, 2'd1);
      wait_finish();
    end
  endtask

  initial begin
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(3);

    // Each kind in turn, then a random mix
    for (int kind = 0; kind < 7; kind++) begin
      repeat (30) episode(kind);
    end
    repeat (800) episode($urandom % 7);

    // Reset during a pass, then a clean message
    randomize_units();
    pass_length  = 200;
    signature_ok = 1'b1;
    pulse_capture();
    while (!evt_capture_done) @(negedge clk);
    send_message(22, 2'd0);
    while (!pass_valid) @(negedge clk);
    wait_cycles(17);
    rst_n = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    wait_cycles(3);
    if (status !== 32'h0 || processing || lane_run) begin
      fail($sformatf("state left after reset: status %h", status));
    end
    episode(0);

    wait_cycles(10);
    if (errors == 0) begin
      $display("PASS tb_control: %0d checks; outcomes OK %0d, LENGTH %0d, RANGE %0d, SIGNATURE %0d, NO_SNAPSHOT %0d; %0d expander aborts, %0d capture requests ignored, %0d captures discarded",
               checks, outcomes[1], outcomes[2], outcomes[3], outcomes[4], outcomes[5], aborts, captures_ignored, captures_dropped);
    end else begin
      $display("FAIL tb_control: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
