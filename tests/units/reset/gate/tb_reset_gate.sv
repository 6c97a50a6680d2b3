// ===========================================================================
// tb_reset_gate.sv  Core reset near an SRAM write, gate level
// ===========================================================================
`timescale 1ns/100fs

module tb_reset_gate;

  localparam real PERIOD        = 9.775;
  localparam int  WORDS         = 256;
  localparam int  KEY_WORDS     = 24;
  localparam int  SIG_WORDS     = 16;
  localparam int  TARGET_SLOT   = 11;
  localparam int  SHOWN_EDGES   = 4;
  localparam int  LOGGED_EDGES  = 16;
  localparam int  RESET_EDGES   = 8;
  localparam int  SETTLE_EDGES  = 6;
  localparam int  START_LIMIT   = 400;
  localparam int  VECTOR_LINES  = 1 + 32 * 6;

  logic clk = 1'b0;
  logic rst_n;

  always #(PERIOD / 2.0) clk = ~clk;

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

  verifier_unit u_unit (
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
  // Edges and SRAM writes
  // -------------------------------------------------------------------------
  // Edges are counted from the start of the run, so that edge E of a run
  // without reset names the same edge in every run of the sweep.
  int edge_count = 0;
  int target_edge;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  function automatic logic [31:0] va_word(input int address);
    return u_sram_va.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
  endfunction

  function automatic logic [31:0] vb_word(input int address);
    return u_sram_vb.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
  endfunction

  // Writes that the macros perform at each edge, with the pins as they
  // stand just ahead of it
  int          write_edges     [$];
  int          write_memories  [$];
  int          write_addresses [$];
  logic [31:0] write_data      [$];

  task automatic log_write(input int memory, input logic [7:0] address, input logic [31:0] data);
    write_edges.push_back(edge_count + 1);
    write_memories.push_back(memory);
    write_addresses.push_back(int'(address));
    write_data.push_back(data);
  endtask

  always @(posedge clk) begin
    if (va_en === 1'b1 && va_we === 1'b1) begin
      log_write(0, va_addr, va_wdata);
    end
    if (vb_en === 1'b1 && vb_we === 1'b1) begin
      log_write(1, vb_addr, vb_wdata);
    end
  end

  // -------------------------------------------------------------------------
  // Port writes, most significant word first
  // -------------------------------------------------------------------------
  logic [255:0] vectors [VECTOR_LINES];
  logic [31:0]  expected_va [KEY_WORDS];
  logic [31:0]  expected_vb [SIG_WORDS];

  task automatic write_inputs();
    logic [255:0] value;
    for (int index = 0; index < KEY_WORDS; index++) begin
      value = vectors[1 + index / 8];
      @(negedge clk);
      key_we    = 1'b1;
      key_addr  = 5'(index);
      key_wdata = value[255 - 32 * (index % 8) -: 32];
      expected_va[8 * (index / 8) + 7 - index % 8] = key_wdata;
    end
    for (int index = 0; index < SIG_WORDS; index++) begin
      value = vectors[4 + index / 8];
      @(negedge clk);
      key_we    = 1'b0;
      sig_we    = 1'b1;
      sig_addr  = 4'(index);
      sig_wdata = value[255 - 32 * (index % 8) -: 32];
      expected_vb[8 * (index / 8) + 7 - index % 8] = sig_wdata;
    end
    @(negedge clk);
    sig_we = 1'b0;
  endtask

  // Root key and digest in VA, r and s in VB
  function automatic int port_word_changes();
    int changes;
    changes = 0;
    for (int address = 0; address < KEY_WORDS; address++) begin
      if (va_word(address) !== expected_va[address]) begin
        $display("KEY VA[%0d] %h, written %h", address, va_word(address), expected_va[address]);
        changes++;
      end
    end
    for (int address = 0; address < SIG_WORDS; address++) begin
      if (vb_word(address) !== expected_vb[address]) begin
        $display("SIGNATURE VB[%0d] %h, written %h", address, vb_word(address), expected_vb[address]);
        changes++;
      end
    end
    return changes;
  endfunction

  // -------------------------------------------------------------------------
  // Requests registered at E and after it
  // -------------------------------------------------------------------------
  task automatic show_requests();
    wait (edge_count == target_edge);
    for (int offset = 0; offset < SHOWN_EDGES; offset++) begin
      @(negedge clk);
      $display("REQUEST E+%0d va en %b we %b addr %0d  vb en %b we %b addr %0d  rst_n %b",
               offset, va_en, va_we, va_addr, vb_en, vb_we, vb_addr, rst_n);
    end
  endtask

  // -------------------------------------------------------------------------
  // Run without reset: find E and log the writes after it
  // -------------------------------------------------------------------------
  task automatic calibrate(input string reference_file);
    int file;
    int waited;
    waited = 0;
    target_edge = 0;
    while (target_edge == 0 && waited < START_LIMIT) begin
      @(negedge clk);
      waited++;
      if (va_en === 1'b1 && va_we === 1'b1 && va_addr === 8'(8 * TARGET_SLOT)) begin
        target_edge = edge_count;
      end
    end
    if (target_edge == 0) begin
      $fatal(1, "no write to VA slot %0d within %0d cycles of start", TARGET_SLOT, START_LIMIT);
    end
    $display("EDGE %0d", target_edge);
    repeat (LOGGED_EDGES) @(negedge clk);
    if (port_word_changes() != 0) begin
      $fatal(1, "port words differ from those written");
    end

    file = $fopen(reference_file, "w");
    $fwrite(file, "%0d\n", target_edge);
    for (int index = 0; index < write_edges.size(); index++) begin
      if (write_edges[index] >= target_edge) begin
        $fwrite(file, "%0d %0d %0d %h\n", write_edges[index], write_memories[index],
                write_addresses[index], write_data[index]);
      end
    end
    $fclose(file);
  endtask

  // -------------------------------------------------------------------------
  // Run with rst_n falling near E
  // -------------------------------------------------------------------------
  // Every word must hold afterwards what it held before the fall or a
  // value that the run without reset wrote there after E.
  logic [31:0] snapshot_va [WORDS];
  logic [31:0] snapshot_vb [WORDS];
  int          allowed_memories  [$];
  int          allowed_addresses [$];
  logic [31:0] allowed_data      [$];

  task automatic read_reference(input string reference_file);
    int          file;
    int          edge_number;
    int          memory;
    int          address;
    logic [31:0] data;
    file = $fopen(reference_file, "r");
    if (file == 0) begin
      $fatal(1, "no reference %s", reference_file);
    end
    if ($fscanf(file, "%d\n", target_edge) != 1) begin
      $fatal(1, "no edge in %s", reference_file);
    end
    while ($fscanf(file, "%d %d %d %h\n", edge_number, memory, address, data) == 4) begin
      allowed_memories.push_back(memory);
      allowed_addresses.push_back(address);
      allowed_data.push_back(data);
    end
    $fclose(file);
  endtask

  function automatic bit is_allowed(input int memory, input int address, input logic [31:0] value);
    for (int index = 0; index < allowed_data.size(); index++) begin
      if (allowed_memories[index] == memory && allowed_addresses[index] == address &&
          allowed_data[index] === value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic sweep_run(input string reference_file, input int fall_ps);
    logic [31:0] held;
    logic [31:0] found;
    int          changed;
    int          port_changed;
    read_reference(reference_file);
    if (PERIOD - 0.5 + fall_ps / 1000.0 <= 0.0 || fall_ps / 1000.0 >= PERIOD / 2.0) begin
      $fatal(1, "fall at %0d ps lies outside the cycle before E", fall_ps);
    end

    wait (edge_count == target_edge - 1);
    #0.5;
    for (int address = 0; address < WORDS; address++) begin
      snapshot_va[address] = va_word(address);
      snapshot_vb[address] = vb_word(address);
    end

    fork
      begin
        #(PERIOD - 0.5 + fall_ps / 1000.0);
        rst_n = 1'b0;
        $display("FALL %0d ps at %0.4f ns, edge E at %0.4f ns", fall_ps, $realtime,
                 $realtime - fall_ps / 1000.0);
      end
      show_requests();
    join

    repeat (RESET_EDGES - SHOWN_EDGES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_EDGES) @(negedge clk);
    if (busy !== 1'b0 || va_en !== 1'b0 || vb_en !== 1'b0) begin
      $fatal(1, "unit still busy or requesting after the reset");
    end

    for (int index = 0; index < write_edges.size(); index++) begin
      if (write_edges[index] >= target_edge) begin
        $display("WRITE E+%0d %s[%0d] = %h", write_edges[index] - target_edge,
                 write_memories[index] == 0 ? "VA" : "VB", write_addresses[index], write_data[index]);
      end
    end

    changed = 0;
    for (int memory = 0; memory < 2; memory++) begin
      for (int address = 0; address < WORDS; address++) begin
        held  = (memory == 0) ? snapshot_va[address] : snapshot_vb[address];
        found = (memory == 0) ? va_word(address) : vb_word(address);
        if (found !== held && !is_allowed(memory, address, found)) begin
          $display("CHANGED %s[%0d] %h to %h", memory == 0 ? "VA" : "VB", address, held, found);
          changed++;
        end
      end
    end
    port_changed = port_word_changes();
    $display("RESULT %0d %s changed %0d port %0d", fall_ps,
             (changed + port_changed == 0) ? "intact" : "corrupted", changed, port_changed);
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  string vector_file;
  string reference_file;
  int    fall_ps;

  initial begin
    rst_n     = 1'b0;
    start     = 1'b0;
    key_we    = 1'b0;
    key_addr  = '0;
    key_wdata = '0;
    sig_we    = 1'b0;
    sig_addr  = '0;
    sig_wdata = '0;

    if (!$value$plusargs("vectors=%s", vector_file) ||
        !$value$plusargs("reference=%s", reference_file)) begin
      $fatal(1, "+vectors and +reference are needed");
    end
    vectors[0] = '0;
    $readmemh(vector_file, vectors);
    if (vectors[0] == 0) begin
      $fatal(1, "no case read from %s", vector_file);
    end

    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_EDGES) @(negedge clk);

    write_inputs();
    repeat (3) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (busy !== 1'b1) begin
      $fatal(1, "busy not raised after start");
    end

    if ($value$plusargs("fall_ps=%d", fall_ps)) begin
      sweep_run(reference_file, fall_ps);
    end else begin
      calibrate(reference_file);
    end
    $finish;
  end

endmodule
