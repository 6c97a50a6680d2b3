// ===========================================================================
// kw_core_reset.sv  Core reset synchronizer with clocked assertion
// ===========================================================================

module kw_core_reset (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic port_rst_n_out
);

  logic stage1;
  logic stage2;
  logic port_stage;

  // Both edges of rst_n_in pass stage1 and stage2, so the core's logic is
  // cleared and released only at clk edges. A clear that arrived between
  // edges would let the SRAM request registers take part of an access and
  // part of the reset state.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // The port flops that must drop as soon as rst_n_in falls take this copy.
  // It samples stage1 like stage2, so both leave the reset at the same edge.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      port_stage <= 1'b0;
    end else begin
      port_stage <= stage1;
    end
  end

  // Bypass muxes as kit cells, as in kw_reset_sync
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

  sg13g2_mux2_1 u_port_bypass (
    .A0 (port_stage),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (port_rst_n_out)
  );

endmodule
