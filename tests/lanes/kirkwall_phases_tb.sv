// ===========================================================================
// kirkwall_phases_tb.sv  Fixed latency at each replica port phase
// ===========================================================================
`timescale 1ns/1ps

module kirkwall_phases_tb #(
  parameter int LANES = 6
);

  `include "tb/kw_bench.svh"

  kirkwall_auth #(
    .LANES (LANES)
  ) dut (.*);

  // Each Legendre access runs the code expander for four cycles, so one,
  // two or three extra reads before the message put the lanes' first
  // replica requests in each slot of the replica port once
  initial begin : main
    KeyMessage   message;
    longint      latency;
    longint      fixed [3];
    logic [31:0] verify_cycles;
    logic [31:0] pass_cycles;
    logic [31:0] scratch;
    int          late;

    note($sformatf("fixed latency at each replica port phase with %0d lanes", LANES));
    message = load_message("workload");
    for (int extra = 0; extra < 3; extra++) begin
      prepare("workload");
      capture_checked(1'b0);
      repeat (extra) apb_read(LEGENDRE_BASE, scratch);
      write_digest(message);
      authenticate(message, LANES, 1'b0, latency);
      expect_irq(IRQ_MSG_DONE);
      clear_irq(IRQ_MSG_DONE);

      apb_read(REG_VERIFY_CYCLES, verify_cycles);
      apb_read(REG_PASS_CYCLES, pass_cycles);
      fixed[extra] = latency - longint'(verify_cycles) - longint'(pass_cycles);
      note($sformatf("%0d extra Legendre reads: %0d cycles outside the verify and the pass", extra, fixed[extra]));
    end

    // Six lanes: the workload's sequence gives the lower figure, and
    // exactly one of the three phases costs a cycle
    if (LANES == 6) begin
      late = 0;
      foreach (fixed[extra]) begin
        check(fixed[extra] == FIXED_LATENCY || fixed[extra] == FIXED_LATENCY + 1,
              $sformatf("%0d extra reads: %0d cycles outside the verify and the pass", extra, fixed[extra]));
        late += fixed[extra] == FIXED_LATENCY + 1;
      end
      check(fixed[0] == FIXED_LATENCY, $sformatf("the workload's sequence gives %0d, expected %0d", fixed[0], FIXED_LATENCY));
      check(late == 1, $sformatf("%0d of the three phases give %0d", late, FIXED_LATENCY + 1));
    end else begin
      foreach (fixed[extra]) begin
        check(fixed[extra] == FIXED_LATENCY + 2 * (LANES - 6),
              $sformatf("%0d extra reads: %0d cycles, expected %0d", extra, fixed[extra], FIXED_LATENCY + 2 * (LANES - 6)));
      end
    end
    bench_end();
  end

  initial begin : watchdog
    #(50.0e6);
    fail("watchdog: three messages pass 50 ms");
    bench_end();
  end

endmodule
