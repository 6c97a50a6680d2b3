// ===========================================================================
// kw_msg_rx.sv  Key message receiver with length and range checks
// ===========================================================================

module kw_msg_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  input  logic         msg_valid,
  input  logic [31:0]  msg_data,
  input  logic         msg_last,
  output logic         msg_ready,

  input  logic         finish,
  output logic         first,
  output logic         last,
  output logic [1:0]   error,

  output logic [127:0] seed,
  output logic [63:0]  epoch,
  output logic [31:0]  header,

  output logic         sig_we,
  output logic [3:0]   sig_addr,
  output logic [31:0]  sig_wdata
);

  localparam logic [1:0] ERROR_NONE   = 2'd0;
  localparam logic [1:0] ERROR_LENGTH = 2'd1;
  localparam logic [1:0] ERROR_RANGE  = 2'd2;

  // Word index of the last word, and the index that stands for every word
  // after it
  localparam logic [4:0] WORD_LAST = 5'd22;
  localparam logic [4:0] WORD_OVER = 5'd23;

  // Word k of the group order n, most significant first
  function automatic logic [31:0] order_word(input logic [2:0] index);
    case (index)
      3'd0:    return 32'hFFFFFFFF;
      3'd1:    return 32'h00000000;
      3'd2:    return 32'hFFFFFFFF;
      3'd3:    return 32'hFFFFFFFF;
      3'd4:    return 32'hBCE6FAAD;
      3'd5:    return 32'hA7179E84;
      3'd6:    return 32'hF3B9CAC2;
      default: return 32'hFC632551;
    endcase
  endfunction

  // ===========================================================================
  // Port registers
  // ===========================================================================
  // Inputs arrive 4.4 ns into the cycle and go straight into flops
  logic        take;
  logic [31:0] word;
  logic        word_last;
  logic        waiting;
  logic        ready;
  logic        ready_next;
  logic        handshake_last;

  assign handshake_last = msg_valid && ready && msg_last;
  assign ready_next     = !(handshake_last || (waiting && !finish));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take      <= 1'b0;
      word_last <= 1'b0;
    end else begin
      take      <= msg_valid && ready;
      word_last <= msg_last;
    end
  end

  always_ff @(posedge clk) begin
    word <= msg_data;
  end

  // Ready stays low from a last word until the message is finished
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      ready   <= 1'b0;
    end else begin
      waiting <= handshake_last || (waiting && !finish);
      ready   <= ready_next;
    end
  end

  // msg_ready is a copy of ready that drops as soon as rst_n falls. Nothing
  // inside reads it, because its clear arrives between clk edges. Its reset
  // ends two edges before the core's, so it loads only once rst_n is high.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      msg_ready <= 1'b0;
    end else begin
      msg_ready <= ready_next && rst_n;
    end
  end

  // ===========================================================================
  // Word counter
  // ===========================================================================
  logic [4:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (take && word_last) begin
      count <= '0;
    end else if (take && (count != WORD_OVER)) begin
      count <= count + 5'd1;
    end
  end

  // ===========================================================================
  // Fields
  // ===========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header <= '0;
    end else if (take && (count == 5'd0)) begin
      header <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      case (count)
        5'd1:    seed[127:96] <= word;
        5'd2:    seed[95:64]  <= word;
        5'd3:    seed[63:32]  <= word;
        5'd4:    seed[31:0]   <= word;
        5'd5:    epoch[63:32] <= word;
        5'd6:    epoch[31:0]  <= word;
        default: ;
      endcase
    end
  end

  // r is words 7 to 14 and s words 15 to 22, at sig_addr 0 to 15
  logic signature_word;

  assign signature_word = (count >= 5'd7) && (count <= WORD_LAST);

  assign sig_we    = take && signature_word;
  assign sig_addr  = count[3:0] + 4'd9;
  assign sig_wdata = word;

  // ===========================================================================
  // Range check, most significant word first
  // ===========================================================================
  // Per field: less than n so far, equal to n so far, nonzero so far. A
  // field passes when it ends below n and nonzero.
  logic [2:0]  field_index;
  logic        field_begin;
  logic [31:0] limit;
  logic        word_below;
  logic        word_equal;
  logic        below;
  logic        equal;
  logic        nonzero;
  logic        below_next;
  logic        equal_next;
  logic        nonzero_next;
  logic        field_ok;
  logic        r_bad;

  assign field_index = sig_addr[2:0];
  assign field_begin = field_index == 3'd0;
  assign limit       = order_word(field_index);
  assign word_below  = word < limit;
  assign word_equal  = word == limit;

  assign below_next   = (below && !field_begin) || ((equal || field_begin) && word_below);
  assign equal_next   = (equal || field_begin) && word_equal;
  assign nonzero_next = (nonzero && !field_begin) || (word != '0);
  assign field_ok     = below_next && nonzero_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      below   <= 1'b0;
      equal   <= 1'b0;
      nonzero <= 1'b0;
    end else if (take && signature_word) begin
      below   <= below_next;
      equal   <= equal_next;
      nonzero <= nonzero_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_bad <= 1'b0;
    end else if (take && (count == 5'd14)) begin
      r_bad <= !field_ok;
    end
  end

  // ===========================================================================
  // Message events
  // ===========================================================================
  logic [1:0] end_error;

  always_comb begin
    if (count != WORD_LAST) begin
      end_error = ERROR_LENGTH;
    end else if (r_bad || !field_ok) begin
      end_error = ERROR_RANGE;
    end else begin
      end_error = ERROR_NONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      last  <= 1'b0;
      error <= ERROR_NONE;
    end else begin
      first <= take && (count == 5'd0);
      last  <= take && word_last;
      error <= (take && word_last) ? end_error : ERROR_NONE;
    end
  end

endmodule
