// ===========================================================================
// tb_reset_ports.sv  Core reset edges seen at the message and result ports
// ===========================================================================
`timescale 1ns/1ps

module tb_reset_ports;

  // -------------------------------------------------------------------------
  // Ports of the block, idle but for the clocks and resets
  // -------------------------------------------------------------------------
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        smp_valid = 1'b0;
  logic [1:0]  smp_i     = '0;
  logic [1:0]  smp_q     = '0;
  logic        msg_valid = 1'b0;
  logic [31:0] msg_data  = '0;
  logic        msg_last  = 1'b0;
  logic        msg_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic [4:0]  res_tag;
  logic        res_ready = 1'b0;
  logic        irq;
  logic        pclk      = 1'b0;
  logic        presetn   = 1'b0;
  logic        psel      = 1'b0;
  logic        penable   = 1'b0;
  logic        pwrite    = 1'b0;
  logic [13:0] paddr     = '0;
  logic [31:0] pwdata    = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  kirkwall_auth dut (.*);

  real period_ns = 9.775;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always #10.0 pclk = ~pclk;

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string text);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL  %0.3f ns  %s", $realtime, text);
    end
  endtask

  // rst_n rises at a fraction of the period after a clk edge. The port
  // reset ends at the second edge after the rise, the core's reset two edges
  // later, and msg_ready is loaded at the edge after that.
  task automatic release_at(input real fraction);
    @(posedge clk);
    #(fraction * period_ns);
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      @(posedge clk);
      #(0.1 * period_ns);
      check(res_valid === 1'b0, $sformatf("res_valid low %0d edges after rst_n rises", edge_count));
      check(msg_ready === (edge_count >= 5), $sformatf("msg_ready %b %0d edges after rst_n rises at %0.1f of a period",
                                                        msg_ready, edge_count, fraction));
    end
  endtask

  // Both port flops drop as soon as rst_n falls, between clk edges
  task automatic fall_at(input real fraction);
    @(posedge clk);
    #(fraction * period_ns);
    rst_n = 1'b0;
    #(0.01);
    check(msg_ready === 1'b0 && res_valid === 1'b0,
          $sformatf("msg_ready %b and res_valid %b just after rst_n falls at %0.1f of a period",
                    msg_ready, res_valid, fraction));
    repeat (12) @(posedge clk);
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin
    repeat (12) @(posedge clk);
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    release_at(0.2);
    fall_at(0.3);
    release_at(0.5);
    fall_at(0.6);
    release_at(0.8);
    fall_at(0.9);
    if (errors == 0) begin
      $display("%0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin : watchdog
    #(100000.0);
    $display("BENCH FAIL");
    $fatal(1, "watchdog: the bench runs past 100 us");
  end

endmodule
