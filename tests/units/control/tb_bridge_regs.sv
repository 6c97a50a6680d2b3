// ===========================================================================
// tb_bridge_regs.sv  APB bridge and register file across both clocks
// ===========================================================================

module tb_bridge_regs;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;

  // Core clock 9.775 ns, APB clock 20 ns, each with a random phase
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic test_mode = 1'b1;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [13:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // ===========================================================================
  // Design under test, wired as in the top level
  // ===========================================================================
  logic        core_rst_n;
  logic        port_rst_n;
  logic        apb_rst_n;
  logic        req_valid;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        rsp_error;
  logic        leg_req;
  logic        leg_write;
  logic [8:0]  leg_addr;
  logic [31:0] leg_wdata;
  logic        leg_ack;
  logic [31:0] leg_rdata;
  logic        cfg_we;
  logic [3:0]  cfg_lane;
  logic [1:0]  cfg_offset;
  logic [31:0] cfg_wdata;

  kw_core_reset u_core_reset (
    .clk            (clk),
    .rst_n_in       (rst_n),
    .test_mode      (test_mode),
    .rst_n_out      (core_rst_n),
    .port_rst_n_out (port_rst_n)
  );

  kw_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  kw_apb_bridge u_bridge (
    .pclk       (pclk),
    .presetn    (apb_rst_n),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .test_mode  (test_mode),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (port_rst_n),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_rdata  (rsp_rdata),
    .rsp_error  (rsp_error)
  );

  kw_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .rsp_valid        (rsp_valid),
    .rsp_rdata        (rsp_rdata),
    .rsp_error        (rsp_error),
    .status           (32'h0000_0501),
    .processing       (1'b0),
    .ctrl_capture     (),
    .evt_capture_done (1'b0),
    .evt_msg_done     (1'b0),
    .irq              (),
    .sample_count     (32'd1),
    .capture_first    (32'd2),
    .pass_cycles      (32'd3),
    .verify_cycles    (32'd4),
    .verify_modmuls   (32'd5),
    .modmul_cycles    (32'd6),
    .msg_header       (32'd7),
    .cfg_we           (cfg_we),
    .cfg_lane         (cfg_lane),
    .cfg_offset       (cfg_offset),
    .cfg_wdata        (cfg_wdata),
    .exp_lane         (4'd0),
    .exp_phi          (),
    .exp_period       (),
    .exp_weil         (),
    .exp_insert       (),
    .exp_prn          (),
    .exp_flip         (),
    .key_we           (),
    .key_addr         (),
    .key_wdata        (),
    .leg_req          (leg_req),
    .leg_write        (leg_write),
    .leg_addr         (leg_addr),
    .leg_wdata        (leg_wdata),
    .leg_ack          (leg_ack),
    .leg_rdata        (leg_rdata)
  );

  // Legendre SRAM behind the expander: ack after a random delay, contents
  // kept through resets like the macro
  logic [31:0] legendre [512];
  int unsigned leg_delay;
  logic        leg_pending;
  logic        leg_pending_write;
  logic [8:0]  leg_pending_addr;
  logic [31:0] leg_pending_wdata;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      leg_ack     <= 1'b0;
      leg_pending <= 1'b0;
    end else begin
      leg_ack <= 1'b0;
      if (leg_req) begin
        leg_pending       <= 1'b1;
        leg_pending_write <= leg_write;
        leg_pending_addr  <= leg_addr;
        leg_pending_wdata <= leg_wdata;
        leg_delay         <= 2 + $urandom % 12;
      end else if (leg_pending) begin
        if (leg_delay <= 1) begin
          leg_pending <= 1'b0;
          leg_ack     <= 1'b1;
          leg_rdata   <= legendre[leg_pending_addr];
          if (leg_pending_write) begin
            legendre[leg_pending_addr] <= leg_pending_wdata;
          end
        end else begin
          leg_delay <= leg_delay - 1;
        end
      end
    end
  end

  // ===========================================================================
  // Clocks and reset record
  // ===========================================================================
  real clk_phase;
  real pclk_phase;
  real core_reset_length = 100.0;
  real apb_reset_length  = 40.0;

  initial begin
    clk_phase = real'($urandom % 9775) / 1000.0;
    #(0.01 + clk_phase);
    forever begin
      clk = 1'b1;
      #4.887;
      clk = 1'b0;
      #4.888;
    end
  end

  initial begin
    pclk_phase = real'($urandom % 20000) / 1000.0;
    #(0.01 + pclk_phase);
    forever begin
      pclk = 1'b1;
      #10.0;
      pclk = 1'b0;
      #10.0;
    end
  end

  // Times of every core reset assertion and release, as the core's logic
  // takes them from kw_core_reset
  real core_fall [$];
  real core_rise [$];
  real apb_fall  [$];
  real pin_fall;
  int unsigned core_resets = 0;
  int unsigned apb_resets = 0;

  always @(negedge rst_n) begin
    pin_fall = $realtime;
    core_resets++;
  end

  always @(negedge core_rst_n) begin
    core_fall.push_back($realtime);
  end

  // A rise from the random start state, before any fall, is not a release
  always @(posedge core_rst_n) begin
    if (core_rise.size() < core_fall.size()) begin
      core_rise.push_back($realtime);
    end
  end

  // The core's reset follows the pin at the second or third clk edge
  always @(negedge core_rst_n) begin
    if (!test_mode && $realtime - pin_fall > 3.0 * 9.775 + 0.01) begin
      fail($sformatf("core reset asserted %0.3f ns after rst_n fell", $realtime - pin_fall));
    end
  end

  always @(negedge presetn) begin
    apb_fall.push_back($realtime);
    apb_resets++;
  end

  // Core reset asserted at some time in (from, to]
  function automatic logic core_fall_in(input real from, input real to);
    foreach (core_fall[k]) begin
      if (core_fall[k] > from && core_fall[k] <= to) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Core reset low at some time in [from, to]
  function automatic logic core_low_in(input real from, input real to);
    if (!core_rst_n) begin
      return 1'b1;
    end
    foreach (core_fall[k]) begin
      if (core_fall[k] <= to && (k >= core_rise.size() || core_rise[k] >= from)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Core reset low over all of [from, to]
  function automatic logic core_low_over(input real from, input real to);
    foreach (core_fall[k]) begin
      if (core_fall[k] <= from && (k >= core_rise.size() || core_rise[k] >= to)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  typedef struct {
    logic        write;
    logic [13:0] addr;
    logic [31:0] wdata;
    logic        valid_address;
    real         start;
    real         finish;
    logic        done;
    logic        abandoned;
    logic        error;
    logic [31:0] rdata;
    int          performed;
    real         performed_at;
    logic        core_error;
    logic [31:0] core_rdata;
  } transfer_t;

  transfer_t   transfers [$];
  int          current = -1;
  int unsigned errors = 0;
  int unsigned checks = 0;
  int unsigned completed_ok = 0;
  int unsigned completed_error = 0;
  int unsigned abandoned = 0;
  int unsigned refused_in_reset = 0;
  int unsigned kept_then_reset = 0;
  int unsigned phase_hits [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endtask

  // Core side: every request belongs to the latest transfer, at most once,
  // and is never taken after a core reset that came during its transfer
  int          core_current = -1;
  logic [31:0] model_period [LANES];

  function automatic logic is_request_of(input int id);
    return transfers[id].write === req_write && transfers[id].addr === req_addr
        && (!req_write || transfers[id].wdata === req_wdata);
  endfunction

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      foreach (model_period[lane]) begin
        model_period[lane] <= '0;
      end
    end else begin
      if (req_valid) begin
        automatic int id = current;
        checks++;

        // A request abandoned by presetn can still be taken for a few clk
        // cycles, after the master has started the next transfer
        if (id > 0 && !is_request_of(id) && is_request_of(id - 1) && !transfers[id - 1].done) begin
          id = id - 1;
        end
        if (id < 0) begin
          fail("core request with no transfer");
        end else if (!is_request_of(id)) begin
          fail($sformatf("core request %b %h %h does not match transfer %0d", req_write, req_addr, req_wdata, id));
        end else begin
          transfers[id].performed++;
          transfers[id].performed_at = $realtime;
          if (transfers[id].performed > 1) begin
            fail($sformatf("transfer %0d performed twice", id));
          end
          if (core_fall_in(transfers[id].start, $realtime)) begin
            fail($sformatf("transfer %0d performed after a core reset during it", id));
          end
          if (transfers[id].done) begin
            fail($sformatf("transfer %0d performed after it completed", id));
          end
        end
        core_current = id;
        if (req_write && req_addr >= 14'h200 && req_addr < 14'h300 && req_addr[4:2] == 3'd4) begin
          model_period[req_addr[7:5]] <= req_wdata;
        end
      end
      if (rsp_valid && core_current >= 0) begin
        transfers[core_current].core_error = rsp_error;
        transfers[core_current].core_rdata = rsp_rdata;
        if (!transfers[core_current].write && transfers[core_current].addr >= 14'h200
            && transfers[core_current].addr < 14'h300 && transfers[core_current].addr[4:2] == 3'd4) begin
          checks++;
          if (rsp_rdata !== model_period[transfers[core_current].addr[7:5]]) begin
            fail($sformatf("CODE_PERIOD read %h, expected %h", rsp_rdata, model_period[transfers[core_current].addr[7:5]]));
          end
        end
      end
    end
  end

  // APB protocol: pready only in an access phase
  always @(posedge pclk) begin
    if (pready && !(psel && penable)) begin
      fail("pready outside an access phase");
    end
  end

  // Completion rules
  task automatic judge(input int id);
    transfer_t t = transfers[id];
    checks++;
    if (!t.error) begin
      completed_ok++;
      if (t.performed != 1) begin
        fail($sformatf("transfer %0d completed with %0d core requests", id, t.performed));
      end else if (t.core_error) begin
        fail($sformatf("transfer %0d: core refused it but pslverr is low", id));
      end else if (!t.write && t.rdata !== t.core_rdata) begin
        fail($sformatf("transfer %0d read %h, core gave %h", id, t.rdata, t.core_rdata));
      end
    end else begin
      completed_error++;
      if (t.performed == 0) begin
        refused_in_reset += t.valid_address;
      end else if (!t.core_error) begin
        // The core's reset can be asserted at the edge that performs it
        if (core_fall_in(t.performed_at - 0.001, t.finish)) begin
          kept_then_reset++;
        end else begin
          fail($sformatf("transfer %0d performed with no error but completed with pslverr", id));
        end
      end
      if (t.rdata !== '0) begin
        fail($sformatf("transfer %0d refused with read data %h", id, t.rdata));
      end
    end

    // Far from a core reset the outcome is the address's own
    if (!core_low_in(t.start - 150.0, t.finish) && t.error !== !t.valid_address) begin
      fail($sformatf("transfer %0d at %h: pslverr %b away from any core reset", id, t.addr, t.error));
    end

    // While the core reset is low all along, no effect
    if (core_low_over(t.start, t.finish) && (!t.error || t.performed != 0)) begin
      fail($sformatf("transfer %0d during a core reset: pslverr %b, performed %0d", id, t.error, t.performed));
    end
  endtask

  // ===========================================================================
  // APB master
  // ===========================================================================
  int unsigned serial = 0;

  function automatic logic valid_address(input logic [13:0] address);
    return (address <= 14'h02C) || (address >= 14'h200 && address < 14'h300 && address[4:2] != 3'd7)
        || (address >= 14'h400 && address <= 14'h45C) || (address >= 14'h2000 && address <= 14'h27FC);
  endfunction

  // One transfer from setup to completion, abandoned when presetn falls
  task automatic transfer(input logic write, input logic [13:0] address, input logic [31:0] data);
    transfer_t   t;
    int          id;
    int          limit = 500;
    int unsigned resets_before = apb_resets;
    t.write         = write;
    t.addr          = address;
    t.wdata         = data;
    t.valid_address = valid_address(address) && !(write && address <= 14'h02C && !(address inside {14'h004, 14'h00C, 14'h010}));
    t.done          = 1'b0;
    t.abandoned     = 1'b0;
    t.performed     = 0;
    t.core_error    = 1'b0;
    t.core_rdata    = '0;
    t.error         = 1'b0;
    t.rdata         = '0;
    t.start         = $realtime;
    t.finish        = 0.0;
    t.performed_at  = 0.0;
    transfers.push_back(t);
    id      = transfers.size() - 1;
    current = id;

    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn || apb_resets != resets_before) begin
        transfers[id].abandoned = 1'b1;
        abandoned++;
        break;
      end
      if (pready) begin
        transfers[id].done   = 1'b1;
        transfers[id].finish = $realtime;
        transfers[id].error  = pslverr;
        transfers[id].rdata  = prdata;
        judge(id);
        break;
      end
      limit--;
      if (limit == 0) begin
        fail($sformatf("transfer %0d hangs", id));
        break;
      end
    end
    #1.0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = $urandom;
    paddr   = $urandom;
    pwdata  = $urandom;
  endtask

  // Random transfer over the windows, with Legendre accesses for long
  // core-side waits and unique write data
  task automatic random_transfer();
    int          kind = $urandom % 10;
    logic [13:0] address;
    logic        write = $urandom % 2;
    serial++;
    case (kind)
      0, 1:    address = 14'h200 + 14'h20 * 14'($urandom % LANES) + 14'h10;
      2:       address = 14'h200 + 14'h20 * 14'($urandom % LANES) + 14'(4 * ($urandom % 3));
      3, 4, 5: address = 14'h2000 + 14'(4 * ($urandom % 512));
      6:       address = 14'(4 * ($urandom % 12));
      7:       address = 14'h400 + 14'(4 * ($urandom % 24));
      8:       address = 14'h200 + 14'h20 * 14'($urandom % LANES) + 14'(4 * (3 + $urandom % 4));
      default: address = 14'h100 + 14'(4 * ($urandom % 64));
    endcase
    transfer(write, address, {serial[23:0], 8'($urandom)});
  endtask

  // Start after a random count of idle cycles, none for a setup phase right
  // after the last access phase, never during presetn
  task automatic next_transfer(input int idle);
    while (!presetn) begin
      @(posedge presetn);
    end
    if (idle > 0) begin
      repeat (idle) @(posedge pclk);
      #1.0;
    end
    if (presetn) begin
      random_transfer();
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  // kind 0 core, 1 APB, 2 both (with a random skew between them)
  task automatic pulse_reset(input int kind, input real core_length, input real apb_length);
    real skew = real'($urandom % 30000) / 1000.0;
    fork
      if (kind != 1) begin
        if (kind == 2) #(skew);
        rst_n = 1'b0;
        #(core_length);
        rst_n = 1'b1;
      end
      if (kind != 0) begin
        presetn = 1'b0;
        #(apb_length);
        presetn = 1'b1;
      end
    join
  endtask

  // Handshake phases, seen from inside the bridge
  function automatic logic in_phase(input int phase);
    case (phase)
      0:       return psel && !penable;
      1:       return u_bridge.request && !u_bridge.request_seen;
      2:       return u_bridge.busy;
      3:       return u_bridge.acknowledge && !u_bridge.acknowledge_seen;
      4:       return pready;
      5:       return !u_bridge.request && u_bridge.acknowledge;
      6:       return !u_bridge.acknowledge && u_bridge.acknowledge_seen;
      default: return u_bridge.request && u_bridge.acknowledge;
    endcase
  endfunction

  // Reset of the given kind when the transfer in flight reaches a phase
  task automatic reset_in_phase(input int kind, input int phase);
    logic hit = 1'b0;
    fork
      begin
        next_transfer($urandom % 3);
        // Let a late phase of the return to zero be reached
        repeat (4) @(posedge pclk);
      end
      begin
        int limit = 40000;
        while (!in_phase(phase) && limit > 0) begin
          #0.25;
          limit--;
        end
        if (limit > 0) begin
          hit = 1'b1;
          #(real'($urandom % 8000) / 1000.0);
          pulse_reset(kind, core_reset_length, apb_reset_length);
        end
      end
    join
    if (hit) begin
      phase_hits[phase]++;
    end

    // Traffic after the reset must run normally
    wait_release();
    repeat (3) next_transfer($urandom % 2);
  endtask

  // Wait until the bridge sees the core up again
  task automatic wait_release();
    while (!rst_n || !presetn) begin
      #1.0;
    end
    #200.0;
  endtask

  // Access started in the first pclk cycle after a reset ends
  task automatic access_after_reset(input int kind);
    int first_index = transfers.size();
    #(real'($urandom % 20000) / 1000.0);
    pulse_reset(kind, core_reset_length, apb_reset_length);
    @(posedge pclk);
    #1.0;
    random_transfer();
    checks++;

    // With both resets the bridge may miss a short core reset under presetn,
    // and the access then runs normally, so the core-only case is strict
    if (transfers.size() > first_index && kind == 0 && !transfers[first_index].abandoned) begin
      if (!transfers[first_index].error || transfers[first_index].performed != 0) begin
        fail($sformatf("access right after a core reset: pslverr %b, performed %0d",
                       transfers[first_index].error, transfers[first_index].performed));
      end
    end
    if (transfers.size() > first_index && kind == 1) begin
      if (transfers[first_index].error !== !transfers[first_index].valid_address) begin
        fail($sformatf("access right after presetn: pslverr %b", transfers[first_index].error));
      end
    end
    wait_release();
  endtask

  // Background resets at random times
  logic random_resets = 1'b0;

  initial begin
    forever begin
      #(real'(200 + $urandom % 3000));
      if (random_resets) begin
        automatic int kind = $urandom % 3;
        pulse_reset(kind, core_reset_length * (1.0 + real'($urandom % 3) * 0.5),
                    apb_reset_length * (1.0 + real'($urandom % 3) * 0.5));
      end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    real value;
    if ($value$plusargs("core_reset_ns=%f", value)) begin
      core_reset_length = value;
    end
    if ($value$plusargs("apb_reset_ns=%f", value)) begin
      apb_reset_length = value;
    end
    foreach (legendre[k]) begin
      legendre[k] = $urandom;
    end

    // Both resets from the random start state, released apart. The reset
    // synchronizers are bypassed for the first picosecond so that the
    // resets fall at every flop. The simulator applies an asynchronous
    // reset only at its falling edge, and the gated lane settings see no
    // clock edge during a reset.
    #0.001;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #0.001;
    test_mode = 1'b0;
    fork
      begin
        #(core_reset_length + real'($urandom % 50000) / 1000.0);
        rst_n = 1'b1;
      end
      begin
        #(apb_reset_length + real'($urandom % 50000) / 1000.0);
        presetn = 1'b1;
      end
    join
    wait_release();

    // Plain traffic
    repeat (300) next_transfer($urandom % 3);

    // Each reset in each phase of the handshake
    for (int kind = 0; kind < 3; kind++) begin
      for (int phase = 0; phase < 8; phase++) begin
        repeat (12) reset_in_phase(kind, phase);
      end
    end

    // An access in the first cycle after each reset
    for (int kind = 0; kind < 3; kind++) begin
      repeat (20) access_after_reset(kind);
    end

    // Traffic with resets at random times
    random_resets = 1'b1;
    repeat (3000) next_transfer($urandom % 4);
    random_resets = 1'b0;
    wait_release();
    repeat (50) next_transfer($urandom % 2);

    if (errors == 0) begin
      $display("PASS tb_bridge_regs: %0d transfers (%0d ok, %0d pslverr, %0d abandoned), %0d core resets, %0d APB resets, %0d checks",
               transfers.size(), completed_ok, completed_error, abandoned, core_resets, apb_resets, checks);
    end else begin
      $display("FAIL tb_bridge_regs: %0d errors in %0d checks", errors, checks);
    end
    $display("  refused by a core reset %0d, performed then reset %0d; phase hits %p; clk phase %0.3f ns, pclk phase %0.3f ns",
             refused_in_reset, kept_then_reset, phase_hits, clk_phase, pclk_phase);
    $finish;
  end

endmodule
