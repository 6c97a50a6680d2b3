// ===========================================================================
// kw_code_expander.sv  Replica builder and replica read service
// ===========================================================================

module kw_code_expander #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               abort,
  output logic               busy,
  output logic               done,

  output logic [3:0]         exp_lane,
  input  logic [13:0]        exp_phi,
  input  logic [31:0]        exp_period,
  input  logic [13:0]        exp_weil,
  input  logic [13:0]        exp_insert,
  input  logic [7:0]         exp_prn,
  input  logic               exp_flip,

  output logic               mk_req,
  output logic [31:0]        mk_period,
  output logic [7:0]         mk_prn,
  output logic [15:0]        mk_block,
  input  logic               mk_done,
  input  logic [31:0]        mk_flags,
  input  logic [31:0]        mk_values,

  input  logic               leg_req,
  input  logic               leg_write,
  input  logic [8:0]         leg_addr,
  input  logic [31:0]        leg_wdata,
  output logic               leg_ack,
  output logic [31:0]        leg_rdata,

  output logic               l_en,
  output logic               l_we,
  output logic [8:0]         l_addr,
  output logic [31:0]        l_wdata,
  input  logic [31:0]        l_rdata,

  output logic [2:0]         r_en,
  output logic [2:0]         r_we,
  output logic [29:0]        r_addr,
  output logic [63:0]        r_wdata,

  input  logic [LANES-1:0]   rep_req,
  input  logic [9*LANES-1:0] rep_word,
  output logic [LANES-1:0]   rep_ack
);

  localparam logic [13:0] LAST_CHIP  = 14'd10229;
  localparam logic [13:0] LAST_BIT   = 14'd10222;
  localparam logic [14:0] SEQUENCE   = 15'd10223;
  localparam logic [8:0]  LAST_WORD  = 9'd319;
  localparam logic [4:0]  FIRST_ZERO = 5'd25;
  localparam logic [9:0]  LANE_WORDS = 10'd320;

  // Expansion sequence 0, 1, 1, 0, 1, 0, 0, bit n for chip p - 1 + n
  localparam logic [7:0]  EXPANSION  = 8'b0001_0110;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SETUP,
    WEIL,
    RUN,
    FINISH
  } phase_t;

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------
  logic             gclk;
  logic             clock_enable;

  phase_t           phase;
  logic [3:0]       lane;
  logic [2:0]       lane_macro;
  logic [1:0]       lane_group;
  logic             running;

  logic [13:0]      chip;
  logic [1:0]       period_step;
  logic [13:0]      insert_first;
  logic             flip;
  logic [14:0]      expansion_offset;
  logic             in_expansion;
  logic             phase_zero;

  logic [4:0]       word_chip;
  logic [8:0]       word_index;
  logic             zero_chip;
  logic             last_chip;
  logic             period_end;
  logic             block_end;
  logic             chip_ready;
  logic             advance;
  logic             streams_move;
  logic             write_word;

  logic [13:0]      bit_index [2];
  logic [31:0]      word_now  [2];
  logic [1:0]       now_valid;
  logic [1:0]       fetch_need;
  logic [1:0]       word_end;
  logic [1:0]       crossing;
  logic [1:0]       arrival;
  logic [1:0]       fetch_want;
  logic [1:0]       fetch_go;
  logic [8:0]       fetch_word [2];
  logic [1:0]       legendre_bit;
  logic [2:0]       fetch_valid;
  logic [2:0]       fetch_stream;
  logic [13:0]      code_index;
  logic [14:0]      weil_sum;
  logic [14:0]      weil_wrapped;
  logic             leg_stage1;
  logic             leg_stage2;

  logic [8:0]       request_block;
  logic [1:0]       request_step;
  logic [8:0]       last_block;
  logic             last_period;
  logic             final_request;
  logic             request_active;
  logic             mk_outstanding;
  logic             mk_held;
  logic             stale;
  logic             fresh_block;
  logic             block_waiting;
  logic             block_valid;
  logic             copy_block;
  logic             issue;
  logic             period_update;
  logic [31:0]      period_change;
  logic [31:0]      block_flags;
  logic [31:0]      block_values;

  logic             marked;
  logic             code_bit;
  logic             chip_value;
  logic [1:0]       chip_pair;

  logic [1:0]       slot;
  logic [LANES-1:0] read_stage1;
  logic [LANES-1:0] read_stage2;
  logic [LANES-1:0] in_flight;
  logic [LANES-1:0] grant;
  logic [8:0]       grant_padded;
  logic [80:0]      word_padded;
  logic [2:0]       serve;

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------
  assign clock_enable = busy | start | done | mk_outstanding
                      | leg_req | leg_stage1 | leg_stage2 | leg_ack
                      | (|rep_req) | (|read_stage1) | (|read_stage2) | (|rep_ack);

  kw_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // -------------------------------------------------------------------------
  // Lane sequence
  // -------------------------------------------------------------------------
  assign running  = phase == RUN;
  assign exp_lane = lane;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= IDLE;
      busy       <= 1'b0;
      done       <= 1'b0;
      lane       <= '0;
      lane_macro <= 3'b001;
      lane_group <= '0;
    end else begin
      done <= 1'b0;
      if (abort) begin
        phase <= IDLE;
        busy  <= 1'b0;
      end else if (start) begin
        phase      <= LOAD;
        busy       <= 1'b1;
        lane       <= '0;
        lane_macro <= 3'b001;
        lane_group <= '0;
      end else begin
        case (phase)
          LOAD:    phase <= SETUP;
          SETUP:   phase <= WEIL;
          WEIL:    phase <= RUN;
          RUN: begin
            if (advance && last_chip) begin
              if (lane == 4'(LANES - 1)) begin
                phase <= FINISH;
              end else begin
                phase      <= LOAD;
                lane       <= lane + 4'd1;
                lane_macro <= {lane_macro[1:0], lane_macro[2]};
                if (lane_macro[2]) begin
                  lane_group <= lane_group + 2'd1;
                end
              end
            end
          end
          FINISH: begin
            phase <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end
          default: phase <= IDLE;
        endcase
      end
    end
  end

  // -------------------------------------------------------------------------
  // Lane settings
  // -------------------------------------------------------------------------
  // Chip j = 0 stands for chip phi - 1, which is the last chip of period
  // m - 1 when phi is 0. period_step counts periods from m - 1.
  assign phase_zero       = exp_phi == '0;
  assign expansion_offset = {1'b0, chip} - {1'b0, insert_first};
  assign in_expansion     = expansion_offset[14:3] == '0 && expansion_offset[2:0] != 3'd7;

  always_ff @(posedge gclk) begin
    if (phase == LOAD) begin
      insert_first <= exp_insert - 14'd1;
      flip         <= exp_flip;
      mk_prn       <= exp_prn;
    end
  end

  // -------------------------------------------------------------------------
  // Chip loop
  // -------------------------------------------------------------------------
  // One replica chip per advance. word_index and word_chip count j, and the
  // chips from 10,233 on are zero and need no marker or Legendre bit.
  assign zero_chip    = word_index == LAST_WORD && word_chip >= FIRST_ZERO;
  assign last_chip    = word_index == LAST_WORD && word_chip == 5'd31;
  assign period_end   = chip == LAST_CHIP;
  assign block_end    = chip[4:0] == 5'd31 || period_end;
  assign chip_ready   = zero_chip | (block_valid & (&(now_valid | {2{in_expansion}})));
  assign advance      = running & chip_ready;
  assign streams_move = advance & !in_expansion & !zero_chip;
  assign write_word   = advance & (word_chip == 5'd31) & !abort;

  assign marked     = block_flags[chip[4:0]];
  assign code_bit   = in_expansion ? EXPANSION[expansion_offset[2:0]] : ^legendre_bit;
  assign chip_value = (marked ? block_values[chip[4:0]] : code_bit) ^ (flip & period_step[1]);
  assign chip_pair  = zero_chip ? 2'b00 : {marked, chip_value};

  always_ff @(posedge gclk) begin
    if (phase == LOAD) begin
      chip        <= phase_zero ? LAST_CHIP : exp_phi - 14'd1;
      period_step <= phase_zero ? 2'd0 : 2'd1;
      word_chip   <= '0;
      word_index  <= '0;
    end else if (advance) begin
      word_chip <= word_chip + 5'd1;
      if (word_chip == 5'd31) begin
        word_index <= word_index + 9'd1;
      end
      if (!zero_chip) begin
        if (period_end) begin
          chip        <= '0;
          period_step <= period_step + 2'd1;
        end else begin
          chip <= chip + 14'd1;
        end
      end
    end
  end

  // The write data register is the chip shift register itself. The word is
  // complete after chip 31, and its write in the next cycle takes it before
  // the following chip has moved it.
  always_ff @(posedge gclk) begin
    if (advance) begin
      r_wdata <= {chip_pair, r_wdata[63:2]};
    end
  end

  // -------------------------------------------------------------------------
  // Legendre streams
  // -------------------------------------------------------------------------
  // Stream 0 reads L(k) and stream 1 reads L((k + w) mod 10,223). The word
  // after word 319 is word 0. A stream fetches its next word when it leaves
  // the current one, and the chips wait the three cycles until it arrives.
  for (genvar s = 0; s < 2; s++) begin : g_stream
    assign word_end[s]     = bit_index[s][4:0] == 5'd31 || bit_index[s] == LAST_BIT;
    assign crossing[s]     = streams_move & word_end[s];
    assign fetch_want[s]   = crossing[s] | fetch_need[s];
    assign arrival[s]      = running && fetch_valid[2] && fetch_stream[2] == 1'(s);
    assign legendre_bit[s] = word_now[s][bit_index[s][4:0]];

    always_comb begin
      if (fetch_need[s]) begin
        fetch_word[s] = bit_index[s][13:5];
      end else if (bit_index[s][13:5] == LAST_WORD) begin
        fetch_word[s] = '0;
      end else begin
        fetch_word[s] = bit_index[s][13:5] + 9'd1;
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        now_valid[s]  <= 1'b0;
        fetch_need[s] <= 1'b0;
      end else if (phase == WEIL) begin
        now_valid[s]  <= 1'b0;
        fetch_need[s] <= 1'b1;
      end else if (!running) begin
        now_valid[s]  <= 1'b0;
        fetch_need[s] <= 1'b0;
      end else begin
        if (crossing[s]) begin
          now_valid[s] <= 1'b0;
        end else if (arrival[s]) begin
          now_valid[s] <= 1'b1;
        end
        fetch_need[s] <= fetch_want[s] & !fetch_go[s];
      end
    end

    always_ff @(posedge gclk) begin
      if (arrival[s]) begin
        word_now[s] <= l_rdata;
      end
    end
  end

  // Stream 0 starts at the Legendre index of the first chip. Stream 1 holds
  // the Weil index w from LOAD until WEIL adds the two.
  always_comb begin
    if (expansion_offset[14]) begin
      code_index = chip;
    end else if (in_expansion) begin
      code_index = insert_first;
    end else begin
      code_index = chip - 14'd7;
    end
  end

  assign weil_sum     = {1'b0, bit_index[0]} + {1'b0, bit_index[1]};
  assign weil_wrapped = weil_sum - SEQUENCE;

  always_ff @(posedge gclk) begin
    if (phase == SETUP) begin
      bit_index[0] <= code_index;
    end else if (streams_move) begin
      bit_index[0] <= bit_index[0] == LAST_BIT ? '0 : bit_index[0] + 14'd1;
    end

    if (phase == LOAD) begin
      bit_index[1] <= exp_weil;
    end else if (phase == WEIL) begin
      bit_index[1] <= weil_wrapped[14] ? weil_sum[13:0] : weil_wrapped[13:0];
    end else if (streams_move) begin
      bit_index[1] <= bit_index[1] == LAST_BIT ? '0 : bit_index[1] + 14'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Legendre SRAM port
  // -------------------------------------------------------------------------
  // APB accesses come only while idle and take the port first. A read
  // returns in l_rdata two cycles after the port flops present it.
  assign fetch_go[0] = fetch_want[0] & !leg_req;
  assign fetch_go[1] = fetch_want[1] & !leg_req & !fetch_want[0];
  assign leg_rdata   = l_rdata;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      leg_stage1  <= 1'b0;
      leg_stage2  <= 1'b0;
      leg_ack     <= 1'b0;
      fetch_valid <= '0;
    end else begin
      leg_stage1     <= leg_req;
      leg_stage2     <= leg_stage1;
      leg_ack        <= leg_stage2;
      fetch_valid[0] <= |fetch_go;
      fetch_valid[1] <= fetch_valid[0] & running;
      fetch_valid[2] <= fetch_valid[1] & running;
    end
  end

  // Address and data matter only with l_en, so they load every cycle
  always_ff @(posedge gclk) begin
    if (leg_req) begin
      l_addr <= leg_addr;
    end else if (fetch_want[0]) begin
      l_addr <= fetch_word[0];
    end else begin
      l_addr <= fetch_word[1];
    end
    l_wdata         <= leg_wdata;
    fetch_stream[0] <= fetch_go[1];
    fetch_stream[1] <= fetch_stream[0];
    fetch_stream[2] <= fetch_stream[1];
  end

  // -------------------------------------------------------------------------
  // Marker blocks
  // -------------------------------------------------------------------------
  // Blocks are requested in chip order, one ahead of the chip loop, up to
  // the block of the last written chip (chip phi + 1 of period m + 1, or
  // chip 0 of period m + 2 when phi is 10,229). The generator holds a block
  // until it is copied, and the copy frees it for the next request.
  assign mk_block      = {7'b0, request_block};
  assign final_request = request_block == last_block && request_step == {1'b1, last_period};
  assign fresh_block   = mk_done & !stale;
  assign block_waiting = mk_held | fresh_block;
  assign copy_block    = running & block_waiting & !block_valid;
  assign issue         = running & request_active & !abort
                       & (!mk_outstanding | mk_done)
                       & (!block_waiting | copy_block);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mk_req         <= 1'b0;
      mk_outstanding <= 1'b0;
      mk_held        <= 1'b0;
      stale          <= 1'b0;
      request_active <= 1'b0;
      block_valid    <= 1'b0;
    end else begin
      mk_req <= issue;

      if (issue) begin
        mk_outstanding <= 1'b1;
      end else if (mk_done) begin
        mk_outstanding <= 1'b0;
      end

      // A block still running at an abort is dropped when it arrives
      if (abort) begin
        stale <= mk_outstanding & !mk_done;
      end else if (mk_done) begin
        stale <= 1'b0;
      end

      if (abort || copy_block) begin
        mk_held <= 1'b0;
      end else if (fresh_block) begin
        mk_held <= 1'b1;
      end

      if (abort) begin
        request_active <= 1'b0;
      end else if (phase == SETUP) begin
        request_active <= 1'b1;
      end else if (mk_req) begin
        request_active <= !final_request;
      end

      if (!running) begin
        block_valid <= 1'b0;
      end else if (copy_block) begin
        block_valid <= 1'b1;
      end else if (advance && !zero_chip && block_end) begin
        block_valid <= 1'b0;
      end
    end
  end

  // The period moves back one for phi = 0 and on one after each block 319
  assign period_update = (phase == SETUP && period_step == 2'd0) || (mk_req && request_block == LAST_WORD);
  assign period_change = phase == SETUP ? 32'hFFFF_FFFF : 32'd1;

  always_ff @(posedge gclk) begin
    if (phase == LOAD) begin
      mk_period   <= exp_period;
      last_block  <= exp_phi == LAST_CHIP ? '0 : 9'((exp_phi + 14'd1) >> 5);
      last_period <= exp_phi == LAST_CHIP;
    end else if (period_update) begin
      mk_period <= mk_period + period_change;
    end

    if (phase == SETUP) begin
      request_block <= chip[13:5];
      request_step  <= period_step;
    end else if (mk_req) begin
      if (request_block == LAST_WORD) begin
        request_block <= '0;
        request_step  <= request_step + 2'd1;
      end else begin
        request_block <= request_block + 9'd1;
      end
    end

    if (copy_block) begin
      block_flags  <= mk_flags;
      block_values <= mk_values;
    end
  end

  // -------------------------------------------------------------------------
  // Replica SRAM ports
  // -------------------------------------------------------------------------
  // Lane l is served in slot l div 3 by R(l mod 3), and is masked from its
  // grant until its acknowledge, so no request is served twice.
  assign in_flight    = read_stage1 | read_stage2 | rep_ack;
  assign grant_padded = 9'(grant);
  assign word_padded  = 81'(rep_word);

  for (genvar l = 0; l < LANES; l++) begin : g_grant
    assign grant[l] = !busy && slot == 2'(l / 3) && rep_req[l] && !in_flight[l];
  end

  for (genvar m = 0; m < 3; m++) begin : g_macro
    logic [1:0] group;
    logic [8:0] word;

    assign serve[m] = grant_padded[m] | grant_padded[m+3] | grant_padded[m+6];

    always_comb begin
      group = lane_group;
      word  = word_index;
      if (!busy) begin
        group = slot;
        word  = '0;
        for (int g = 0; g < 3; g++) begin
          if (slot == 2'(g)) begin
            word = word_padded[9*(3*g+m) +: 9];
          end
        end
      end
    end

    always_ff @(posedge gclk) begin
      r_addr[10*m +: 10] <= 10'(group) * LANE_WORDS + 10'(word);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot        <= '0;
      read_stage1 <= '0;
      read_stage2 <= '0;
      rep_ack     <= '0;
    end else begin
      slot        <= slot == 2'd2 ? 2'd0 : slot + 2'd1;
      read_stage1 <= grant;
      read_stage2 <= read_stage1;
      rep_ack     <= read_stage2;
    end
  end

  // -------------------------------------------------------------------------
  // SRAM requests
  // -------------------------------------------------------------------------
  logic [1:0] legendre_next;
  logic [5:0] replica_next;

  assign legendre_next = {leg_req | (|fetch_go), leg_req & leg_write};

  always_comb begin
    if (busy) begin
      replica_next = {write_word ? lane_macro : 3'b000, lane_macro};
    end else begin
      replica_next = {serve, 3'b000};
    end
  end

  kw_request_reg #(
    .WIDTH (8)
  ) u_request (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (clock_enable),
    .d      ({legendre_next, replica_next}),
    .q      ({l_en, l_we, r_en, r_we})
  );

endmodule
