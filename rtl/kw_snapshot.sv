// ===========================================================================
// kw_snapshot.sv  Sample capture and pass read-out
// ===========================================================================

module kw_snapshot (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [1:0]  smp_i,
  input  logic [1:0]  smp_q,

  input  logic        capture_start,
  input  logic        capture_abort,
  output logic        capturing,
  output logic        capture_done,
  output logic [31:0] sample_count,
  output logic [31:0] capture_first,

  input  logic        pass_start,
  output logic        pass_done,
  output logic [2:0]  bus_valid,
  output logic [23:0] bus_pair,

  output logic [2:0]  s_en,
  output logic        s_we,
  output logic [9:0]  s_addr,
  output logic [63:0] s_wdata,
  input  logic [63:0] s_rdata0,
  input  logic [63:0] s_rdata1,
  input  logic [63:0] s_rdata2
);

  localparam logic [15:0] LAST_SAMPLE = 16'd40919;
  localparam logic [14:0] LAST_PAIR   = 15'd20459;

  function automatic logic [2:0] macro_enable(input logic [1:0] macro);
    return 3'b001 << macro;
  endfunction

  // -------------------------------------------------------------------------
  // Sample input
  // -------------------------------------------------------------------------
  logic       valid_in;
  logic       valid_before;
  logic [3:0] sample_in;
  logic       take;

  // Reset high, so a pulse that is high when the reset ends is not counted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in     <= 1'b1;
      valid_before <= 1'b1;
    end else begin
      valid_in     <= smp_valid;
      valid_before <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    sample_in <= {smp_i, smp_q};
  end

  assign take = valid_in && !valid_before;

  // Sample count
  // The count is incremented in two 16-bit halves. The carry into the upper
  // half is decided one sample ahead (low_wraps is set while the lower half
  // reads all ones), which keeps a 32-bit ripple off the take path.
  logic low_wraps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 32'd0;
      low_wraps    <= 1'b0;
    end else if (take) begin
      sample_count[15:0] <= sample_count[15:0] + 16'd1;
      low_wraps          <= sample_count[15:0] == 16'hFFFE;
      if (low_wraps) begin
        sample_count[31:16] <= sample_count[31:16] + 16'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Capture
  // -------------------------------------------------------------------------
  logic [15:0] sample_index;
  logic        flush;
  logic        store;
  logic        word_end;

  // After the last sample, zero nibbles are shifted in one per cycle until
  // the half-full last word sits in the low half of the write data.
  assign store    = capturing && (take || flush);
  assign word_end = store && sample_index[3:0] == 4'hf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing     <= 1'b0;
      capture_done  <= 1'b0;
      flush         <= 1'b0;
      sample_index  <= 16'd0;
      capture_first <= 32'd0;
    end else begin
      capture_done <= 1'b0;
      if (capture_abort) begin
        capturing <= 1'b0;
        flush     <= 1'b0;
      end else if (capture_start) begin
        capturing    <= 1'b1;
        flush        <= 1'b0;
        sample_index <= 16'd0;
      end else if (store) begin
        sample_index <= sample_index + 16'd1;
        if (!flush && sample_index == 16'd0) begin
          capture_first <= sample_count;
        end
        if (!flush && sample_index == LAST_SAMPLE) begin
          flush <= 1'b1;
        end
        if (flush && word_end) begin
          capturing    <= 1'b0;
          flush        <= 1'b0;
          capture_done <= 1'b1;
        end
      end
    end
  end

  // The write data register is also the packing shift register. Sample 0
  // of a word enters at the top and ends in bits 3 to 0.
  always_ff @(posedge clk) begin
    if (store) begin
      s_wdata <= {flush ? 4'h0 : sample_in, s_wdata[63:4]};
    end
  end

  // -------------------------------------------------------------------------
  // Pass read sequence
  // -------------------------------------------------------------------------
  logic        reading;
  logic [14:0] pair_index;
  logic        read_issue;

  assign read_issue = reading && pair_index[2:0] == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      pair_index <= 15'd0;
    end else if (pass_start) begin
      reading    <= 1'b1;
      pair_index <= 15'd0;
    end else if (reading) begin
      pair_index <= pair_index + 15'd1;
      if (pair_index == LAST_PAIR) begin
        reading <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // SRAM access
  // -------------------------------------------------------------------------
  logic [13:0] request_next;

  always_comb begin
    if (word_end && !capture_abort) begin
      request_next = {macro_enable(sample_index[15:14]), 1'b1, sample_index[13:4]};
    end else if (read_issue) begin
      request_next = {macro_enable(pair_index[14:13]), 1'b0, pair_index[12:3]};
    end else begin
      request_next = {3'b000, 1'b0, s_addr};
    end
  end

  kw_request_reg #(
    .WIDTH (14)
  ) u_request (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      (request_next),
    .q      ({s_en, s_we, s_addr})
  );

  // -------------------------------------------------------------------------
  // Read data alignment
  // -------------------------------------------------------------------------
  // A word read in cycle t arrives in cycle t+2, so each pair's position
  // travels three stages from its read decision to the bus register.
  logic [2:0] pair_valid;
  logic [2:0] pair_last;
  logic [2:0] pair_slot [3];
  logic [1:0] pair_macro [3];
  logic       bus_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 3'b000;
      pair_last  <= 3'b000;
      bus_last   <= 1'b0;
      pass_done  <= 1'b0;
    end else begin
      pair_valid <= {pair_valid[1:0], reading};
      pair_last  <= {pair_last[1:0], reading && pair_index == LAST_PAIR};
      bus_last   <= pair_valid[2] && pair_last[2];
      pass_done  <= bus_last;
    end
  end

  always_ff @(posedge clk) begin
    pair_slot[0]  <= pair_index[2:0];
    pair_macro[0] <= pair_index[14:13];
    for (int stage = 1; stage < 3; stage++) begin
      pair_slot[stage]  <= pair_slot[stage-1];
      pair_macro[stage] <= pair_macro[stage-1];
    end
  end

  logic [63:0] read_word;
  logic [7:0]  read_pair;

  always_comb begin
    case (pair_macro[2])
      2'd0:    read_word = s_rdata0;
      2'd1:    read_word = s_rdata1;
      default: read_word = s_rdata2;
    endcase
  end

  assign read_pair = read_word[8*pair_slot[2] +: 8];

  // -------------------------------------------------------------------------
  // Sample bus, one register copy per lane column
  // -------------------------------------------------------------------------
  for (genvar column = 0; column < 3; column++) begin : g_bus
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bus_valid[column] <= 1'b0;
      end else begin
        bus_valid[column] <= pair_valid[2];
      end
    end

    always_ff @(posedge clk) begin
      bus_pair[8*column +: 8] <= read_pair;
    end
  end

endmodule
