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
  logic stage3;
  logic stage4;

  // Port reset, asserted at once and released at the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The core's logic takes the reset two edges later, in both directions.
  // A clear that arrived between clk edges would let an SRAM request
  // register take part of an access and part of the reset state. stage2
  // falls between edges, so stage3 can go metastable and stage4 resolves it.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // Bypass muxes as kit cells, as in kw_reset_sync
  sg13g2_mux2_1 u_bypass (
    .A0 (stage4),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

  sg13g2_mux2_1 u_port_bypass (
    .A0 (stage2),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (port_rst_n_out)
  );

endmodule
