// ===========================================================================
// kw_control.sv  Snapshot, message and pass sequencing
// ===========================================================================

module kw_control #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ctrl_capture,
  output logic             capture_start,
  output logic             capture_abort,
  input  logic             capturing,
  input  logic             capture_done,

  output logic             pass_start,
  input  logic             pass_done,
  input  logic             pass_valid,

  input  logic             msg_first,
  input  logic             msg_end,
  input  logic [1:0]       msg_error,
  output logic             msg_finish,

  output logic             verify_start,
  input  logic             verify_busy,
  input  logic             verify_done,
  input  logic             verify_valid,

  output logic             expand_start,
  output logic             expand_abort,
  input  logic             expand_busy,
  input  logic             expand_done,

  output logic             lane_run,
  output logic             lane_prepare,
  input  logic [LANES-1:0] lane_ready,

  output logic             drain_start,
  input  logic             drain_done,

  output logic             evt_capture_done,
  output logic             evt_msg_done,
  output logic [31:0]      status,
  output logic             processing,
  output logic [31:0]      pass_cycles
);

  // Message outcomes
  localparam logic [2:0] OUTCOME_OK          = 3'd1;
  localparam logic [2:0] OUTCOME_LENGTH      = 3'd2;
  localparam logic [2:0] OUTCOME_RANGE       = 3'd3;
  localparam logic [2:0] OUTCOME_SIGNATURE   = 3'd4;
  localparam logic [2:0] OUTCOME_NO_SNAPSHOT = 3'd5;

  // Extra wait cycles. drain_start comes four cycles after pass_done, one
  // cycle after the lanes add the last pair. lane_ready is read from the
  // third cycle after lane_prepare, because the lanes clear it at the
  // prepare edge and its registered AND lags one more cycle.
  localparam logic [1:0] FLUSH_WAIT   = 2'd2;
  localparam logic [1:0] PREPARE_WAIT = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    VERIFY,
    ABORT,
    PREPARE,
    PASS,
    FLUSH,
    DRAIN
  } state_t;

  state_t     state;
  logic       held;
  logic       msg_busy;
  logic [2:0] outcome;
  logic       verify_ok;
  logic       expand_ok;
  logic [1:0] wait_count;
  logic       lanes_ready;
  logic       pass_counting;
  logic       finish;
  logic [2:0] finish_outcome;
  logic       early_finish;
  logic [2:0] early_outcome;

  // ===========================================================================
  // Snapshot
  // ===========================================================================
  logic capture_accept;
  logic capture_keep;

  // A request during a message is ignored too. A snapshot begun then could
  // not count as taken after that message finished.
  assign capture_accept = ctrl_capture && !held && !capturing && !capture_start && !capture_done && !msg_busy && !msg_first;

  // A capture that completes at or after a message's first word is discarded
  assign capture_keep = capture_done && !msg_busy && !msg_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_start    <= 1'b0;
      capture_abort    <= 1'b0;
      evt_capture_done <= 1'b0;
    end else begin
      capture_start    <= capture_accept;
      capture_abort    <= msg_first && (capturing || capture_start);
      evt_capture_done <= capture_keep;
    end
  end

  // HELD and FRESH are set together and released together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (finish) begin
      held <= 1'b0;
    end else if (capture_keep) begin
      held <= 1'b1;
    end
  end

  // ===========================================================================
  // Message
  // ===========================================================================
  // Captures are refused from the first word on. HELD at the last word is
  // therefore HELD at the first word.
  always_comb begin
    if (!held) begin
      early_finish  = 1'b1;
      early_outcome = OUTCOME_NO_SNAPSHOT;
    end else if (msg_error[0]) begin
      early_finish  = 1'b1;
      early_outcome = OUTCOME_LENGTH;
    end else if (msg_error[1]) begin
      early_finish  = 1'b1;
      early_outcome = OUTCOME_RANGE;
    end else begin
      early_finish  = 1'b0;
      early_outcome = OUTCOME_OK;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_busy <= 1'b0;
    end else if (finish) begin
      msg_busy <= 1'b0;
    end else if (msg_first) begin
      msg_busy <= 1'b1;
    end
  end

  // ===========================================================================
  // Sequencer
  // ===========================================================================
  always_comb begin
    finish         = 1'b0;
    finish_outcome = OUTCOME_OK;
    case (state)
      IDLE: begin
        finish         = msg_end && early_finish;
        finish_outcome = early_outcome;
      end
      VERIFY: begin
        finish         = verify_done && !verify_valid && !expand_busy;
        finish_outcome = OUTCOME_SIGNATURE;
      end
      ABORT: begin
        finish         = !expand_busy;
        finish_outcome = OUTCOME_SIGNATURE;
      end
      DRAIN: begin
        finish         = drain_done;
        finish_outcome = OUTCOME_OK;
      end
      default: begin
        finish         = 1'b0;
        finish_outcome = OUTCOME_OK;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_ready <= 1'b0;
    end else begin
      lanes_ready <= &lane_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      verify_start <= 1'b0;
      expand_abort <= 1'b0;
      lane_run     <= 1'b0;
      lane_prepare <= 1'b0;
      pass_start   <= 1'b0;
      drain_start  <= 1'b0;
      verify_ok    <= 1'b0;
      expand_ok    <= 1'b0;
      wait_count   <= '0;
    end else begin
      verify_start <= 1'b0;
      expand_abort <= 1'b0;
      lane_prepare <= 1'b0;
      pass_start   <= 1'b0;
      drain_start  <= 1'b0;
      if (finish) begin
        state    <= IDLE;
        lane_run <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (msg_end) begin
              state        <= VERIFY;
              verify_start <= 1'b1;
              verify_ok    <= 1'b0;
              expand_ok    <= 1'b0;
            end
          end

          // expand_done may come before or after verify_done
          VERIFY: begin
            if (expand_done) begin
              expand_ok <= 1'b1;
            end
            if (verify_done && verify_valid) begin
              verify_ok <= 1'b1;
            end
            if (verify_done && !verify_valid) begin
              state        <= ABORT;
              expand_abort <= 1'b1;
            end else if (verify_ok && expand_ok) begin
              state        <= PREPARE;
              lane_run     <= 1'b1;
              lane_prepare <= 1'b1;
              wait_count   <= PREPARE_WAIT;
            end
          end

          PREPARE: begin
            if (wait_count != '0) begin
              wait_count <= wait_count - 2'd1;
            end else if (lanes_ready) begin
              state      <= PASS;
              pass_start <= 1'b1;
            end
          end

          PASS: begin
            if (pass_done) begin
              state      <= FLUSH;
              wait_count <= FLUSH_WAIT;
            end
          end

          FLUSH: begin
            if (wait_count != '0) begin
              wait_count <= wait_count - 2'd1;
            end else begin
              state       <= DRAIN;
              drain_start <= 1'b1;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // The marker generator and code expander start with the verifier
  assign expand_start = verify_start;

  assign processing = state != IDLE;

  // ===========================================================================
  // Finish and outcome
  // ===========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_finish <= 1'b0;
      outcome    <= '0;
    end else begin
      msg_finish <= finish;
      if (finish) begin
        outcome <= finish_outcome;
      end
    end
  end

  assign evt_msg_done = msg_finish;

  // ===========================================================================
  // Pass length
  // ===========================================================================
  // Counts from the first pair on the bus up to the cycle before pass_done.
  // Both inputs are registered first because bus_valid[0] comes from the
  // west end of the lane band. The delay shifts the count, not its length.
  logic pass_valid_late;
  logic pass_done_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid_late <= 1'b0;
      pass_done_late  <= 1'b0;
    end else begin
      pass_valid_late <= pass_valid;
      pass_done_late  <= pass_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_counting <= 1'b0;
      pass_cycles   <= '0;
    end else if (pass_start) begin
      pass_counting <= 1'b0;
      pass_cycles   <= '0;
    end else if (pass_done_late) begin
      pass_counting <= 1'b0;
    end else if (pass_valid_late || pass_counting) begin
      pass_counting <= 1'b1;
      pass_cycles   <= pass_cycles + 32'd1;
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================
  logic pass_running;
  logic draining;

  assign pass_running = (state == PREPARE) || (state == PASS) || (state == FLUSH);
  assign draining     = state == DRAIN;

  assign status = {21'b0, outcome, draining, pass_running, expand_busy, verify_busy, msg_busy, held, held, capturing};

endmodule
