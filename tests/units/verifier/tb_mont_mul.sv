// ===========================================================================
// tb_mont_mul.sv  Self-checking unit testbench of the multiplier
// ===========================================================================

module tb_mont_mul;

  localparam int MAX_OPERATIONS = 2048;
  localparam int CASE_LINES     = 4;
  localparam int CYCLE_LIMIT    = 400;
  localparam int REPORT_LIMIT   = 10;

  localparam logic [1:0] SOURCE_VA  = 2'd0;
  localparam logic [1:0] SOURCE_VB  = 2'd1;
  localparam logic [1:0] SOURCE_ROM = 2'd2;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // -------------------------------------------------------------------------
  // Unit
  // -------------------------------------------------------------------------
  logic        start;
  logic [1:0]  op;
  logic [1:0]  a_source;
  logic [4:0]  a_index;
  logic [1:0]  b_source;
  logic [4:0]  b_index;
  logic        d_memory;
  logic [4:0]  d_slot;
  logic        active;
  logic        done;
  logic        zero;
  logic        corrected;
  logic        va_request;
  logic        va_write;
  logic [7:0]  va_address;
  logic        vb_request;
  logic        vb_write;
  logic [7:0]  vb_address;
  logic [31:0] write_data;
  logic        rom_request;
  logic [5:0]  rom_address;
  logic [31:0] va_rdata;
  logic [31:0] vb_rdata;
  logic [31:0] rom_rdata;

  kw_mont_mul u_mont_mul (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .op          (op),
    .a_source    (a_source),
    .a_index     (a_index),
    .b_source    (b_source),
    .b_index     (b_index),
    .d_memory    (d_memory),
    .d_slot      (d_slot),
    .active      (active),
    .done        (done),
    .zero        (zero),
    .corrected   (corrected),
    .va_request  (va_request),
    .va_write    (va_write),
    .va_address  (va_address),
    .vb_request  (vb_request),
    .vb_write    (vb_write),
    .vb_address  (vb_address),
    .write_data  (write_data),
    .rom_request (rom_request),
    .rom_address (rom_address),
    .va_rdata    (va_rdata),
    .vb_rdata    (vb_rdata),
    .rom_rdata   (rom_rdata)
  );

  // -------------------------------------------------------------------------
  // Operand memories
  // -------------------------------------------------------------------------
  logic [31:0] va  [256];
  logic [31:0] vb  [256];
  logic [31:0] rom [64];

  logic [31:0] va_stage  [2];
  logic [31:0] vb_stage  [2];
  logic [31:0] rom_stage [2];

  // Read data arrives three cycles after the request, as through the
  // verifier's request register, the macro and its arrival register. After
  // a cycle without a read it is random, so that stale data is never taken
  // for an operand.
  always @(posedge clk) begin
    va_stage[0]  <= (va_request && !va_write) ? va[va_address] : $urandom();
    vb_stage[0]  <= (vb_request && !vb_write) ? vb[vb_address] : $urandom();
    rom_stage[0] <= rom_request ? rom[rom_address] : $urandom();
    va_stage[1]  <= va_stage[0];
    vb_stage[1]  <= vb_stage[0];
    rom_stage[1] <= rom_stage[0];
    va_rdata     <= va_stage[1];
    vb_rdata     <= vb_stage[1];
    rom_rdata    <= rom_stage[1];

    if (va_request && va_write) begin
      va[va_address] <= write_data;
    end
    if (vb_request && vb_write) begin
      vb[vb_address] <= write_data;
    end
  end

  task automatic store(input logic [1:0] source, input logic [4:0] index, input logic [255:0] value);
    for (int word = 0; word < 8; word++) begin
      case (source)
        SOURCE_VA:  va[{index, 3'(word)}] = value[32 * word +: 32];
        SOURCE_VB:  vb[{index, 3'(word)}] = value[32 * word +: 32];
        SOURCE_ROM: rom[{index[2:0], 3'(word)}] = value[32 * word +: 32];
        default: begin
        end
      endcase
    end
  endtask

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  logic [255:0] vectors [1 + MAX_OPERATIONS*CASE_LINES];
  string        vector_file;
  int           operation_count;
  int           failures;
  int           counts [4];

  // Operation in progress, from its start to its done
  logic         open;
  int           number;
  logic         result_memory;
  logic [4:0]   result_slot;
  logic [255:0] result;
  int           written;

  function automatic string memory_name(input logic memory);
    return memory ? "VB" : "VA";
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("FAIL %0d ns  operation %0d: %s", $time, number, message);
    end
  endtask

  // Outputs of the current cycle, read in its middle
  task automatic check_cycle();
    logic       memory;
    logic [7:0] address;
    if (va_write && vb_write) begin
      fail("va_write and vb_write together");
    end else if (va_write || vb_write) begin
      memory  = vb_write;
      address = vb_write ? vb_address : va_address;
      if (!open) begin
        fail($sformatf("write to %s address %0d outside an operation", memory_name(memory), address));
      end else if (written > 7) begin
        fail($sformatf("write %0d to %s address %0d after the eighth", written, memory_name(memory), address));
      end else if (memory !== result_memory || address !== {result_slot, 3'(written)}
                   || write_data !== result[32 * written +: 32]) begin
        fail($sformatf("write %0d to %s slot %0d word %0d, data %08h, expected %s slot %0d word %0d, data %08h",
                       written, memory_name(memory), address[7:3], address[2:0], write_data,
                       memory_name(result_memory), result_slot, written, result[32 * written +: 32]));
      end
      written++;
    end
    if (active !== (open || start)) begin
      fail($sformatf("active %0b while %s", active, open ? "running" : "idle"));
    end
  endtask

  // The command is only valid in the start cycle, so every other cycle
  // gets random fields
  task automatic scramble();
    start    = 1'b0;
    op       = 2'($urandom());
    a_source = 2'($urandom());
    a_index  = 5'($urandom());
    b_source = 2'($urandom());
    b_index  = 5'($urandom());
    d_memory = 1'($urandom());
    d_slot   = 5'($urandom());
  endtask

  // -------------------------------------------------------------------------
  // One operation, entered and left in the middle of a cycle
  // -------------------------------------------------------------------------
  task automatic run_operation(input logic wrong_expectation);
    logic [255:0] command;
    logic [255:0] a_value;
    logic [255:0] b_value;
    int           base;
    int           cycles;
    int           gap;

    base    = 1 + number * CASE_LINES;
    command = vectors[base];
    a_value = vectors[base + 1];
    b_value = vectors[base + 2];
    result  = vectors[base + 3];
    if (wrong_expectation && number == 0) begin
      result[0] = ~result[0];
    end
    gap = int'(command[80 +: 8]);

    // Destination spoiled first, so that a missed write shows
    store(command[40] ? SOURCE_VB : SOURCE_VA, command[52:48], {8{$urandom()}});
    store(command[9:8], command[20:16], a_value);
    store(command[25:24], command[36:32], b_value);

    // Start cycle
    start    = 1'b1;
    op       = command[1:0];
    a_source = command[9:8];
    a_index  = command[20:16];
    b_source = command[25:24];
    b_index  = command[36:32];
    d_memory = command[40];
    d_slot   = command[52:48];

    // Expected write-back
    result_memory = command[40];
    result_slot   = command[52:48];
    open          = 1'b1;
    written       = 0;
    cycles        = 1;
    counts[command[1:0]]++;

    do begin
      @(negedge clk);
      scramble();
      cycles++;
      check_cycle();
    end while (!done && cycles < CYCLE_LIMIT);
    open = 1'b0;

    if (!done) begin
      fail($sformatf("no done within %0d cycles", CYCLE_LIMIT));
    end else if (written != 8) begin
      fail($sformatf("%0d words written, expected 8", written));
    end
    if (cycles != int'(command[72 +: 8])) begin
      fail($sformatf("%0d cycles from start to done, expected %0d", cycles, int'(command[72 +: 8])));
    end

    // Flags, from the cycle after done
    @(negedge clk);
    check_cycle();
    if (zero !== command[56] || corrected !== command[64]) begin
      fail($sformatf("zero %0b corrected %0b, expected %0b %0b", zero, corrected, command[56], command[64]));
    end

    repeat (gap) begin
      scramble();
      @(negedge clk);
      check_cycle();
    end
  endtask

  initial begin
    logic wrong_expectation;

    rst_n    = 1'b0;
    open     = 1'b0;
    failures = 0;
    number   = 0;
    counts   = '{default: 0};
    scramble();
    for (int address = 0; address < 256; address++) begin
      va[address] = $urandom();
      vb[address] = $urandom();
    end
    for (int address = 0; address < 64; address++) begin
      rom[address] = $urandom();
    end

    if (!$value$plusargs("operations=%s", vector_file)) begin
      vector_file = "operations.hex";
    end
    wrong_expectation = $test$plusargs("wrong_expectation");
    vectors[0] = '0;
    $readmemh(vector_file, vectors);
    operation_count = int'(vectors[0]);
    if (operation_count == 0 || operation_count > MAX_OPERATIONS) begin
      $display("FAIL no operations read from %s", vector_file);
      $fatal(1, "multiplier bench failed");
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (number = 0; number < operation_count; number++) begin
      run_operation(wrong_expectation);
    end

    if (failures != 0) begin
      $display("FAIL multiplier: %0d errors in %0d operations", failures, operation_count);
      $fatal(1, "multiplier bench failed");
    end
    $display("PASS multiplier: %0d operations (mulp %0d, muln %0d, addp %0d, subp %0d)",
             operation_count, counts[0], counts[1], counts[2], counts[3]);
    $finish;
  end

endmodule
