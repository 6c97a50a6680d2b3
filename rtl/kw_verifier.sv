// ===========================================================================
// kw_verifier.sv  ECDSA P-256 verifier with microcoded sequencer
// ===========================================================================

module kw_verifier (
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

  `include "kw_verifier_program.svh"

  // -------------------------------------------------------------------------
  // Codes
  // -------------------------------------------------------------------------
  localparam logic [3:0] OP_BITS   = 4'h4;
  localparam logic [3:0] OP_MODE   = 4'h5;
  localparam logic [3:0] OP_SETK   = 4'h6;
  localparam logic [3:0] OP_JUMP   = 4'h7;
  localparam logic [3:0] OP_BRANCH = 4'h8;
  localparam logic [3:0] OP_LOOP   = 4'h9;
  localparam logic [3:0] OP_CALL   = 4'hA;
  localparam logic [3:0] OP_RETURN = 4'hB;
  localparam logic [3:0] OP_END    = 4'hC;

  localparam logic [1:0] KIND_VA     = 2'd0;
  localparam logic [1:0] KIND_VB     = 2'd1;
  localparam logic [1:0] KIND_CONST  = 2'd2;

  localparam logic [1:0] SOURCE_VA   = 2'd0;
  localparam logic [1:0] SOURCE_VB   = 2'd1;
  localparam logic [1:0] SOURCE_ROM  = 2'd2;
  localparam logic [1:0] SOURCE_ZERO = 2'd3;

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_RUN    = 2'd1;
  localparam logic [1:0] STATE_ENGINE = 2'd2;
  localparam logic [1:0] STATE_BITS   = 2'd3;

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------
  logic gclk;
  logic gate_enable;

  // The request flops stay clocked one cycle after a port write to clear
  assign gate_enable = start | busy | done | key_we | sig_we | va_en | vb_en;

  kw_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // -------------------------------------------------------------------------
  // Sequencer state
  // -------------------------------------------------------------------------
  logic [1:0]  state;
  logic [7:0]  pc;
  logic [23:0] instruction;
  logic [7:0]  k;
  logic [1:0]  select;
  logic        infinity;
  logic [7:0]  return_pc;
  logic [1:0]  bits_wait;

  logic [3:0]  opcode;
  logic        arithmetic;
  logic        running;

  assign opcode     = instruction[23:20];
  assign arithmetic = (opcode[3:2] == 2'b00);
  assign running    = (state == STATE_RUN);

  // -------------------------------------------------------------------------
  // Operands, with the addend chosen by the scalar bits
  // -------------------------------------------------------------------------
  function automatic logic [6:0] resolve(input logic [6:0] operand, input logic [1:0] pair);
    logic [6:0] source;
    case (operand[6:5])
      KIND_VA: begin
        source = {SOURCE_VA, operand[4:0]};
      end
      KIND_VB: begin
        source = {SOURCE_VB, operand[4:0]};
      end
      KIND_CONST: begin
        if (operand[2:0] == 3'd0) begin
          source = {SOURCE_ZERO, 5'd0};
        end else begin
          source = {SOURCE_ROM, operand[4:0]};
        end
      end
      default: begin
        case ({operand[1:0], pair})
          4'b00_01: source = {SOURCE_ROM, CONSTANT_GXM};
          4'b00_10: source = {SOURCE_VA, SLOT_QXM};
          4'b00_11: source = {SOURCE_VA, SLOT_GQX};
          4'b01_01: source = {SOURCE_ROM, CONSTANT_GYM};
          4'b01_10: source = {SOURCE_VA, SLOT_QYM};
          4'b01_11: source = {SOURCE_VA, SLOT_GQY};
          4'b10_11: source = {SOURCE_VA, SLOT_GQZ};
          default:  source = {SOURCE_ROM, CONSTANT_ONEM};
        endcase
      end
    endcase
    return source;
  endfunction

  logic [6:0] a_operand;
  logic [6:0] b_operand;

  assign a_operand = resolve(instruction[13:7], select);
  assign b_operand = resolve(instruction[6:0], select);

  // -------------------------------------------------------------------------
  // Arithmetic unit
  // -------------------------------------------------------------------------
  logic        engine_start;
  logic        engine_active;
  logic        engine_done;
  logic        engine_zero;
  logic        engine_corrected;
  logic        engine_va_request;
  logic        engine_va_write;
  logic [7:0]  engine_va_address;
  logic        engine_vb_request;
  logic        engine_vb_write;
  logic [7:0]  engine_vb_address;
  logic [31:0] engine_write_data;
  logic        engine_rom_request;
  logic [5:0]  engine_rom_address;
  logic [31:0] rom_rdata;

  assign engine_start = running & arithmetic;

  kw_mont_mul u_mont_mul (
    .clk         (gclk),
    .rst_n       (rst_n),
    .start       (engine_start),
    .op          (instruction[21:20]),
    .a_source    (a_operand[6:5]),
    .a_index     (a_operand[4:0]),
    .b_source    (b_operand[6:5]),
    .b_index     (b_operand[4:0]),
    .d_memory    (instruction[19]),
    .d_slot      (instruction[18:14]),
    .active      (engine_active),
    .done        (engine_done),
    .zero        (engine_zero),
    .corrected   (engine_corrected),
    .va_request  (engine_va_request),
    .va_write    (engine_va_write),
    .va_address  (engine_va_address),
    .vb_request  (engine_vb_request),
    .vb_write    (engine_vb_write),
    .vb_address  (engine_vb_address),
    .write_data  (engine_write_data),
    .rom_request (engine_rom_request),
    .rom_address (engine_rom_address),
    .va_rdata    (va_rdata),
    .vb_rdata    (vb_rdata),
    .rom_rdata   (rom_rdata)
  );

  // -------------------------------------------------------------------------
  // Constant operands, with the latency of an SRAM read
  // -------------------------------------------------------------------------
  logic [5:0] rom_address;
  logic [5:0] rom_address_late;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rom_address      <= '0;
      rom_address_late <= '0;
    end else begin
      if (engine_rom_request) begin
        rom_address <= engine_rom_address;
      end
      rom_address_late <= rom_address;
    end
  end

  always_ff @(posedge gclk) begin
    rom_rdata <= constant_word(rom_address_late);
  end

  // -------------------------------------------------------------------------
  // Next instruction
  // -------------------------------------------------------------------------
  logic       condition;
  logic       advance;
  logic       jump;
  logic [7:0] target;
  logic [7:0] next_pc;

  always_comb begin
    case (instruction[10:8])
      3'd0:    condition = infinity;
      3'd1:    condition = ~infinity;
      3'd2:    condition = engine_zero;
      3'd3:    condition = engine_corrected;
      3'd4:    condition = ~INVERSE_EXPONENT[k];
      3'd5:    condition = (select == 2'd0);
      default: condition = (select == 2'd3);
    endcase
  end

  always_comb begin
    advance = 1'b0;
    jump    = 1'b0;
    target  = instruction[7:0];
    case (state)
      STATE_RUN: begin
        case (opcode)
          OP_MODE, OP_SETK: begin
            advance = 1'b1;
          end
          OP_JUMP, OP_CALL: begin
            jump = 1'b1;
          end
          OP_BRANCH: begin
            advance = ~condition;
            jump    = condition;
          end
          OP_LOOP: begin
            advance = (k == 8'd0);
            jump    = (k != 8'd0);
          end
          OP_RETURN: begin
            jump   = 1'b1;
            target = return_pc;
          end
          default: begin
          end
        endcase
      end
      STATE_ENGINE: begin
        advance = engine_done;
      end
      STATE_BITS: begin
        advance = (bits_wait == 2'd0);
      end
      default: begin
      end
    endcase
  end

  assign next_pc = jump ? target : pc + 8'd1;

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      pc          <= '0;
      instruction <= '0;
      k           <= '0;
      select      <= '0;
      infinity    <= 1'b0;
      return_pc   <= '0;
      bits_wait   <= '0;
      busy        <= 1'b0;
      done        <= 1'b0;
      valid       <= 1'b0;
    end else begin
      done <= 1'b0;

      if (state == STATE_IDLE) begin
        if (start) begin
          state       <= STATE_RUN;
          pc          <= '0;
          instruction <= program_word(8'd0);
          select      <= '0;
          infinity    <= 1'b0;
          busy        <= 1'b1;
          valid       <= 1'b0;
        end
      end else begin
        if (advance || jump) begin
          state       <= STATE_RUN;
          pc          <= next_pc;
          instruction <= program_word(next_pc);
        end

        if (running) begin
          case (opcode)
            OP_BITS: begin
              state     <= STATE_BITS;
              bits_wait <= 2'd2;
            end
            OP_MODE: begin
              select   <= instruction[1:0];
              infinity <= instruction[2];
            end
            OP_SETK: begin
              k <= instruction[7:0];
            end
            OP_LOOP: begin
              if (k != 8'd0) begin
                k <= k - 8'd1;
              end
            end
            OP_CALL: begin
              return_pc <= pc + 8'd1;
            end
            OP_END: begin
              state <= STATE_IDLE;
              busy  <= 1'b0;
              done  <= 1'b1;
              valid <= instruction[0];
            end
            default: begin
              if (arithmetic) begin
                state <= STATE_ENGINE;
              end
            end
          endcase
        end

        if (state == STATE_BITS) begin
          bits_wait <= bits_wait - 2'd1;
          if (bits_wait == 2'd0) begin
            select <= {vb_rdata[k[4:0]], va_rdata[k[4:0]]};
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // SRAM requests
  // -------------------------------------------------------------------------
  logic        bits_read;
  logic        key_write;
  logic        sig_write;

  assign bits_read = running & (opcode == OP_BITS);
  assign key_write = (state == STATE_IDLE) & key_we;
  assign sig_write = (state == STATE_IDLE) & sig_we;

  // Port words arrive most significant first and are stored least
  // significant first, slot 0 to 2 of VA and slot 0 to 1 of VB
  logic [9:0] va_next;
  logic [9:0] vb_next;

  always_comb begin
    if (key_write) begin
      va_next = {2'b11, 3'b000, key_addr[4:3], ~key_addr[2:0]};
    end else if (bits_read) begin
      va_next = {2'b10, instruction[11:7], k[7:5]};
    end else begin
      va_next = {engine_va_request, engine_va_write, engine_va_address};
    end

    if (sig_write) begin
      vb_next = {2'b11, 4'b0000, sig_addr[3], ~sig_addr[2:0]};
    end else if (bits_read) begin
      vb_next = {2'b10, instruction[4:0], k[7:5]};
    end else begin
      vb_next = {engine_vb_request, engine_vb_write, engine_vb_address};
    end
  end

  kw_request_reg #(
    .WIDTH (20)
  ) u_request (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (gate_enable),
    .d      ({va_next, vb_next}),
    .q      ({va_en, va_we, va_addr, vb_en, vb_we, vb_addr})
  );

  always_ff @(posedge gclk) begin
    va_wdata <= key_write ? key_wdata : engine_write_data;
    vb_wdata <= sig_write ? sig_wdata : engine_write_data;
  end

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------
  logic product;

  assign product = engine_active & ~instruction[21];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      modmuls       <= '0;
      modmul_cycles <= '0;
      verify_cycles <= '0;
    end else if (state == STATE_IDLE) begin
      if (start) begin
        modmuls       <= '0;
        modmul_cycles <= '0;
        verify_cycles <= 32'd1;
      end
    end else begin
      verify_cycles <= verify_cycles + 32'd1;
      if (engine_start && !instruction[21]) begin
        modmuls <= modmuls + 32'd1;
      end
      if (product) begin
        modmul_cycles <= modmul_cycles + 32'd1;
      end
    end
  end

endmodule
