// ===========================================================================
// tb_kw_verifier.sv  Self-checking unit testbench of the verifier
// ===========================================================================

module tb_kw_verifier;

  localparam int MAX_CASES   = 32;
  localparam int CASE_LINES  = 6;
  localparam int CYCLE_LIMIT = 1000000;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // -------------------------------------------------------------------------
  // Unit and its SRAMs
  // -------------------------------------------------------------------------
  logic        start;
  logic        busy;
  logic        done;
  logic        valid;
  logic        key_we;
  logic [4:0]  key_addr;
  logic [31:0] key_wdata;
  logic        sig_we;
  logic [3:0]  sig_addr;
  logic [31:0] sig_wdata;
  logic [31:0] modmuls;
  logic [31:0] modmul_cycles;
  logic [31:0] verify_cycles;
  logic        va_en;
  logic        va_we;
  logic [7:0]  va_addr;
  logic [31:0] va_wdata;
  logic [31:0] va_rdata;
  logic        vb_en;
  logic        vb_we;
  logic [7:0]  vb_addr;
  logic [31:0] vb_wdata;
  logic [31:0] vb_rdata;

  kw_verifier u_verifier (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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

  kw_sram_256x32 u_sram_va (
    .clk   (clk),
    .en    (va_en),
    .we    (va_we),
    .addr  (va_addr),
    .wdata (va_wdata),
    .rdata (va_rdata)
  );

  kw_sram_256x32 u_sram_vb (
    .clk   (clk),
    .en    (vb_en),
    .we    (vb_we),
    .addr  (vb_addr),
    .wdata (vb_wdata),
    .rdata (vb_rdata)
  );

  // -------------------------------------------------------------------------
  // Cycles of each operation, from its start to the next start
  // -------------------------------------------------------------------------
  int operation_min   [4];
  int operation_max   [4];
  int operation_count [4];
  longint operation_sum [4];
  int operation_cycles;
  logic [1:0] operation_kind;
  logic operation_running = 1'b0;

  initial begin
    for (int kind = 0; kind < 4; kind++) begin
      operation_min[kind]   = 1 << 30;
      operation_max[kind]   = 0;
      operation_count[kind] = 0;
      operation_sum[kind]   = 0;
    end
  end

  always @(posedge clk) begin
    if (u_verifier.u_mont_mul.start) begin
      operation_running <= 1'b1;
      operation_kind    <= u_verifier.u_mont_mul.op;
      operation_cycles  <= 1;
    end else if (operation_running) begin
      operation_cycles <= operation_cycles + 1;
    end
    if (u_verifier.u_mont_mul.done) begin
      operation_running <= 1'b0;
      operation_count[operation_kind] <= operation_count[operation_kind] + 1;
      operation_sum[operation_kind]   <= operation_sum[operation_kind] + longint'(operation_cycles + 1);
      if (operation_cycles + 1 < operation_min[operation_kind]) begin
        operation_min[operation_kind] <= operation_cycles + 1;
      end
      if (operation_cycles + 1 > operation_max[operation_kind]) begin
        operation_max[operation_kind] <= operation_cycles + 1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Cases
  // -------------------------------------------------------------------------
  logic [255:0] vectors [1 + MAX_CASES*CASE_LINES];
  string        vector_file;
  int           case_count;
  int           failures;

  // Port words, most significant first. The key stays from an earlier
  // case when asked to, as it does between messages.
  task automatic write_inputs(input logic [255:0] qx, input logic [255:0] qy, input logic [255:0] e,
                              input logic [255:0] r, input logic [255:0] s, input logic keep_key);
    logic [255:0] value;
    for (int index = keep_key ? 16 : 0; index < 24; index++) begin
      value = (index < 8) ? qx : ((index < 16) ? qy : e);
      @(negedge clk);
      key_we    = 1'b1;
      key_addr  = 5'(index);
      key_wdata = value[255 - 32 * (index % 8) -: 32];
    end
    for (int index = 0; index < 16; index++) begin
      value = (index < 8) ? r : s;
      @(negedge clk);
      key_we    = 1'b0;
      sig_we    = 1'b1;
      sig_addr  = 4'(index);
      sig_wdata = value[255 - 32 * (index % 8) -: 32];
    end
    @(negedge clk);
    sig_we = 1'b0;
  endtask

  task automatic run_case(input int number);
    logic [255:0] expected;
    int           waited;
    int           base;
    base     = 1 + number * CASE_LINES;
    expected = vectors[base + 5];
    write_inputs(vectors[base], vectors[base + 1], vectors[base + 2], vectors[base + 3],
                 vectors[base + 4], expected[1]);
    repeat (3) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (!busy) begin
      $display("FAIL case %0d: busy not raised after start", number);
      failures++;
    end
    waited = 0;
    while (!done && waited < CYCLE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!done) begin
      $display("FAIL case %0d: no done within %0d cycles", number, CYCLE_LIMIT);
      failures++;
    end else if (valid !== expected[0]) begin
      $display("FAIL case %0d: valid %0b, expected %0b", number, valid, expected[0]);
      failures++;
    end else begin
      $display("case %0d: %s, %0d cycles, %0d products in %0d cycles",
               number, valid ? "accept" : "reject", verify_cycles, modmuls, modmul_cycles);
    end
    if (modmuls != 0) begin
      $display("FIGURE case%0d_verify_cycles %0d", number, verify_cycles);
      $display("FIGURE case%0d_modmul_cycles_mean %0.2f", number,
               real'(modmul_cycles) / real'(modmuls));
    end
    @(negedge clk);
    if (busy || done) begin
      $display("FAIL case %0d: busy or done after the done pulse", number);
      failures++;
    end
  endtask

  initial begin
    rst_n     = 1'b0;
    start     = 1'b0;
    key_we    = 1'b0;
    key_addr  = '0;
    key_wdata = '0;
    sig_we    = 1'b0;
    sig_addr  = '0;
    sig_wdata = '0;
    failures  = 0;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "vectors.hex";
    end
    vectors[0] = '0;
    $readmemh(vector_file, vectors);
    case_count = int'(vectors[0]);
    if (case_count == 0 || case_count > MAX_CASES) begin
      $display("FAIL no cases read from %s", vector_file);
      $finish;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int number = 0; number < case_count; number++) begin
      run_case(number);
    end

    $display("operation   count     min     max     mean");
    for (int kind = 0; kind < 4; kind++) begin
      if (operation_count[kind] > 0) begin
        $display("%-8s %8d %7d %7d %8.2f", kind == 0 ? "mulp" : (kind == 1 ? "muln" : (kind == 2 ? "addp" : "subp")),
                 operation_count[kind], operation_min[kind], operation_max[kind],
                 real'(operation_sum[kind]) / real'(operation_count[kind]));
      end
    end
    $display("%0d passed, %0d failed", case_count - failures, failures);
    if (failures != 0) begin
      $fatal(1, "verifier bench failed");
    end
    $finish;
  end

endmodule
