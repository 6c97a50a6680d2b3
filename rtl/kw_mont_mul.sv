// ===========================================================================
// kw_mont_mul.sv  Word-serial Montgomery multiplier and modular adder
// ===========================================================================

module kw_mont_mul (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [1:0]  op,
  input  logic [1:0]  a_source,
  input  logic [4:0]  a_index,
  input  logic [1:0]  b_source,
  input  logic [4:0]  b_index,
  input  logic        d_memory,
  input  logic [4:0]  d_slot,
  output logic        active,
  output logic        done,
  output logic        zero,
  output logic        corrected,

  output logic        va_request,
  output logic        va_write,
  output logic [7:0]  va_address,
  output logic        vb_request,
  output logic        vb_write,
  output logic [7:0]  vb_address,
  output logic [31:0] write_data,
  output logic        rom_request,
  output logic [5:0]  rom_address,

  input  logic [31:0] va_rdata,
  input  logic [31:0] vb_rdata,
  input  logic [31:0] rom_rdata
);

  // -------------------------------------------------------------------------
  // Codes
  // -------------------------------------------------------------------------
  localparam logic [1:0] OP_MULN = 2'd1;
  localparam logic [1:0] OP_SUBP = 2'd3;

  localparam logic [1:0] SOURCE_VA   = 2'd0;
  localparam logic [1:0] SOURCE_VB   = 2'd1;
  localparam logic [1:0] SOURCE_ROM  = 2'd2;

  localparam logic [2:0] STEP_NONE     = 3'd0;
  localparam logic [2:0] STEP_ROW      = 3'd1;
  localparam logic [2:0] STEP_QUOTIENT = 3'd2;
  localparam logic [2:0] STEP_REDUCE   = 3'd3;
  localparam logic [2:0] STEP_PRELOAD  = 3'd4;
  localparam logic [2:0] STEP_ADD      = 3'd5;

  localparam logic [2:0] TOP_NONE   = 3'd0;
  localparam logic [2:0] TOP_P      = 3'd1;
  localparam logic [2:0] TOP_N_ROW  = 3'd2;
  localparam logic [2:0] TOP_N_LAST = 3'd3;

  // -n^-1 mod 2^32
  localparam logic [31:0] N_PRIME = 32'hEE00BC4F;

  localparam int CARRY_BITS = 35;
  localparam int SUM_BITS   = 67;

  // Words of p and n, least significant first
  function automatic logic [31:0] p_word(input logic [2:0] index);
    case (index)
      3'd0:    p_word = 32'hFFFFFFFF;
      3'd1:    p_word = 32'hFFFFFFFF;
      3'd2:    p_word = 32'hFFFFFFFF;
      3'd3:    p_word = 32'h00000000;
      3'd4:    p_word = 32'h00000000;
      3'd5:    p_word = 32'h00000000;
      3'd6:    p_word = 32'h00000001;
      default: p_word = 32'hFFFFFFFF;
    endcase
  endfunction

  function automatic logic [31:0] n_word(input logic [2:0] index);
    case (index)
      3'd0:    n_word = 32'hFC632551;
      3'd1:    n_word = 32'hF3B9CAC2;
      3'd2:    n_word = 32'hA7179E84;
      3'd3:    n_word = 32'hBCE6FAAD;
      3'd4:    n_word = 32'hFFFFFFFF;
      3'd5:    n_word = 32'hFFFFFFFF;
      3'd6:    n_word = 32'h00000000;
      default: n_word = 32'hFFFFFFFF;
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Command
  // -------------------------------------------------------------------------
  logic [1:0] command_op;
  logic [1:0] command_a_source;
  logic [4:0] command_a_index;
  logic [1:0] command_b_source;
  logic [4:0] command_b_index;
  logic       command_d_memory;
  logic [4:0] command_d_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_op       <= '0;
      command_a_source <= '0;
      command_a_index  <= '0;
      command_b_source <= '0;
      command_b_index  <= '0;
      command_d_memory <= 1'b0;
      command_d_slot   <= '0;
    end else if (start) begin
      command_op       <= op;
      command_a_source <= a_source;
      command_a_index  <= a_index;
      command_b_source <= b_source;
      command_b_index  <= b_index;
      command_d_memory <= d_memory;
      command_d_slot   <= d_slot;
    end
  end

  // The first operand words are requested in the start cycle itself
  logic [1:0] now_op;
  logic [1:0] now_a_source;
  logic [4:0] now_a_index;
  logic [1:0] now_b_source;
  logic [4:0] now_b_index;

  assign now_op       = start ? op       : command_op;
  assign now_a_source = start ? a_source : command_a_source;
  assign now_a_index  = start ? a_index  : command_a_index;
  assign now_b_source = start ? b_source : command_b_source;
  assign now_b_index  = start ? b_index  : command_b_index;

  logic now_multiply;
  logic now_modulo_n;
  logic now_same;
  logic now_square;

  assign now_multiply = ~now_op[1];
  assign now_modulo_n = (now_op == OP_MULN);
  assign now_same     = (now_a_source == now_b_source) & ~now_a_source[1];
  assign now_square   = now_same & (now_a_index == now_b_index);

  logic modulo_n;
  logic subtract;
  logic same_mode;
  logic square_mode;

  assign modulo_n = (command_op == OP_MULN);
  assign subtract = (command_op == OP_SUBP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      same_mode   <= 1'b0;
      square_mode <= 1'b0;
    end else if (start) begin
      same_mode   <= now_same;
      square_mode <= now_square;
    end
  end

  logic now_same_mode;
  logic now_square_mode;

  assign now_same_mode   = start ? now_same : same_mode;
  assign now_square_mode = start ? now_square : square_mode;

  // -------------------------------------------------------------------------
  // Step generator
  // -------------------------------------------------------------------------
  logic       generating;
  logic       preload_pending;
  logic [2:0] row;
  logic [4:0] slot;

  logic       generate_now;
  logic       preload_first;
  logic       preload_now;
  logic [4:0] last_slot;
  logic [2:0] step_kind;
  logic [2:0] step_word;

  // Word b of a row comes from the other memory beside a0. From the same
  // memory it is read alone ahead of the row: ahead of every row modulo p,
  // ahead of row 0 modulo n, whose later b words come during reduction.
  assign generate_now  = start | generating;
  assign preload_first = now_multiply & now_same & (~now_modulo_n | ~now_square);
  assign preload_now   = start ? preload_first : preload_pending;
  assign last_slot     = (now_multiply & now_modulo_n) ? 5'd16 : 5'd7;

  // Row order modulo n: a0 a1 a2, quotient, a3 to a7, then n0 to n7
  always_comb begin
    step_kind = STEP_NONE;
    step_word = slot[2:0];
    if (generate_now) begin
      if (!now_multiply) begin
        step_kind = STEP_ADD;
      end else if (preload_now) begin
        step_kind = STEP_PRELOAD;
      end else if (!now_modulo_n) begin
        step_kind = STEP_ROW;
      end else if (slot < 5'd3) begin
        step_kind = STEP_ROW;
      end else if (slot == 5'd3) begin
        step_kind = STEP_QUOTIENT;
      end else if (slot < 5'd9) begin
        step_kind = STEP_ROW;
        step_word = 3'(slot - 5'd1);
      end else begin
        step_kind = STEP_REDUCE;
        step_word = 3'(slot - 5'd9);
      end
    end
  end

  logic step_last;

  assign step_last = (slot == last_slot) & ~preload_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generating      <= 1'b0;
      preload_pending <= 1'b0;
      row             <= '0;
      slot            <= '0;
    end else if (generate_now) begin
      if (preload_now) begin
        generating      <= 1'b1;
        preload_pending <= 1'b0;
      end else if (step_last) begin
        slot <= '0;
        if (row == 3'd7 || !now_multiply) begin
          generating <= 1'b0;
          row        <= '0;
        end else begin
          generating      <= 1'b1;
          preload_pending <= now_same_mode & ~now_modulo_n;
          row             <= row + 3'd1;
        end
      end else begin
        generating <= 1'b1;
        slot       <= slot + 5'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Operand requests
  // -------------------------------------------------------------------------
  logic       read_a;
  logic       read_b;
  logic       fetch_b;
  logic [2:0] read_b_word;

  always_comb begin
    fetch_b = 1'b0;
    read_b_word = row;
    if (step_kind == STEP_ADD) begin
      fetch_b = 1'b1;
      read_b_word = step_word;
    end else if (step_kind == STEP_PRELOAD) begin
      fetch_b = 1'b1;
    end else if (step_kind == STEP_ROW && step_word == 3'd0) begin
      fetch_b = now_modulo_n ? ((row == 3'd0) & ~(now_same_mode & ~now_square_mode)) : ~now_same_mode;
    end else if (step_kind == STEP_REDUCE && step_word == 3'd0 && row != 3'd7) begin
      fetch_b = 1'b1;
      read_b_word = row + 3'd1;
    end
  end

  assign read_a = (step_kind == STEP_ADD) | (step_kind == STEP_ROW);
  assign read_b = fetch_b;

  logic read_a_va;
  logic read_a_vb;
  logic read_a_rom;
  logic read_b_va;
  logic read_b_vb;
  logic read_b_rom;

  assign read_a_va  = read_a & (now_a_source == SOURCE_VA);
  assign read_a_vb  = read_a & (now_a_source == SOURCE_VB);
  assign read_a_rom = read_a & (now_a_source == SOURCE_ROM);
  assign read_b_va  = read_b & (now_b_source == SOURCE_VA);
  assign read_b_vb  = read_b & (now_b_source == SOURCE_VB);
  assign read_b_rom = read_b & (now_b_source == SOURCE_ROM);

  logic        writing;
  logic [2:0]  write_word;
  logic [31:0] write_value;

  assign va_request  = read_a_va | read_b_va | (writing & ~command_d_memory);
  assign va_write    = writing & ~command_d_memory;
  assign vb_request  = read_a_vb | read_b_vb | (writing & command_d_memory);
  assign vb_write    = writing & command_d_memory;
  assign rom_request = read_a_rom | read_b_rom;
  assign write_data  = write_value;

  always_comb begin
    va_address = {now_b_index, read_b_word};
    if (writing) begin
      va_address = {command_d_slot, write_word};
    end else if (read_a_va) begin
      va_address = {now_a_index, step_word};
    end
  end

  always_comb begin
    vb_address = {now_b_index, read_b_word};
    if (writing) begin
      vb_address = {command_d_slot, write_word};
    end else if (read_a_vb) begin
      vb_address = {now_a_index, step_word};
    end
  end

  assign rom_address = read_a_rom ? {now_a_index[2:0], step_word} : {now_b_index[2:0], read_b_word};

  // -------------------------------------------------------------------------
  // Step pipeline: request, two cycles of read latency, load, multiply,
  // accumulate
  // -------------------------------------------------------------------------
  logic [2:0] issue_kind   [3];
  logic [2:0] issue_word   [3];
  logic       issue_first  [3];
  logic       issue_last   [3];
  logic       issue_load_b [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        issue_kind[stage]   <= STEP_NONE;
        issue_word[stage]   <= '0;
        issue_first[stage]  <= 1'b0;
        issue_last[stage]   <= 1'b0;
        issue_load_b[stage] <= 1'b0;
      end
    end else begin
      issue_kind[0]   <= step_kind;
      issue_word[0]   <= step_word;
      issue_first[0]  <= (row == 3'd0);
      issue_last[0]   <= (row == 3'd7);
      issue_load_b[0] <= fetch_b & (step_kind != STEP_ADD);
      for (int stage = 1; stage < 3; stage++) begin
        issue_kind[stage]   <= issue_kind[stage-1];
        issue_word[stage]   <= issue_word[stage-1];
        issue_first[stage]  <= issue_first[stage-1];
        issue_last[stage]   <= issue_last[stage-1];
        issue_load_b[stage] <= issue_load_b[stage-1];
      end
    end
  end

  logic [2:0] load_kind;
  logic [2:0] load_word;
  logic       load_first;
  logic       load_last;

  assign load_kind  = issue_kind[2];
  assign load_word  = issue_word[2];
  assign load_first = issue_first[2];
  assign load_last  = issue_last[2];

  logic [31:0] a_data;
  logic [31:0] b_data;

  always_comb begin
    case (command_a_source)
      SOURCE_VA:  a_data = va_rdata;
      SOURCE_VB:  a_data = vb_rdata;
      SOURCE_ROM: a_data = rom_rdata;
      default:    a_data = '0;
    endcase
  end

  always_comb begin
    case (command_b_source)
      SOURCE_VA:  b_data = va_rdata;
      SOURCE_VB:  b_data = vb_rdata;
      SOURCE_ROM: b_data = rom_rdata;
      default:    b_data = '0;
    endcase
  end

  // -------------------------------------------------------------------------
  // Working value: eight words that shift towards word 0, and the top
  // -------------------------------------------------------------------------
  logic [31:0]                  t_word [8];
  logic [31:0]                  t_high;
  logic [1:0]                   t_top;
  logic signed [CARRY_BITS-1:0] carry;
  logic [31:0]                  quotient;
  logic [31:0]                  word_zero;

  // -------------------------------------------------------------------------
  // Load stage
  // -------------------------------------------------------------------------
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_ff @(posedge clk) begin
    case (load_kind)
      STEP_ROW: begin
        operand_a <= a_data;
      end
      STEP_QUOTIENT: begin
        operand_a <= word_zero;
      end
      STEP_REDUCE: begin
        operand_a <= n_word(load_word);
      end
      default: begin
      end
    endcase

    if (issue_load_b[2]) begin
      operand_b <= b_data;
    end
  end

  // -------------------------------------------------------------------------
  // Multiply stage
  // -------------------------------------------------------------------------
  logic [2:0]  multiply_kind;
  logic [2:0]  multiply_word;
  logic        multiply_first;
  logic        multiply_last;
  logic [31:0] factor;
  logic [63:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_kind  <= STEP_NONE;
      multiply_word  <= '0;
      multiply_first <= 1'b0;
      multiply_last  <= 1'b0;
    end else begin
      multiply_kind  <= load_kind;
      multiply_word  <= load_word;
      multiply_first <= load_first;
      multiply_last  <= load_last;
    end
  end

  always_comb begin
    case (multiply_kind)
      STEP_QUOTIENT: factor = N_PRIME;
      STEP_REDUCE:   factor = quotient;
      default:       factor = operand_b;
    endcase
  end

  always_ff @(posedge clk) begin
    product <= operand_a * factor;
  end

  // -------------------------------------------------------------------------
  // Accumulate stage
  // -------------------------------------------------------------------------
  logic [2:0] accumulate_kind;
  logic [2:0] accumulate_word;
  logic       accumulate_first;
  logic       accumulate_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_kind  <= STEP_NONE;
      accumulate_word  <= '0;
      accumulate_first <= 1'b0;
      accumulate_last  <= 1'b0;
    end else begin
      accumulate_kind  <= multiply_kind;
      accumulate_word  <= multiply_word;
      accumulate_first <= multiply_first;
      accumulate_last  <= multiply_last;
    end
  end

  logic accumulating;
  logic row_start;

  assign accumulating = (accumulate_kind == STEP_ROW) | (accumulate_kind == STEP_REDUCE);
  assign row_start    = (accumulate_word == 3'd0);

  // Top word, one cycle after the last word of a row
  logic [2:0] top_kind;
  logic       top_first;
  logic       top_last;
  logic       top_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_kind  <= TOP_NONE;
      top_first <= 1'b0;
      top_last  <= 1'b0;
    end else begin
      top_kind  <= TOP_NONE;
      top_first <= accumulate_first;
      top_last  <= accumulate_last;
      if (accumulate_word == 3'd7) begin
        if (accumulate_kind == STEP_REDUCE) begin
          top_kind <= TOP_N_LAST;
        end else if (accumulate_kind == STEP_ROW) begin
          top_kind <= modulo_n ? TOP_N_ROW : TOP_P;
        end
      end
    end
  end

  // A top that ends a row pushes word 7. The next row's word 0, often in
  // the same cycle, pushes nothing, so one shift serves both.
  assign top_shift = (top_kind == TOP_P) | (top_kind == TOP_N_LAST);

  // Modulo p the reduction term needs no product. Since p is
  // 2^256 - 2^224 + 2^192 + 2^96 - 1, the row adds q at words 3 and 6,
  // subtracts it at word 7 and adds it at the top. Word 0 needs nothing,
  // because its sum is q itself.
  logic [SUM_BITS-1:0] term;

  always_comb begin
    term = '0;
    if (!modulo_n && accumulate_kind == STEP_ROW) begin
      if (accumulate_word == 3'd3 || accumulate_word == 3'd6) begin
        term = {{(SUM_BITS-32){1'b0}}, quotient};
      end else if (accumulate_word == 3'd7) begin
        term = -{{(SUM_BITS-32){1'b0}}, quotient};
      end
    end
  end

  // Word j of a row is at place 1 of the working value, word 0 at place 0
  // unless a top shifts in the same cycle. Word 0 of the multiply pass
  // modulo n is kept aside for the quotient and the reduction pass. Row 0
  // starts from zero, apart from its reduction pass.
  logic [31:0]         accumulate_input;
  logic [SUM_BITS-1:0] addend_carry;
  logic [SUM_BITS-1:0] total;

  always_comb begin
    if (accumulate_first && accumulate_kind == STEP_ROW) begin
      accumulate_input = '0;
    end else if (!row_start) begin
      accumulate_input = t_word[1];
    end else if (accumulate_kind == STEP_REDUCE) begin
      accumulate_input = word_zero;
    end else if (top_shift) begin
      accumulate_input = t_word[1];
    end else begin
      accumulate_input = t_word[0];
    end
  end

  assign addend_carry = row_start ? '0 : {{(SUM_BITS-CARRY_BITS){carry[CARRY_BITS-1]}}, carry};
  assign total        = {{(SUM_BITS-32){1'b0}}, accumulate_input}
                      + {{(SUM_BITS-64){1'b0}}, product}
                      + addend_carry
                      + term;

  logic [31:0] top_input;
  logic [35:0] top_extra;
  logic [35:0] top_sum;

  assign top_input = (top_first && top_kind != TOP_N_LAST) ? '0 : t_high;

  always_comb begin
    case (top_kind)
      TOP_P:      top_extra = {4'h0, quotient};
      TOP_N_LAST: top_extra = {2'b00, t_top, 32'h00000000};
      default:    top_extra = '0;
    endcase
  end

  assign top_sum = {4'h0, top_input} + {{(36-CARRY_BITS){carry[CARRY_BITS-1]}}, carry} + top_extra;

  // -------------------------------------------------------------------------
  // Add and subtract, on the load stage
  // -------------------------------------------------------------------------
  logic [32:0] add_sum;
  logic        add_carry;
  logic        adding;

  assign adding  = (load_kind == STEP_ADD);
  assign add_sum = {1'b0, a_data} + {1'b0, subtract ? ~b_data : b_data} + {32'h0, add_carry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_carry <= 1'b0;
    end else if (start) begin
      add_carry <= (op == OP_SUBP);
    end else if (adding) begin
      add_carry <= add_sum[32];
    end
  end

  // -------------------------------------------------------------------------
  // Comparison with the modulus, then write-back, on one adder
  // -------------------------------------------------------------------------
  logic [2:0] compare_index;
  logic       compare_valid;

  // A word of the last row is compared in the cycle after its push
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_index <= '0;
    end else begin
      compare_valid <= accumulating & accumulate_last & ~row_start
                     & (modulo_n ? (accumulate_kind == STEP_REDUCE) : 1'b1);
      compare_index <= accumulate_word - 3'd1;
    end
  end

  logic        write_pending;
  logic [2:0]  write_count;
  logic        decision;
  logic        chain;
  logic        finish_add;
  logic        check_valid;
  logic [31:0] check_input;
  logic [2:0]  check_index;
  logic [31:0] check_modulus;
  logic        check_carry_in;
  logic [32:0] check_sum;

  // The adder first subtracts the modulus word by word, and its carry
  // chain tells whether the value is at least the modulus. It then writes
  // back t - m, or t + m after a negative difference, when the decision
  // asks for it. A sum is written back from its last load on, while its
  // word 7 is still on the way in, so its word 0 is read one place up.
  logic write_early;

  always_comb begin
    if (write_pending || finish_add) begin
      check_input = (write_early || finish_add) ? t_word[1] : t_word[0];
      check_index = write_word;
    end else if (adding) begin
      check_input = add_sum[31:0];
      check_index = load_word;
    end else begin
      check_input = t_word[7];
      check_index = compare_index;
    end
  end

  assign check_valid    = adding | compare_valid | write_pending;
  assign check_modulus  = modulo_n ? n_word(check_index) : p_word(check_index);
  assign check_carry_in = (check_index == 3'd0) ? ~(writing & subtract) : chain;
  assign check_sum      = {1'b0, check_input}
                        + {1'b0, (writing & subtract) ? check_modulus : ~check_modulus}
                        + {32'h0, check_carry_in};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= 1'b0;
    end else if (check_valid) begin
      chain <= check_sum[32];
    end
  end

  // -------------------------------------------------------------------------
  // Decision and write-back
  // -------------------------------------------------------------------------
  logic finish_multiply;
  logic decision_now;
  logic decision_use;

  assign finish_add      = adding & (load_word == 3'd7);
  assign finish_multiply = top_last & top_shift;

  // The result leaves reduced: a sum or product at or above the modulus
  // loses it, a negative difference gains it. The top word of p and of n
  // is all ones, so a value is at or above its modulus when it has a bit
  // above word 7, or its word 7 is all ones over a tail at or above the
  // modulus. The tail of a sum is words 0 to 6, of a product 0 to 7.
  always_comb begin
    if (finish_add) begin
      decision_now = subtract ? ~add_sum[32] : (add_sum[32] | ((add_sum[31:0] == 32'hFFFFFFFF) & chain));
    end else begin
      decision_now = (top_sum[35:32] != 4'h0) | ((top_sum[31:0] == 32'hFFFFFFFF) & check_sum[32]);
    end
  end

  assign writing      = write_pending | finish_add;
  assign write_word   = finish_add ? 3'd0 : write_count;
  assign decision_use = finish_add ? decision_now : decision;
  assign write_value  = decision_use ? check_sum[31:0] : check_input;

  logic write_end;

  assign write_end = write_pending & (write_count == 3'd7);
  assign done      = write_end;

  logic zero_so_far;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_early   <= 1'b0;
      write_count   <= '0;
      decision      <= 1'b0;
      zero_so_far   <= 1'b0;
      zero          <= 1'b0;
      corrected     <= 1'b0;
    end else begin
      if (finish_add) begin
        write_pending <= 1'b1;
        write_early   <= 1'b1;
        write_count   <= 3'd1;
        decision      <= decision_now;
        zero_so_far   <= (write_value == 32'h0);
      end else if (finish_multiply) begin
        write_pending <= 1'b1;
        write_early   <= 1'b0;
        write_count   <= '0;
        decision      <= decision_now;
        zero_so_far   <= 1'b1;
      end else if (write_pending) begin
        write_count <= write_count + 3'd1;
        zero_so_far <= zero_so_far & (write_value == 32'h0);
        if (write_end) begin
          write_pending <= 1'b0;
          zero          <= zero_so_far & (write_value == 32'h0);
          corrected     <= decision;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Working value updates
  // -------------------------------------------------------------------------
  logic push_word;

  assign push_word = accumulating & ~row_start;

  always_ff @(posedge clk) begin
    if (top_shift || push_word || adding || write_pending) begin
      for (int index = 0; index < 7; index++) begin
        t_word[index] <= t_word[index+1];
      end
      if (top_shift) begin
        t_word[7] <= top_sum[31:0];
      end else if (push_word) begin
        t_word[7] <= total[31:0];
      end else if (adding) begin
        t_word[7] <= add_sum[31:0];
      end
    end

    if (accumulating) begin
      carry <= total[32 +: CARRY_BITS];
      if (row_start && accumulate_kind == STEP_ROW) begin
        if (modulo_n) begin
          word_zero <= total[31:0];
        end else begin
          quotient <= total[31:0];
        end
      end
    end

    if (accumulate_kind == STEP_QUOTIENT) begin
      quotient <= product[31:0];
    end

    case (top_kind)
      TOP_N_ROW: begin
        t_high <= top_sum[31:0];
        t_top  <= top_sum[33:32];
      end
      TOP_P, TOP_N_LAST: begin
        t_high <= {28'h0, top_sum[35:32]};
      end
      default: begin
      end
    endcase
  end

  // -------------------------------------------------------------------------
  // Activity
  // -------------------------------------------------------------------------
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (write_end) begin
      running <= 1'b0;
    end
  end

  assign active = start | running;

endmodule
