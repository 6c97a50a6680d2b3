// ===========================================================================
// kw_request_reg.sv  SRAM request register with synchronous clear
// ===========================================================================

module kw_request_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The macros run on the free clk, so their enables, write enables and
  // addresses change only at its edges. rst_n is the core reset, which
  // kw_core_reset asserts and releases at clk edges, so it clears the
  // register through its data input. enable is the owning unit's clock gate
  // enable, so the register loads in the cycles that the unit's gated clock
  // runs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q <= '0;
    end else if (enable) begin
      q <= d;
    end
  end

endmodule
