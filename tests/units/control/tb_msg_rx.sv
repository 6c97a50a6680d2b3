// ===========================================================================
// tb_msg_rx.sv  Message receiver testbench
// ===========================================================================

module tb_msg_rx;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [255:0] ORDER = 256'hFFFFFFFF_00000000_FFFFFFFF_FFFFFFFF_BCE6FAAD_A7179E84_F3B9CAC2_FC632551;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         msg_valid = 1'b0;
  logic [31:0]  msg_data = '0;
  logic         msg_last = 1'b0;
  logic         msg_ready;
  logic         finish = 1'b0;
  logic         first;
  logic         last;
  logic [1:0]   error;
  logic [127:0] seed;
  logic [63:0]  epoch;
  logic [31:0]  header;
  logic         sig_we;
  logic [3:0]   sig_addr;
  logic [31:0]  sig_wdata;

  kw_msg_rx u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (rst_n),
    .msg_valid  (msg_valid),
    .msg_data   (msg_data),
    .msg_last   (msg_last),
    .msg_ready  (msg_ready),
    .finish     (finish),
    .first      (first),
    .last       (last),
    .error      (error),
    .seed       (seed),
    .epoch      (epoch),
    .header     (header),
    .sig_we     (sig_we),
    .sig_addr   (sig_addr),
    .sig_wdata  (sig_wdata)
  );

  always #5 clk = ~clk;

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned checks = 0;
  int unsigned messages = 0;
  int unsigned outcomes [3] = '{0, 0, 0};

  // Expected pulses, by cycle
  int unsigned expect_first [$];
  int unsigned expect_last  [$];
  logic [1:0]  expect_error [$];
  int unsigned expect_sig   [$];
  logic [3:0]  expect_addr  [$];
  logic [31:0] expect_data  [$];

  // Words of the message in flight, as handshaken
  logic [31:0] words [$];
  logic        waiting = 1'b0;
  int unsigned finish_at = 0;
  int unsigned reset_cycles = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic logic [255:0] field(input int base);
    logic [255:0] value = '0;
    for (int k = 0; k < 8; k++) begin
      value = {value[223:0], words[base + k]};
    end
    return value;
  endfunction

  function automatic logic [1:0] outcome_of();
    logic [255:0] r;
    logic [255:0] s;
    if (words.size() != 23) begin
      return 2'd1;
    end
    r = field(7);
    s = field(15);
    if ((r == '0) || (r >= ORDER) || (s == '0) || (s >= ORDER)) begin
      return 2'd2;
    end
    return 2'd0;
  endfunction

  // Fields loaded from the words that arrived
  task automatic check_fields();
    if (words.size() >= 1 && header !== words[0]) begin
      fail($sformatf("header %h, expected %h", header, words[0]));
    end
    if (words.size() >= 5 && seed !== {words[1], words[2], words[3], words[4]}) begin
      fail("seed differs");
    end
    if (words.size() >= 7 && epoch !== {words[5], words[6]}) begin
      fail("epoch differs");
    end
    checks++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_cycles <= 0;
      if (msg_ready !== 1'b0) begin
        fail("msg_ready high in reset");
      end
    end else begin
      reset_cycles <= reset_cycles + 1;

      // Ready: low in the first cycle after reset, low while waiting
      if (reset_cycles == 0 && msg_ready !== 1'b0) begin
        fail("msg_ready high in the first cycle after reset");
      end
      if (reset_cycles > 0 && msg_ready !== !waiting) begin
        fail($sformatf("msg_ready %b while waiting %b", msg_ready, waiting));
      end
      checks++;

      // Pulses due now
      if (first !== (expect_first.size() > 0 && expect_first[0] == cycle)) begin
        fail($sformatf("first %b", first));
      end
      if (expect_first.size() > 0 && expect_first[0] == cycle) begin
        void'(expect_first.pop_front());
      end
      if (last !== (expect_last.size() > 0 && expect_last[0] == cycle)) begin
        fail($sformatf("last %b", last));
      end
      if (expect_last.size() > 0 && expect_last[0] == cycle) begin
        void'(expect_last.pop_front());
        outcomes[expect_error[0]]++;
        if (error !== expect_error[0]) begin
          fail($sformatf("error %0d, expected %0d", error, expect_error[0]));
        end
        void'(expect_error.pop_front());
        check_fields();
        words.delete();
        messages++;
      end else if (error !== 2'd0) begin
        fail("error without last");
      end
      if (sig_we !== (expect_sig.size() > 0 && expect_sig[0] == cycle)) begin
        fail($sformatf("sig_we %b", sig_we));
      end
      if (expect_sig.size() > 0 && expect_sig[0] == cycle) begin
        if (sig_addr !== expect_addr[0] || sig_wdata !== expect_data[0]) begin
          fail($sformatf("sig write %0d %h, expected %0d %h", sig_addr, sig_wdata, expect_addr[0], expect_data[0]));
        end
        void'(expect_sig.pop_front());
        void'(expect_addr.pop_front());
        void'(expect_data.pop_front());
      end
      checks++;

      // Handshake of this cycle
      if (msg_valid && msg_ready) begin
        automatic int index = words.size();
        words.push_back(msg_data);
        if (index == 0) begin
          expect_first.push_back(cycle + 2);
        end
        if (index >= 7 && index <= 22) begin
          expect_sig.push_back(cycle + 1);
          expect_addr.push_back(4'(index - 7));
          expect_data.push_back(msg_data);
        end
        if (msg_last) begin
          expect_last.push_back(cycle + 2);
          expect_error.push_back(outcome_of());
          waiting <= 1'b1;
          finish_at <= cycle + 3 + ($urandom % 6);
        end
      end
      if (finish) begin
        waiting <= 1'b0;
      end
    end
  end

  // Finish pulse some cycles after the last word
  always @(negedge clk) begin
    finish <= waiting && (cycle == finish_at);
  end

  // ===========================================================================
  // Messages
  // ===========================================================================
  function automatic logic [255:0] random_field();
    logic [255:0] value;
    for (int k = 0; k < 8; k++) begin
      value[32*k +: 32] = $urandom;
    end
    return value;
  endfunction

  // Values at and around the range limits
  function automatic logic [255:0] pick_field(input int kind);
    logic [255:0] value;
    logic [255:0] noise = random_field();
    case (kind)
      0:       value = '0;
      1:       value = 256'd1;
      2:       value = ORDER - 256'd1;
      3:       value = ORDER;
      4:       value = ORDER + 256'd1;
      5:       value = '1;
      6:       value = {ORDER[255:128], noise[127:0]};
      7:       value = {ORDER[255:64], 64'hFFFFFFFF_FFFFFFFF};
      8:       value = {ORDER[255:32], 32'h0};
      default: value = noise >> ($urandom % 2);
    endcase
    return value;
  endfunction

  task automatic send(input logic [31:0] data [$], input int gap);
    for (int k = 0; k < data.size(); k++) begin
      while (($urandom % 4) < 4'(gap)) begin
        @(negedge clk);
      end
      msg_valid = 1'b1;
      msg_data  = data[k];
      msg_last  = (k == data.size() - 1);
      @(posedge clk);
      while (!msg_ready) begin
        @(posedge clk);
      end
      @(negedge clk);
      msg_valid = 1'b0;
      msg_data  = $urandom;
      msg_last  = $urandom;
    end
  endtask

  task automatic message(input int length, input int r_kind, input int s_kind, input int gap);
    logic [31:0]  data [$];
    logic [255:0] r = pick_field(r_kind);
    logic [255:0] s = pick_field(s_kind);
    for (int k = 0; k < length; k++) begin
      if (k >= 7 && k <= 14) begin
        data.push_back(r[32*(14-k) +: 32]);
      end else if (k >= 15 && k <= 22) begin
        data.push_back(s[32*(22-k) +: 32]);
      end else begin
        data.push_back($urandom);
      end
    end
    send(data, gap);
  endtask

  initial begin
    int lengths [] = '{1, 2, 7, 8, 14, 15, 22, 23, 23, 23, 24, 30};

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Every range case at full length, back to back and with gaps
    for (int r_kind = 0; r_kind < 10; r_kind++) begin
      for (int s_kind = 0; s_kind < 10; s_kind++) begin
        message(23, r_kind, s_kind, (r_kind + s_kind) % 4);
      end
    end

    // Lengths around the limits, with range faults too
    foreach (lengths[k]) begin
      for (int kind = 0; kind < 10; kind++) begin
        message(lengths[k], kind, 9 - kind, kind % 4);
      end
    end

    // Random mix
    for (int k = 0; k < 300; k++) begin
      message(($urandom % 4 == 0) ? 1 + ($urandom % 30) : 23, $urandom % 10, $urandom % 10, $urandom % 4);
    end

    // Reset in the middle of a message, then a clean one
    fork
      message(23, 9, 9, 1);
      begin
        repeat (9) @(negedge clk);
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    msg_valid = 1'b0;
    words.delete();
    expect_first.delete();
    expect_last.delete();
    expect_error.delete();
    expect_sig.delete();
    expect_addr.delete();
    expect_data.delete();
    waiting = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    message(23, 9, 9, 0);

    repeat (12) @(negedge clk);
    if (expect_first.size() + expect_last.size() + expect_sig.size() != 0) begin
      fail("pulses missing at the end");
    end
    if (errors == 0) begin
      $display("PASS tb_msg_rx: %0d messages (%0d good, %0d length, %0d range), %0d checks",
               messages, outcomes[0], outcomes[1], outcomes[2], checks);
    end else begin
      $display("FAIL tb_msg_rx: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
