// ===========================================================================
// kw_lane.sv  Correlator lane with carrier and code NCOs
// ===========================================================================

module kw_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        run,
  input  logic        prepare,
  output logic        ready,

  input  logic        cfg_we,
  input  logic [3:0]  cfg_lane,
  input  logic [1:0]  cfg_offset,
  input  logic [31:0] cfg_wdata,

  input  logic        bus_valid,
  input  logic [7:0]  bus_pair,

  output logic        rep_req,
  output logic [8:0]  rep_word,
  input  logic        rep_ack,
  input  logic [63:0] rep_rdata,

  input  logic        chain_shift,
  input  logic [39:0] chain_in,
  output logic [39:0] chain_out
);

  localparam logic [8:0] WORDS       = 9'd320;
  localparam logic [2:0] FILL_LOAD   = 3'd5;
  localparam logic [2:0] FILL_SHIFTS = 3'd4;

  // -------------------------------------------------------------------------
  // Lane clock
  // -------------------------------------------------------------------------
  logic cfg_hit;
  logic lane_enable;
  logic gclk;

  assign cfg_hit     = cfg_we && (cfg_lane == 4'(LANE));
  assign lane_enable = run | cfg_hit;

  kw_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // -------------------------------------------------------------------------
  // NCO settings
  // -------------------------------------------------------------------------
  // Each settings word and each wide register with a load enable has its own
  // gate on the free clock in place of a hold multiplexer on every flop. The
  // enables that can be high with the lane clock stopped are qualified by
  // the lane enable, so every register still changes only on a lane edge.
  logic        carr_freq_clock;
  logic        code_freq_clock;
  logic        code_frac_clock;
  logic [31:0] carr_freq;
  logic [31:0] code_freq;
  logic [31:0] code_frac;

  kw_clock_gate u_carr_freq_gate (
    .clk         (clk),
    .enable      (cfg_hit && cfg_offset == 2'd0),
    .test_enable (scan_en),
    .gclk        (carr_freq_clock)
  );

  kw_clock_gate u_code_freq_gate (
    .clk         (clk),
    .enable      (cfg_hit && cfg_offset == 2'd1),
    .test_enable (scan_en),
    .gclk        (code_freq_clock)
  );

  kw_clock_gate u_code_frac_gate (
    .clk         (clk),
    .enable      (cfg_hit && cfg_offset == 2'd2),
    .test_enable (scan_en),
    .gclk        (code_frac_clock)
  );

  always_ff @(posedge carr_freq_clock) begin
    carr_freq <= cfg_wdata;
  end

  always_ff @(posedge code_freq_clock) begin
    code_freq <= cfg_wdata;
  end

  always_ff @(posedge code_frac_clock) begin
    code_frac <= cfg_wdata;
  end

  // -------------------------------------------------------------------------
  // Replica word fetch
  // -------------------------------------------------------------------------
  logic [8:0]  word_pointer;
  logic        next_full;
  logic [63:0] next_word;
  logic [63:0] current_word;
  logic [4:0]  chip_index;
  logic [2:0]  fill_count;
  logic        fill_shift;
  logic        shift;
  logic        load_current;

  assign rep_word = word_pointer;

  assign fill_shift   = fill_count != 3'd0 && fill_count != FILL_LOAD;
  assign load_current = (fill_count == FILL_LOAD && next_full) || (shift && chip_index == 5'd31);

  // The pointer rests at WORDS outside a pass, so no word is fetched before
  // the first prepare and none past the end of the lane's replica.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rep_req      <= 1'b0;
      word_pointer <= WORDS;
      next_full    <= 1'b0;
    end else if (prepare) begin
      rep_req      <= 1'b0;
      word_pointer <= 9'd0;
      next_full    <= 1'b0;
    end else if (rep_ack) begin
      rep_req      <= 1'b0;
      word_pointer <= word_pointer + 9'd1;
      next_full    <= 1'b1;
    end else begin
      if (!rep_req && !next_full && word_pointer != WORDS) begin
        rep_req <= 1'b1;
      end
      if (load_current) begin
        next_full <= 1'b0;
      end
    end
  end

  // Word buffers
  logic next_word_clock;
  logic current_word_clock;

  kw_clock_gate u_next_word_gate (
    .clk         (clk),
    .enable      (rep_ack && lane_enable),
    .test_enable (scan_en),
    .gclk        (next_word_clock)
  );

  kw_clock_gate u_current_word_gate (
    .clk         (clk),
    .enable      (load_current && lane_enable),
    .test_enable (scan_en),
    .gclk        (current_word_clock)
  );

  always_ff @(posedge next_word_clock) begin
    next_word <= rep_rdata;
  end

  always_ff @(posedge current_word_clock) begin
    current_word <= next_word;
  end

  // Fill: word 0 into the current buffer, then chips 0 to 3 into the window
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= 3'd0;
      ready      <= 1'b0;
    end else if (prepare) begin
      fill_count <= FILL_LOAD;
      ready      <= 1'b0;
    end else begin
      if (fill_count == FILL_LOAD) begin
        if (next_full) begin
          fill_count <= FILL_SHIFTS;
        end
      end else if (fill_count != 3'd0) begin
        fill_count <= fill_count - 3'd1;
      end
      if (fill_count == 3'd0 && next_full) begin
        ready <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Chip window, {marked, value} of chips k, k+1 and k+2
  // -------------------------------------------------------------------------
  logic [1:0] chip_k0;
  logic [1:0] chip_k1;
  logic [1:0] chip_k2;

  always_ff @(posedge gclk) begin
    if (fill_count == FILL_LOAD) begin
      chip_index <= 5'd0;
    end else if (shift) begin
      chip_index <= chip_index + 5'd1;
    end
    if (shift) begin
      chip_k0 <= chip_k1;
      chip_k1 <= chip_k2;
      chip_k2 <= current_word[2*chip_index +: 2];
    end
  end

  // -------------------------------------------------------------------------
  // Stage 1: sample pair and NCO step
  // -------------------------------------------------------------------------
  // The NCOs step in the cycle that the pair is on the bus and hand their
  // carries and carrier indexes to stage 2 in registers, so that the window
  // shift and the word buffer loads start from a flop and not from a 32-bit
  // carry chain.
  logic [31:1] carr_phase;
  logic [31:0] carr_phase_odd;
  logic [31:0] code_fraction;
  logic [32:0] code_odd;
  logic [32:0] code_next;

  // CODE_FREQ stays below 2^31, so the pair step 2 CODE_FREQ fits 32 bits
  // and its carry is the one chip shift of the pair. The carrier phase
  // moves by 2 CARR_FREQ a pair, so its bit 0 is always zero.
  assign carr_phase_odd = {carr_phase, 1'b0} + carr_freq;
  assign code_odd       = {1'b0, code_fraction} + {1'b0, code_freq};
  assign code_next      = {1'b0, code_fraction} + {1'b0, code_freq[30:0], 1'b0};

  logic nco_clock;

  kw_clock_gate u_nco_gate (
    .clk         (clk),
    .enable      ((prepare || bus_valid) && lane_enable),
    .test_enable (scan_en),
    .gclk        (nco_clock)
  );

  always_ff @(posedge nco_clock) begin
    if (prepare) begin
      carr_phase    <= 31'd0;
      code_fraction <= code_frac;
    end else begin
      carr_phase    <= carr_phase + carr_freq[30:0];
      code_fraction <= code_next[31:0];
    end
  end

  logic       valid_1;
  logic [7:0] pair_1;
  logic [2:0] index_even;
  logic [2:0] index_odd;
  logic       odd_advance;
  logic       pair_advance;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= bus_valid;
    end
  end

  always_ff @(posedge gclk) begin
    pair_1       <= bus_pair;
    index_even   <= carr_phase[31:29];
    index_odd    <= carr_phase_odd[31:29];
    odd_advance  <= code_odd[32];
    pair_advance <= code_next[32];
  end

  assign shift = fill_shift || (valid_1 && pair_advance);

  // -------------------------------------------------------------------------
  // Stage 2: mix and despread
  // -------------------------------------------------------------------------
  function automatic logic signed [4:0] level(input logic [1:0] value, input logic negate);
    logic signed [4:0] magnitude;
    magnitude = value[0] ? 5'sd3 : 5'sd1;
    return (value[1] ^ negate) ? -magnitude : magnitude;
  endfunction

  // |cos| is 2 where index bits 1 and 0 agree, else |sin| is 2. The chip
  // sign is folded into the carrier signs.
  function automatic logic signed [9:0] mix(input logic [3:0] sample, input logic [2:0] index,
                                            input logic chip_value);
    logic              large_cos;
    logic              cos_negative;
    logic              sin_negative;
    logic signed [4:0] i_cos;
    logic signed [4:0] q_sin;
    logic signed [4:0] q_cos;
    logic signed [4:0] i_sin;
    logic signed [4:0] mixed_i;
    logic signed [4:0] mixed_q;

    large_cos    = index[1] ~^ index[0];
    cos_negative = index[2] ^ index[1] ^ chip_value;
    sin_negative = index[2] ^ chip_value;

    i_cos = level(sample[3:2], cos_negative);
    q_sin = level(sample[1:0], sin_negative);
    q_cos = level(sample[1:0], cos_negative);
    i_sin = level(sample[3:2], !sin_negative);

    mixed_i = large_cos ? (i_cos <<< 1) + q_sin : i_cos + (q_sin <<< 1);
    mixed_q = large_cos ? (q_cos <<< 1) + i_sin : q_cos + (i_sin <<< 1);
    return {mixed_q, mixed_i};
  endfunction

  logic [1:0]        chip_odd;
  logic signed [4:0] mixed_i [2];
  logic signed [4:0] mixed_q [2];
  logic signed [3:0] term_i [2];
  logic signed [3:0] term_q [2];
  logic [1:0]        add_marked;
  logic [1:0]        add_unmarked;

  assign chip_odd = odd_advance ? chip_k1 : chip_k0;

  assign {mixed_q[0], mixed_i[0]} = mix(pair_1[3:0], index_even, chip_k0[0]);
  assign {mixed_q[1], mixed_i[1]} = mix(pair_1[7:4], index_odd, chip_odd[0]);

  // Every mixed value is odd, so the terms are kept without their bit 0
  always_ff @(posedge gclk) begin
    for (int sample = 0; sample < 2; sample++) begin
      term_i[sample] <= mixed_i[sample][4:1];
      term_q[sample] <= mixed_q[sample][4:1];
    end
  end

  // Sum selection by the marked flags
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      add_marked   <= 2'b00;
      add_unmarked <= 2'b00;
    end else begin
      add_marked   <= {valid_1 & chip_odd[1], valid_1 & chip_k0[1]};
      add_unmarked <= {valid_1 & !chip_odd[1], valid_1 & !chip_k0[1]};
    end
  end

  // -------------------------------------------------------------------------
  // Stage 3: sums, also the result chain
  // -------------------------------------------------------------------------
  logic signed [19:0] marked_i;
  logic signed [19:0] marked_q;
  logic signed [19:0] unmarked_i;
  logic signed [19:0] unmarked_q;

  function automatic logic signed [19:0] gated(input logic signed [3:0] term, input logic enable);
    logic signed [4:0] value;
    value = {term, 1'b1};
    return enable ? 20'(value) : 20'sd0;
  endfunction

  always_ff @(posedge gclk) begin
    if (prepare) begin
      marked_i   <= 20'sd0;
      marked_q   <= 20'sd0;
      unmarked_i <= 20'sd0;
      unmarked_q <= 20'sd0;
    end else if (chain_shift) begin
      unmarked_i <= marked_i;
      unmarked_q <= marked_q;
      marked_i   <= chain_in[19:0];
      marked_q   <= chain_in[39:20];
    end else begin
      marked_i   <= marked_i + gated(term_i[0], add_marked[0]) + gated(term_i[1], add_marked[1]);
      marked_q   <= marked_q + gated(term_q[0], add_marked[0]) + gated(term_q[1], add_marked[1]);
      unmarked_i <= unmarked_i + gated(term_i[0], add_unmarked[0]) + gated(term_i[1], add_unmarked[1]);
      unmarked_q <= unmarked_q + gated(term_q[0], add_unmarked[0]) + gated(term_q[1], add_unmarked[1]);
    end
  end

  assign chain_out = {unmarked_q, unmarked_i};

endmodule
