// ===========================================================================
// kirkwall_lanes_tb.sv  Reduced workload at other lane counts
// ===========================================================================
`timescale 1ns/1ps

module kirkwall_lanes_tb #(
  parameter int LANES = 6
);

  `include "tb/kw_bench.svh"

  kirkwall_auth #(
    .LANES (LANES)
  ) dut (.*);

  initial begin : main
    KeyMessage   message;
    longint      latency;
    logic [31:0] pass_cycles;

    note($sformatf("reduced workload with %0d lanes", LANES));
    message = load_message("workload");
    prepare("workload");
    capture_checked(1'b0);
    write_digest(message);
    ready_mode = READY_RANDOM;
    authenticate(message, LANES, 1'b1, latency);
    expect_irq(IRQ_MSG_DONE);
    clear_irq(IRQ_MSG_DONE);

    apb_read(REG_PASS_CYCLES, pass_cycles);
    check(pass_cycles == PASS_LENGTH, $sformatf("PASS_CYCLES is %0d, expected %0d", pass_cycles, PASS_LENGTH));
    check(latency <= longint'(LATENCY_BOUND), $sformatf("auth latency %0d over %0d", latency, LATENCY_BOUND));
    expect_verify_counts(message);
    note($sformatf("%0d lanes: %0d cycles from the last word to the last result", LANES, latency));

    for (int offset = 0; offset < 'h20; offset += 4) begin
      apb_refused_read(lane_address(LANES, offset));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane(lane, lane);
    end
    bench_end();
  end

  initial begin : watchdog
    #(25.0e6);
    fail("watchdog: the reduced workload passes 25 ms");
    bench_end();
  end

endmodule
