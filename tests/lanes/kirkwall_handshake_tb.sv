// ===========================================================================
// kirkwall_handshake_tb.sv  Digest writes around a message's last word
// ===========================================================================
`timescale 1ns/1ps

module kirkwall_handshake_tb #(
  parameter int LANES = 6
);

  `include "tb/kw_bench.svh"

  kirkwall_auth #(
    .LANES (LANES)
  ) dut (.*);

  // A digest write that the core performs up to two cycles after the last
  // word's handshake is used by that message, and a later one is refused.
  // A wrong digest word therefore fails the signature when it lands in time
  // and leaves the message valid when its pslverr says that it was refused.
  // The last word follows the start of the write by 0 to 12 cycles, which
  // puts the write on both sides of the handshake.
  localparam int STEPS = 13;

  initial begin : main
    KeyMessage   message;
    logic [31:0] rdata;
    logic [31:0] verify_cycles;
    logic [31:0] pass_cycles;
    bit          error;
    longint      latency;
    longint      fixed;
    int          accepted;
    int          refused;

    note($sformatf("digest writes around the last word with %0d lanes", LANES));
    message = load_message("workload");
    prepare("workload");
    accepted = 0;
    refused = 0;

    for (int step = 0; step < STEPS; step++) begin
      capture_checked(1'b0);
      write_digest(message);

      for (int index = 0; index < message.count - 1; index++) begin
        msg_valid = 1'b1;
        msg_data  = message.words[index];
        msg_last  = 1'b0;
        wait_message_handshake();
      end
      msg_valid = 1'b0;

      fork
        apb_access(1'b1, DIGEST_BASE, message.digest[0] ^ 32'h0000_0001, rdata, error);
        begin
          repeat (step) clk_edge();
          msg_valid = 1'b1;
          msg_data  = message.words[message.count - 1];
          msg_last  = 1'b1;
          wait_message_handshake();
          msg_valid = 1'b0;
          msg_last  = 1'b0;
        end
      join

      if (error) begin
        refused++;
        note($sformatf("last word %0d cycles after the write: refused, the message stays valid", step));
        expect_lane_results(LANES);
        expect_processing(0);
        finish_on_last = 1'b1;
        wait_results();
        latency = last_result_cycle - last_word_cycle;
        expect_outcome(OUTCOME_OK, $sformatf("refused digest write %0d cycles ahead of the last word", step));
        expect_irq(IRQ_MSG_DONE);
        clear_irq(IRQ_MSG_DONE);
        apb_read(REG_VERIFY_CYCLES, verify_cycles);
        apb_read(REG_PASS_CYCLES, pass_cycles);
        fixed = latency - longint'(verify_cycles) - longint'(pass_cycles);
        check(fixed_latency_allowed(fixed), $sformatf("%0d cycles outside the verify and the pass", fixed));
      end else begin
        accepted++;
        note($sformatf("last word %0d cycles after the write: accepted, the signature fails", step));
        expect_processing(2);
        wait_irq();
        processing_expected = 1'b0;
        finish_checked(OUTCOME_SIGNATURE, $sformatf("accepted digest write %0d cycles ahead of the last word", step));
      end
    end

    check(accepted > 0 && refused > 0,
          $sformatf("the writes fall on both sides of the handshake: %0d accepted, %0d refused", accepted, refused));
    bench_end();
  end

  initial begin : watchdog
    #(STEPS * 8.0e6);
    fail("watchdog: the digest write sweep runs too long");
    bench_end();
  end

endmodule
