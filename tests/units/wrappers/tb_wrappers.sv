// ===========================================================================
// tb_wrappers.sv  Testbench for the SRAM and cell wrappers
// ===========================================================================

`timescale 1ns/10ps

module tb_wrappers;

  logic clk = 1'b0;
  int   errors = 0;

  always #5 clk = ~clk;

  // -------------------------------------------------------------------------
  // Devices
  // -------------------------------------------------------------------------
  logic        r_en;
  logic        r_we;
  logic [9:0]  r_addr;
  logic [63:0] r_wdata;
  logic [63:0] r_rdata;

  logic        v_en;
  logic        v_we;
  logic [7:0]  v_addr;
  logic [31:0] v_wdata;
  logic [31:0] v_rdata;

  logic        l_en;
  logic        l_we;
  logic [8:0]  l_addr;
  logic [31:0] l_wdata;
  logic [31:0] l_rdata;

  kw_sram_1024x64 u_r (
    .clk   (clk),
    .en    (r_en),
    .we    (r_we),
    .addr  (r_addr),
    .wdata (r_wdata),
    .rdata (r_rdata)
  );

  kw_sram_256x32 u_v (
    .clk   (clk),
    .en    (v_en),
    .we    (v_we),
    .addr  (v_addr),
    .wdata (v_wdata),
    .rdata (v_rdata)
  );

  kw_sram_512x32 u_l (
    .clk   (clk),
    .en    (l_en),
    .we    (l_we),
    .addr  (l_addr),
    .wdata (l_wdata),
    .rdata (l_rdata)
  );

  logic enable;
  logic test_enable;
  logic gclk;

  kw_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  logic       rst_n;
  logic [2:0] sync_d;
  logic [2:0] sync_q;

  kw_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  logic rst_n_in;
  logic test_mode;
  logic rst_n_out;

  kw_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  logic core_rst_n_in;
  logic core_rst_n_out;
  logic port_rst_n_out;

  kw_core_reset u_core_reset (
    .clk            (clk),
    .rst_n_in       (core_rst_n_in),
    .test_mode      (test_mode),
    .rst_n_out      (core_rst_n_out),
    .port_rst_n_out (port_rst_n_out)
  );

  // -------------------------------------------------------------------------
  // Common tasks
  // -------------------------------------------------------------------------
  function automatic logic [63:0] pattern(input int address);
    return {32'(address) ^ 32'hA5C3_0F96, 32'(address * 32'h9E37_79B9)};
  endfunction

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      if (errors < 10) begin
        $display("FAIL %s: got %h, expected %h", what, got, want);
      end
      errors++;
    end
  endtask

  // Drive as a flop of the caller does, just after the edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Rising edges of the gated clock in the next cycle
  int gclk_edges = 0;
  always @(posedge gclk) gclk_edges++;

  // -------------------------------------------------------------------------
  // Core reset monitor
  // -------------------------------------------------------------------------
  realtime clk_rise_time = 0;
  int      clk_rises     = 0;
  realtime core_time     = 0;
  int      core_edge     = 0;
  realtime port_time     = 0;
  int      port_edge     = 0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    clk_rises++;
  end

  always @(posedge core_rst_n_out or negedge core_rst_n_out) begin
    if (test_mode === 1'b0 && $realtime != clk_rise_time) begin
      $display("FAIL core reset: rst_n_out changes %0.2f ns after a clk edge", $realtime - clk_rise_time);
      errors++;
    end
    core_time = $realtime;
    core_edge = clk_rises;
  end

  always @(posedge port_rst_n_out or negedge port_rst_n_out) begin
    if (test_mode === 1'b0 && port_rst_n_out === 1'b1 && $realtime != clk_rise_time) begin
      $display("FAIL core reset: port_rst_n_out rises %0.2f ns after a clk edge", $realtime - clk_rise_time);
      errors++;
    end
    port_time = $realtime;
    port_edge = clk_rises;
  end

  // rst_n_in falls and rises again at the given time after a clk edge
  task automatic core_reset_cycle(input real offset);
    realtime fall;
    int      first;
    int      edges;

    @(posedge clk);
    #(offset);
    fall = $realtime;
    first = clk_rises;
    core_rst_n_in = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    edges = core_edge - first;
    if (port_rst_n_out !== 1'b0 || port_time != fall) begin
      $display("FAIL core reset at %0.1f ns: port_rst_n_out is %b, changed %0.2f ns after rst_n_in fell", offset,
               port_rst_n_out, port_time - fall);
      errors++;
    end
    if (core_rst_n_out !== 1'b0 || edges < 2 || edges > 3) begin
      $display("FAIL core reset at %0.1f ns: rst_n_out is %b, last changed at clk edge %0d after rst_n_in fell",
               offset, core_rst_n_out, edges);
      errors++;
    end

    // The port reset ends at the second edge after the rise, the core's two
    // edges later
    @(posedge clk);
    #(offset);
    first = clk_rises;
    core_rst_n_in = 1'b1;
    repeat (6) @(posedge clk);
    #1;
    if (core_rst_n_out !== 1'b1 || port_rst_n_out !== 1'b1 || port_edge - first != 2 || core_edge - port_edge != 2) begin
      $display("FAIL core release at %0.1f ns: port_rst_n_out %b at clk edge %0d, rst_n_out %b at clk edge %0d after the rise",
               offset, port_rst_n_out, port_edge - first, core_rst_n_out, core_edge - first);
      errors++;
    end
  endtask

  // -------------------------------------------------------------------------
  // Tests
  // -------------------------------------------------------------------------
  initial begin
    int reads;
    int edges;

    r_en = 1'b0;
    r_we = 1'b0;
    r_addr = '0;
    r_wdata = '0;
    v_en = 1'b0;
    v_we = 1'b0;
    v_addr = '0;
    v_wdata = '0;
    l_en = 1'b0;
    l_we = 1'b0;
    l_addr = '0;
    l_wdata = '0;
    enable = 1'b0;
    test_enable = 1'b0;
    rst_n = 1'b0;
    sync_d = '0;
    rst_n_in = 1'b0;
    core_rst_n_in = 1'b0;
    test_mode = 1'b0;
    step();

    // SRAM writes, one per cycle
    for (int address = 0; address < 1024; address++) begin
      r_en = 1'b1;
      r_we = 1'b1;
      r_addr = 10'(address);
      r_wdata = pattern(address);
      v_en = (address < 256);
      v_we = 1'b1;
      v_addr = 8'(address);
      v_wdata = pattern(address + 7)[31:0];
      l_en = (address < 512);
      l_we = 1'b1;
      l_addr = 9'(address);
      l_wdata = pattern(address + 3)[63:32];
      step();
    end
    r_en = 1'b0;
    v_en = 1'b0;
    l_en = 1'b0;
    step();

    // Back-to-back reads, data in the second cycle after the request
    reads = 0;
    for (int address = 1023; address >= 0; address -= 3) begin
      r_en = 1'b1;
      r_we = 1'b0;
      r_addr = 10'(address);
      v_en = 1'b1;
      v_we = 1'b0;
      v_addr = 8'(address);
      l_en = 1'b1;
      l_we = 1'b0;
      l_addr = 9'(address);
      step();
      r_en = 1'b0;
      v_en = 1'b0;
      l_en = 1'b0;
      if (reads > 0) begin
        check("R latency", r_rdata, pattern(address + 3));
        check("V latency", 64'(v_rdata), 64'(pattern(((address + 3) % 256) + 7)[31:0]));
        check("L latency", 64'(l_rdata), 64'(pattern(((address + 3) % 512) + 3)[63:32]));
      end
      reads++;
    end
    step();
    check("R last", r_rdata, pattern(0));

    // Read data holds through idle cycles and writes
    r_en = 1'b1;
    r_we = 1'b0;
    r_addr = 10'd500;
    v_en = 1'b1;
    v_we = 1'b0;
    v_addr = 8'd200;
    l_en = 1'b1;
    l_we = 1'b0;
    l_addr = 9'd400;
    step();
    check("R before arrival", r_rdata, pattern(0));
    r_en = 1'b1;
    r_we = 1'b1;
    r_addr = 10'd500;
    r_wdata = 64'h0123_4567_89AB_CDEF;
    v_en = 1'b1;
    v_we = 1'b1;
    v_addr = 8'd200;
    v_wdata = 32'h7654_3210;
    l_en = 1'b1;
    l_we = 1'b1;
    l_addr = 9'd400;
    l_wdata = 32'hFEDC_BA98;
    step();
    r_en = 1'b0;
    r_we = 1'b0;
    v_en = 1'b0;
    v_we = 1'b0;
    l_en = 1'b0;
    l_we = 1'b0;
    check("R arrival", r_rdata, pattern(500));
    check("V arrival", 64'(v_rdata), 64'(pattern(207)[31:0]));
    check("L arrival", 64'(l_rdata), 64'(pattern(403)[63:32]));
    for (int idle = 0; idle < 4; idle++) begin
      step();
      check("R hold", r_rdata, pattern(500));
      check("V hold", 64'(v_rdata), 64'(pattern(207)[31:0]));
      check("L hold", 64'(l_rdata), 64'(pattern(403)[63:32]));
    end
    r_en = 1'b1;
    r_addr = 10'd500;
    v_en = 1'b1;
    v_addr = 8'd200;
    l_en = 1'b1;
    l_addr = 9'd400;
    step();
    r_en = 1'b0;
    v_en = 1'b0;
    l_en = 1'b0;
    step();
    check("R after write", r_rdata, 64'h0123_4567_89AB_CDEF);
    check("V after write", 64'(v_rdata), 64'(32'h7654_3210));
    check("L after write", 64'(l_rdata), 64'(32'hFEDC_BA98));

    // Clock gate: enable from logic of the same cycle
    edges = gclk_edges;
    step();
    step();
    if (gclk_edges != edges) begin
      $display("FAIL gate: %0d edges while disabled", gclk_edges - edges);
      errors++;
    end
    enable = 1'b1;
    step();
    step();
    step();
    enable = 1'b0;
    if (gclk_edges != edges + 3) begin
      $display("FAIL gate: %0d edges for 3 enabled cycles", gclk_edges - edges);
      errors++;
    end
    edges = gclk_edges;
    #3;
    enable = 1'b1;
    #1;
    enable = 1'b0;
    step();
    if (gclk_edges != edges) begin
      $display("FAIL gate: glitch on enable while clk high");
      errors++;
    end
    test_enable = 1'b1;
    step();
    step();
    test_enable = 1'b0;
    if (gclk_edges != edges + 2) begin
      $display("FAIL gate: test_enable gave %0d edges", gclk_edges - edges);
      errors++;
    end

    // Synchronizer: two edges of latency, reset to zero
    rst_n = 1'b1;
    sync_d = 3'b101;
    step();
    check("sync one edge", 64'(sync_q), 64'(3'b000));
    step();
    check("sync two edges", 64'(sync_q), 64'(3'b101));
    #2;
    rst_n = 1'b0;
    #1;
    check("sync reset", 64'(sync_q), 64'(3'b000));
    rst_n = 1'b1;

    // Reset synchronizer: asynchronous assert, release after two edges
    step();
    check("reset held", 64'(rst_n_out), 64'(1'b0));
    rst_n_in = 1'b1;
    step();
    check("release one edge", 64'(rst_n_out), 64'(1'b0));
    step();
    check("release two edges", 64'(rst_n_out), 64'(1'b1));
    #2;
    rst_n_in = 1'b0;
    #1;
    check("assert at once", 64'(rst_n_out), 64'(1'b0));
    rst_n_in = 1'b1;
    step();
    step();
    check("second release", 64'(rst_n_out), 64'(1'b1));

    // Core reset: clocked assertion and release, port copy cleared at once
    step();
    core_rst_n_in = 1'b1;
    repeat (5) step();
    check("core release", 64'({core_rst_n_out, port_rst_n_out}), 64'(2'b11));
    if (core_edge - port_edge != 2) begin
      $display("FAIL core release: rst_n_out rises %0d edges after port_rst_n_out, expected 2", core_edge - port_edge);
      errors++;
    end
    for (int offset = 1; offset < 10; offset += 2) begin
      core_reset_cycle(real'(offset));
    end

    // Test mode takes the pin straight through
    test_mode = 1'b1;
    rst_n_in = 1'b0;
    core_rst_n_in = 1'b0;
    #1;
    check("bypass low", 64'(rst_n_out), 64'(1'b0));
    check("core bypass low", 64'({core_rst_n_out, port_rst_n_out}), 64'(2'b00));
    step();
    rst_n_in = 1'b1;
    core_rst_n_in = 1'b1;
    #1;
    check("bypass high", 64'(rst_n_out), 64'(1'b1));
    check("core bypass high", 64'({core_rst_n_out, port_rst_n_out}), 64'(2'b11));
    #2;
    core_rst_n_in = 1'b0;
    #1;
    check("core bypass between edges", 64'({core_rst_n_out, port_rst_n_out}), 64'(2'b00));

    if (errors == 0) begin
      $display("wrappers: 1 passed, 0 failed");
    end else begin
      $display("wrappers: 0 passed, 1 failed (%0d mismatches)", errors);
      $error("wrapper test failed");
    end
    $finish;
  end

endmodule
