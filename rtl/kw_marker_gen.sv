// ===========================================================================
// kw_marker_gen.sv  Column-serial AES-128 marker block generator
// ===========================================================================

module kw_marker_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] seed,
  input  logic [63:0]  epoch,
  input  logic         req,
  input  logic [31:0]  period,
  input  logic [7:0]   prn,
  input  logic [15:0]  block,
  output logic         busy,
  output logic         done,
  output logic [31:0]  flags,
  output logic [31:0]  values
);

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------
  logic clock_enable;
  logic gated_clk;

  assign clock_enable = req | busy;

  kw_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // -------------------------------------------------------------------------
  // Step counter
  // -------------------------------------------------------------------------
  // Step s is column s mod 4 of round s div 4 + 1. Registers on gated_clk
  // have no hold term, because the gate gives them no edge while idle.
  logic [5:0] step;
  logic [1:0] column_index;
  logic       final_round;
  logic       last_step;

  assign column_index = step[1:0];
  assign final_round  = step[5:2] == 4'd9;
  assign last_step    = busy & (step == 6'd39);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (req) begin
      busy <= 1'b1;
      step <= '0;
    end else begin
      busy <= step != 6'd39;
      step <= step + 6'd1;
    end
  end

  // Done runs on the free clock so that it clears in the cycle after
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= last_step & !req;
    end
  end

  // -------------------------------------------------------------------------
  // Round constant
  // -------------------------------------------------------------------------
  logic [7:0] rcon;

  always_comb begin
    case (step[5:2])
      4'd0:    rcon = 8'h01;
      4'd1:    rcon = 8'h02;
      4'd2:    rcon = 8'h04;
      4'd3:    rcon = 8'h08;
      4'd4:    rcon = 8'h10;
      4'd5:    rcon = 8'h20;
      4'd6:    rcon = 8'h40;
      4'd7:    rcon = 8'h80;
      4'd8:    rcon = 8'h1b;
      default: rcon = 8'h36;
    endcase
  end

  // -------------------------------------------------------------------------
  // Key schedule
  // -------------------------------------------------------------------------
  // The last four key words shift through key_word, oldest in entry 0, and
  // each step appends the word that its column adds.
  logic [31:0] key_word [4];
  logic [31:0] key_rotated;
  logic [31:0] key_substituted;
  logic [31:0] key_next;

  assign key_rotated = {key_word[3][23:0], key_word[3][31:24]};

  for (genvar i = 0; i < 4; i++) begin : g_key_sbox
    kw_aes_sbox u_sbox (
      .data   (key_rotated[8*i +: 8]),
      .result (key_substituted[8*i +: 8])
    );
  end

  always_comb begin
    if (column_index == 2'd0) begin
      key_next = key_word[0] ^ key_substituted ^ {rcon, 24'h0};
    end else begin
      key_next = key_word[0] ^ key_word[3];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (req) begin
      key_word[0] <= seed[127:96];
      key_word[1] <= seed[95:64];
      key_word[2] <= seed[63:32];
      key_word[3] <= seed[31:0];
    end else begin
      key_word[0] <= key_word[1];
      key_word[1] <= key_word[2];
      key_word[2] <= key_word[3];
      key_word[3] <= key_next;
    end
  end

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------
  // The state shifts one column toward entry 0 each step and the new column
  // enters at entry 3. ShiftRows reads bytes that have already left entry 0
  // by then, so rows 1 to 3 keep the last 3, 2 and 1 bytes that left it.
  logic [127:0] counter_block;
  logic [127:0] first_state;
  logic [31:0]  state [4];
  logic [7:0]   row1_delay [3];
  logic [7:0]   row2_delay [2];
  logic [7:0]   row3_delay;
  logic [31:0]  column_next;

  assign counter_block = {epoch, period, prn, 8'h00, block};
  assign first_state   = counter_block ^ seed;

  always_ff @(posedge gated_clk) begin
    if (req) begin
      state[0] <= first_state[127:96];
      state[1] <= first_state[95:64];
      state[2] <= first_state[63:32];
      state[3] <= first_state[31:0];
    end else begin
      state[0] <= state[1];
      state[1] <= state[2];
      state[2] <= state[3];
      state[3] <= column_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    row1_delay[0] <= state[0][23:16];
    row1_delay[1] <= row1_delay[0];
    row1_delay[2] <= row1_delay[1];
    row2_delay[0] <= state[0][15:8];
    row2_delay[1] <= row2_delay[0];
    row3_delay    <= state[0][7:0];
  end

  // -------------------------------------------------------------------------
  // Column step
  // -------------------------------------------------------------------------
  logic [31:0] shifted;
  logic [31:0] substituted;
  logic [31:0] mixed;

  assign shifted[31:24] = state[0][31:24];
  assign shifted[23:16] = column_index == 2'd3 ? row1_delay[2] : state[1][23:16];
  assign shifted[15:8]  = column_index[1] ? row2_delay[1] : state[2][15:8];
  assign shifted[7:0]   = column_index != 2'd0 ? row3_delay : state[3][7:0];

  for (genvar i = 0; i < 4; i++) begin : g_state_sbox
    kw_aes_sbox u_sbox (
      .data   (shifted[8*i +: 8]),
      .result (substituted[8*i +: 8])
    );
  end

  function automatic logic [7:0] xtime(input logic [7:0] a);
    xtime = {a[6:0], 1'b0} ^ (8'h1b & {8{a[7]}});
  endfunction

  // Row r takes 2 a(r) + 3 a(r+1) + a(r+2) + a(r+3), row 0 in the top byte
  for (genvar row = 0; row < 4; row++) begin : g_mix
    localparam int B0 = 24 - 8 * row;
    localparam int B1 = 24 - 8 * ((row + 1) % 4);
    localparam int B2 = 24 - 8 * ((row + 2) % 4);
    localparam int B3 = 24 - 8 * ((row + 3) % 4);

    assign mixed[B0 +: 8] = xtime(substituted[B0 +: 8] ^ substituted[B1 +: 8])
                          ^ substituted[B1 +: 8] ^ substituted[B2 +: 8] ^ substituted[B3 +: 8];
  end

  assign column_next = (final_round ? substituted : mixed) ^ key_next;

  // -------------------------------------------------------------------------
  // Marker flags
  // -------------------------------------------------------------------------
  logic [127:0] cipher;

  assign cipher = {state[0], state[1], state[2], state[3]};

  for (genvar chip = 0; chip < 32; chip++) begin : g_chip
    assign flags[chip]  = cipher[126-4*chip -: 3] == 3'd0;
    assign values[chip] = cipher[127-4*chip];
  end

endmodule
