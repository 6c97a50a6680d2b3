// ===========================================================================
// kw_request_reg.sv  SRAM request register with synchronized clear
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
  // addresses must never change between its edges. The register clears in
  // step with clk once the reset has passed stage1 and stage2, and leaves
  // it at the same edge as the unit's other flops. enable is the owning
  // unit's clock gate enable, so the register loads in the cycles that the
  // unit's gated clock runs.
  logic stage1;
  logic stage2;
  logic clear;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign clear = !stage2 && !rst_n;

  always_ff @(posedge clk) begin
    if (clear) begin
      q <= '0;
    end else if (enable) begin
      q <= d;
    end
  end

endmodule
