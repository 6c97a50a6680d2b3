// ===========================================================================
// xcheck_tb.sv  Control outputs known after both resets
// ===========================================================================
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD   = 9.775;
  localparam real PCLK_PERIOD  = 20.0;
  localparam int  RESET_CYCLES = 10;
  localparam int  CHECK_CYCLES = 2000;

  logic        clk       = 1'b0;
  logic        pclk      = 1'b0;
  logic        rst_n     = 1'b0;
  logic        presetn   = 1'b0;
  logic        smp_valid = 1'b0;
  logic [1:0]  smp_i     = '0;
  logic [1:0]  smp_q     = '0;
  logic        msg_valid = 1'b0;
  logic [31:0] msg_data  = '0;
  logic        msg_last  = 1'b0;
  logic        res_ready = 1'b1;
  logic        psel      = 1'b0;
  logic        penable   = 1'b0;
  logic        pwrite    = 1'b0;
  logic [13:0] paddr     = '0;
  logic [31:0] pwdata    = '0;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in   = '0;
  wire         msg_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire  [4:0]  res_tag;
  wire         irq;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire  [7:0]  scan_out;

  kirkwall_auth dut (.*);

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------
  always #(CLK_PERIOD / 2) clk = ~clk;

  // pclk starts off the clk edges, as the two are asynchronous
  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // -------------------------------------------------------------------------
  // Control outputs
  // -------------------------------------------------------------------------
  wire [4:0] control = {msg_ready, res_valid, irq, pready, pslverr};
  string     names [5] = '{"msg_ready", "res_valid", "irq", "pready", "pslverr"};
  bit        checking = 1'b0;
  int        unknown  = 0;
  int        samples  = 0;

  // Sampled at the falling edges, half a period after the outputs change
  always @(negedge clk or negedge pclk) begin
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if ($isunknown(control[4 - bit_index])) begin
          if (unknown < 5) begin
            $display("UNKNOWN %s = %b at %0t", names[bit_index], control[4 - bit_index], $time);
          end
          unknown++;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  logic [31:0] identity;
  bit          answered;

  task automatic apb_read(input logic [13:0] address);
    @(posedge pclk);
    psel  <= 1'b1;
    paddr <= address;
    @(posedge pclk);
    penable <= 1'b1;
    answered = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 100 && !answered; wait_cycles++) begin
      @(posedge pclk);
      answered = pready === 1'b1;
    end
    identity = prdata;
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  initial begin
    // Both resets held well past their minimum lengths, released apart
    repeat (RESET_CYCLES) @(posedge pclk);
    #1.1 rst_n = 1'b1;
    #7.3 presetn = 1'b1;
    checking = 1'b1;

    // One register read, so that pready and pslverr move in the window
    fork
      begin
        repeat (20) @(posedge pclk);
        apb_read(14'h000);
      end
    join_none

    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;
    if (unknown == 0) begin
      $display("XCHECK PASS %0d samples over %0d clk cycles after release, ID read %s",
               samples, CHECK_CYCLES, answered ? "answered" : "not answered");
    end else begin
      $error("XCHECK FAIL %0d unknown samples of control outputs", unknown);
    end
    $finish;
  end

endmodule
