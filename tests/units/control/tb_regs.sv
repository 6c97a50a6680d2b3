// ===========================================================================
// tb_regs.sv  Register file testbench
// ===========================================================================

module tb_regs;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic        req_write = 1'b0;
  logic [13:0] req_addr = '0;
  logic [31:0] req_wdata = '0;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        rsp_error;
  logic [31:0] status = '0;
  logic        processing = 1'b0;
  logic        ctrl_capture;
  logic        evt_capture_done = 1'b0;
  logic        evt_msg_done = 1'b0;
  logic        irq;
  logic [31:0] counters [7];
  logic        cfg_we;
  logic [3:0]  cfg_lane;
  logic [1:0]  cfg_offset;
  logic [31:0] cfg_wdata;
  logic [3:0]  exp_lane = '0;
  logic [13:0] exp_phi;
  logic [31:0] exp_period;
  logic [13:0] exp_weil;
  logic [13:0] exp_insert;
  logic [7:0]  exp_prn;
  logic        exp_flip;
  logic        key_we;
  logic [4:0]  key_addr;
  logic [31:0] key_wdata;
  logic        leg_req;
  logic        leg_write;
  logic [8:0]  leg_addr;
  logic [31:0] leg_wdata;
  logic        leg_ack = 1'b0;
  logic [31:0] leg_rdata = '0;

  kw_regs #(
    .LANES (LANES)
  ) u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .rsp_valid        (rsp_valid),
    .rsp_rdata        (rsp_rdata),
    .rsp_error        (rsp_error),
    .status           (status),
    .processing       (processing),
    .ctrl_capture     (ctrl_capture),
    .evt_capture_done (evt_capture_done),
    .evt_msg_done     (evt_msg_done),
    .irq              (irq),
    .sample_count     (counters[0]),
    .capture_first    (counters[1]),
    .pass_cycles      (counters[2]),
    .verify_cycles    (counters[3]),
    .verify_modmuls   (counters[4]),
    .modmul_cycles    (counters[5]),
    .msg_header       (counters[6]),
    .cfg_we           (cfg_we),
    .cfg_lane         (cfg_lane),
    .cfg_offset       (cfg_offset),
    .cfg_wdata        (cfg_wdata),
    .exp_lane         (exp_lane),
    .exp_phi          (exp_phi),
    .exp_period       (exp_period),
    .exp_weil         (exp_weil),
    .exp_insert       (exp_insert),
    .exp_prn          (exp_prn),
    .exp_flip         (exp_flip),
    .key_we           (key_we),
    .key_addr         (key_addr),
    .key_wdata        (key_wdata),
    .leg_req          (leg_req),
    .leg_write        (leg_write),
    .leg_addr         (leg_addr),
    .leg_wdata        (leg_wdata),
    .leg_ack          (leg_ack),
    .leg_rdata        (leg_rdata)
  );

  always #5 clk = ~clk;

  // ===========================================================================
  // Model
  // ===========================================================================
  logic [13:0] model_phi    [LANES];
  logic [31:0] model_period [LANES];
  logic [13:0] model_weil   [LANES];
  logic [13:0] model_insert [LANES];
  logic [7:0]  model_prn    [LANES];
  logic        model_flip   [LANES];
  logic [1:0]  model_irq_status = '0;
  logic [1:0]  model_irq_enable = '0;
  logic [31:0] legendre [512];

  int unsigned errors = 0;
  int unsigned checks = 0;
  int unsigned accesses = 0;
  int unsigned refused = 0;
  int unsigned cycle = 0;

  // Side-effect pulses and register write of the access in flight, in its
  // register stage
  logic        apply_write = 1'b0;
  logic [13:0] apply_address;
  logic [31:0] apply_data;
  logic        expect_cfg = 1'b0;
  logic        expect_key = 1'b0;
  logic        expect_leg = 1'b0;
  logic        expect_capture = 1'b0;
  logic [31:0] expect_data;
  logic [8:0]  expect_addr;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic model_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      model_phi[lane]    = '0;
      model_period[lane] = '0;
      model_weil[lane]   = '0;
      model_insert[lane] = '0;
      model_prn[lane]    = '0;
      model_flip[lane]   = 1'b0;
    end
    model_irq_status = '0;
    model_irq_enable = '0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Legendre side: ack some cycles after the request, data with the ack
  int unsigned leg_delay = 0;
  logic        leg_pending = 1'b0;
  logic        leg_pending_write;
  logic [8:0]  leg_pending_addr;
  logic [31:0] leg_pending_wdata;

  always @(posedge clk) begin
    leg_ack <= 1'b0;
    if (leg_req) begin
      leg_pending       <= 1'b1;
      leg_pending_write <= leg_write;
      leg_pending_addr  <= leg_addr;
      leg_pending_wdata <= leg_wdata;
      leg_delay         <= 1 + $urandom % 6;
    end else if (leg_pending) begin
      if (leg_delay <= 1) begin
        leg_pending <= 1'b0;
        leg_ack     <= 1'b1;
        if (leg_pending_write) begin
          legendre[leg_pending_addr] <= leg_pending_wdata;
          leg_rdata                  <= $urandom;
        end else begin
          leg_rdata <= legendre[leg_pending_addr];
        end
      end else begin
        leg_delay <= leg_delay - 1;
      end
    end
  end

  // Interrupt events at random, also during IRQ_STATUS writes
  logic irq_before = 1'b0;

  always @(negedge clk) begin
    evt_capture_done = ($urandom % 23 == 0);
    evt_msg_done     = ($urandom % 29 == 0);
    exp_lane         = $urandom % (LANES + 2);
    foreach (counters[k]) begin
      counters[k] = $urandom;
    end
    status = $urandom;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      automatic logic [1:0] clear = '0;

      if (apply_write && (apply_address & 14'h3FFC) == 'h00C) begin
        clear = apply_data[1:0];
      end
      checks++;
      if (irq !== irq_before) begin
        fail($sformatf("irq %b, expected %b", irq, irq_before));
      end
      irq_before       <= |(model_irq_status & model_irq_enable);
      model_irq_status <= (model_irq_status & ~clear) | {evt_msg_done, evt_capture_done};

      // Settings seen by the expander
      if (exp_lane < LANES) begin
        checks++;
        if (exp_phi !== model_phi[exp_lane] || exp_period !== model_period[exp_lane] || exp_weil !== model_weil[exp_lane]
            || exp_insert !== model_insert[exp_lane] || exp_prn !== model_prn[exp_lane] || exp_flip !== model_flip[exp_lane]) begin
          fail($sformatf("expander settings of lane %0d differ", exp_lane));
        end
      end

      // Pulses only where expected
      checks++;
      if (cfg_we !== expect_cfg || key_we !== expect_key || leg_req !== expect_leg || ctrl_capture !== expect_capture) begin
        fail($sformatf("pulses cfg %b key %b leg %b capture %b", cfg_we, key_we, leg_req, ctrl_capture));
      end
      if (cfg_we && (cfg_wdata !== expect_data || {cfg_lane, 1'b0, cfg_offset} !== expect_addr[6:0])) begin
        fail("cfg bus differs");
      end
      if (key_we && (key_wdata !== expect_data || key_addr !== expect_addr[4:0])) begin
        fail("key bus differs");
      end
      if (leg_req && (leg_wdata !== expect_data || leg_addr !== expect_addr)) begin
        fail("Legendre request differs");
      end

      // Register writes take effect at the end of the register stage
      if (apply_write) begin
        apply(apply_address, apply_data);
      end
    end else begin
      irq_before       <= 1'b0;
      model_irq_status <= '0;
    end
  end

  // ===========================================================================
  // Accesses
  // ===========================================================================
  // Expected outcome of one access against the model, decoded from byte
  // address ranges
  task automatic expected(input logic write, input logic [13:0] address,
                          output logic error, output logic [31:0] value, output logic check_value,
                          output logic legendre_access);
    int byte_address = address & 14'h3FFC;
    int lane = (byte_address - 'h200) / 'h20;
    int offset = ((byte_address - 'h200) % 'h20) / 4;
    error           = 1'b0;
    value           = '0;
    check_value     = !write;
    legendre_access = 1'b0;
    if (byte_address <= 'h02C) begin
      case (byte_address)
        'h000:   value = {16'h4B41, 8'h01, 8'(LANES)};
        'h004:   value = '0;
        'h00C:   check_value = 1'b0;
        'h010:   value = {30'b0, model_irq_enable};
        default: check_value = 1'b0;
      endcase
      error = write && !(byte_address inside {'h004, 'h00C, 'h010});
    end else if (byte_address >= 'h200 && byte_address < 'h200 + 'h20 * LANES && offset != 7) begin
      error = write && processing;
      case (offset)
        3:       value = {18'b0, model_phi[lane]};
        4:       value = model_period[lane];
        5:       value = {2'b0, model_insert[lane], 2'b0, model_weil[lane]};
        6:       value = {23'b0, model_flip[lane], model_prn[lane]};
        default: value = '0;
      endcase
    end else if (byte_address >= 'h400 && byte_address <= 'h45C) begin
      error = write && processing;
    end else if (byte_address >= 'h2000 && byte_address <= 'h27FC) begin
      legendre_access = !processing;
      error           = processing;
      if (!processing) begin
        value = legendre[(byte_address - 'h2000) / 4];
      end
    end else begin
      error = 1'b1;
    end
  endtask

  // Accepted register and lane setting writes
  task automatic apply(input logic [13:0] address, input logic [31:0] data);
    int byte_address = address & 14'h3FFC;
    int lane = (byte_address - 'h200) / 'h20;
    int offset = ((byte_address - 'h200) % 'h20) / 4;
    if (byte_address == 'h010) begin
      model_irq_enable <= data[1:0];
    end
    if (byte_address >= 'h200 && byte_address < 'h200 + 'h20 * LANES) begin
      case (offset)
        3: model_phi[lane] <= data[13:0];
        4: model_period[lane] <= data;
        5: begin
          model_weil[lane]   <= data[13:0];
          model_insert[lane] <= data[29:16];
        end
        6: begin
          model_prn[lane]  <= data[7:0];
          model_flip[lane] <= data[8];
        end
        default: begin
        end
      endcase
    end
  endtask

  // Response and the live values of its cycle, captured by the monitor
  logic        got_response = 1'b0;
  logic        got_error;
  logic [31:0] got_data;
  int unsigned got_cycle;
  logic [31:0] got_status;
  logic [31:0] got_counters [7];
  logic [1:0]  got_irq_status;

  always @(posedge clk) begin
    if (rsp_valid) begin
      got_response   <= 1'b1;
      got_error      <= rsp_error;
      got_data       <= rsp_rdata;
      got_cycle      <= cycle;
      got_status     <= status;
      got_counters   <= counters;
      got_irq_status <= model_irq_status;
    end
  end

  // One access: request, side-effect pulse, response. Everything the
  // monitor compares changes only at negative edges.
  task automatic access(input logic write, input logic [13:0] address, input logic [31:0] data);
    logic        error;
    logic [31:0] value;
    logic        check_value;
    logic        legendre_access;
    logic [11:0] word = address[13:2];
    int          wait_limit = 50;
    int unsigned request_cycle;

    expected(write, address, error, value, check_value, legendre_access);

    got_response = 1'b0;
    req_valid    = 1'b1;
    req_write    = write;
    req_addr     = address;
    req_wdata    = data;
    request_cycle = cycle;
    @(negedge clk);
    req_valid = 1'b0;
    req_write = $urandom;
    req_addr  = $urandom;
    req_wdata = $urandom;

    // Register stage
    expect_data    = data;
    expect_addr    = word[8:0];
    expect_cfg     = write && !error && (address >= 'h200) && (address < 'h400) && (address % 'h20 < 'h0C);
    expect_key     = write && !error && (address >= 'h400) && (address <= 'h45F);
    expect_leg     = legendre_access;
    expect_capture = write && (address[13:2] == 12'd1) && data[0];
    apply_write    = write && !error;
    apply_address  = address;
    apply_data     = data;
    @(negedge clk);
    apply_write    = 1'b0;
    expect_cfg     = 1'b0;
    expect_key     = 1'b0;
    expect_leg     = 1'b0;
    expect_capture = 1'b0;

    while (!got_response && wait_limit > 0) begin
      @(negedge clk);
      wait_limit--;
    end
    if (wait_limit == 0) begin
      fail("no response");
    end
    if (!legendre_access && got_cycle != request_cycle + 1) begin
      fail("response not in the cycle after the request");
    end

    // Live registers as read in the response cycle
    if (!write && word == 12'd2) begin
      value       = got_status;
      check_value = 1'b1;
    end
    if (!write && word == 12'd3) begin
      value       = {30'b0, got_irq_status};
      check_value = 1'b1;
    end
    if (!write && word >= 12'd5 && word <= 12'd11) begin
      value       = got_counters[word - 5];
      check_value = 1'b1;
    end

    checks++;
    if (got_error !== error) begin
      fail($sformatf("%s %h: error %b, expected %b", write ? "write" : "read", address, got_error, error));
    end
    if (check_value && (got_data !== value)) begin
      fail($sformatf("read %h: %h, expected %h", address, got_data, value));
    end
    if (error && !write && got_data !== '0) begin
      fail("refused read is not zero");
    end
    if (error) begin
      refused++;
    end
    accesses++;
  endtask

  // Addresses over every window, valid and not
  function automatic logic [13:0] random_address();
    int region = $urandom % 8;
    logic [13:0] address;
    case (region)
      0, 1:    address = 14'({$urandom % 16, 2'b00});
      2, 3:    address = 14'h200 + 14'({$urandom % 16, 3'b000, 2'b00}) + 14'({$urandom % 8, 2'b00});
      4:       address = 14'h400 + 14'({$urandom % 32, 2'b00});
      5:       address = 14'h2000 + 14'({$urandom % 512, 2'b00});
      6:       address = 14'({$urandom % 64, 2'b00}) + 14'h200 + 14'h20 * 14'($urandom % 10);
      default: address = $urandom;
    endcase
    return address;
  endfunction

  initial begin
    model_reset();
    foreach (legendre[k]) begin
      legendre[k] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Every register, lane word and window edge, once as write and read
    for (int address = 0; address < 14'h480; address += 4) begin
      access(1'b1, 14'(address), $urandom);
      access(1'b0, 14'(address), '0);
    end
    for (int address = 14'h1FF0; address < 14'h2010; address += 4) begin
      access(1'b1, 14'(address), $urandom);
      access(1'b0, 14'(address), '0);
    end
    for (int address = 14'h27F0; address < 14'h2810; address += 4) begin
      access(1'b1, 14'(address), $urandom);
      access(1'b0, 14'(address), '0);
    end

    // Random traffic, with processing switching between accesses
    for (int k = 0; k < 20000; k++) begin
      processing = ($urandom % 4 == 0);
      access($urandom % 2, random_address(), $urandom);
    end

    // Reset clears the settings
    rst_n = 1'b0;
    model_reset();
    @(negedge clk);
    rst_n = 1'b1;
    processing = 1'b0;
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 3; offset < 7; offset++) begin
        access(1'b0, 14'(14'h200 + 14'h20 * lane + 4 * offset), '0);
      end
    end

    repeat (4) @(negedge clk);
    if (errors == 0) begin
      $display("PASS tb_regs (LANES %0d): %0d accesses, %0d refused, %0d checks", LANES, accesses, refused, checks);
    end else begin
      $display("FAIL tb_regs (LANES %0d): %0d errors in %0d checks", LANES, errors, checks);
    end
    $finish;
  end

endmodule
