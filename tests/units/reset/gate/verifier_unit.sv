// ===========================================================================
// verifier_unit.sv  Verifier with its core reset, as placed at the top
// ===========================================================================

module verifier_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        valid,

  input  logic        key_we,
  input  logic [4:0]  key_addr,
  input  logic [31:0] key_wdata,
  input  logic        sig_we,
  input  logic [3:0]  sig_addr,
  input  logic [31:0] sig_wdata,

  output logic [31:0] modmuls,
  output logic [31:0] modmul_cycles,
  output logic [31:0] verify_cycles,

  output logic        va_en,
  output logic        va_we,
  output logic [7:0]  va_addr,
  output logic [31:0] va_wdata,
  input  logic [31:0] va_rdata,
  output logic        vb_en,
  output logic        vb_we,
  output logic [7:0]  vb_addr,
  output logic [31:0] vb_wdata,
  input  logic [31:0] vb_rdata
);

  logic core_rst_n;

  // Sources from before kw_core_reset drove the unit from a reset that was
  // asserted asynchronously, which the pin stands for here
`ifdef CORE_RESET
  logic port_rst_n;

  kw_core_reset u_core_reset (
    .clk            (clk),
    .rst_n_in       (rst_n),
    .test_mode      (1'b0),
    .rst_n_out      (core_rst_n),
    .port_rst_n_out (port_rst_n)
  );
`else
  assign core_rst_n = rst_n;
`endif

  kw_verifier u_verifier (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .busy          (busy),
    .done          (done),
    .valid         (valid),
    .key_we        (key_we),
    .key_addr      (key_addr),
    .key_wdata     (key_wdata),
    .sig_we        (sig_we),
    .sig_addr      (sig_addr),
    .sig_wdata     (sig_wdata),
    .modmuls       (modmuls),
    .modmul_cycles (modmul_cycles),
    .verify_cycles (verify_cycles),
    .va_en         (va_en),
    .va_we         (va_we),
    .va_addr       (va_addr),
    .va_wdata      (va_wdata),
    .va_rdata      (va_rdata),
    .vb_en         (vb_en),
    .vb_we         (vb_we),
    .vb_addr       (vb_addr),
    .vb_wdata      (vb_wdata),
    .vb_rdata      (vb_rdata)
  );

endmodule
