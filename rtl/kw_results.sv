// ===========================================================================
// kw_results.sv  Result collector at the east end of the chain
// ===========================================================================

module kw_results #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic        start,
  output logic        done,

  input  logic [39:0] chain_data,
  output logic        chain_shift,

  output logic        res_valid,
  output logic [63:0] res_data,
  output logic [4:0]  res_tag,
  input  logic        res_ready
);

  localparam logic [4:0] RESULTS   = 5'(2 * LANES);
  localparam int         LANE_BITS = (LANES > 8) ? 4 : 3;

  // Lane at a chain position, west to east, in the order of the top level
  function automatic logic [3:0] chain_lane(input logic [3:0] position);
    logic [3:0] count;
    logic [3:0] lane_at;
    count   = 4'd0;
    lane_at = 4'd0;
    for (int column = 0; column < 3; column++) begin
      for (int lane = column; lane < LANES; lane += 3) begin
        if (count == position) begin
          lane_at = 4'(lane);
        end
        count = count + 4'd1;
      end
    end
    return lane_at;
  endfunction

  // -------------------------------------------------------------------------
  // Chain shift
  // -------------------------------------------------------------------------
  // The shift enable reaches every sum of every lane, so it comes from a
  // flop. It is decided a cycle ahead, while the prefetch register is
  // known to have room for the result that the shift brings.
  logic [4:0]           index;
  logic [3:0]           position;
  logic                 taken;
  logic                 free;
  logic                 held;
  logic                 held_next;
  logic                 load_output;
  logic [39:0]          held_sums;
  logic [LANE_BITS-1:0] held_lane;
  logic                 held_marked;
  logic [4:0]           index_next;

  // The chain leaves from its east end, unmarked before marked
  assign position = 4'(LANES - 1) - index[4:1];

  assign taken       = valid && res_ready;
  assign free        = !valid || res_ready;
  assign load_output = free && (held || chain_shift);
  assign held_next   = free ? held && chain_shift : held || chain_shift;
  assign index_next  = start ? 5'd0 : index + 5'(chain_shift);
  assign done        = taken && !held && index == RESULTS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index       <= RESULTS;
      chain_shift <= 1'b0;
      held        <= 1'b0;
    end else begin
      index       <= index_next;
      chain_shift <= index_next != RESULTS && !held_next;
      held        <= held_next;
    end
  end

  // -------------------------------------------------------------------------
  // Prefetch register
  // -------------------------------------------------------------------------
  // Every shifted result is written here. It counts as held only when the
  // output register could not take it.
  always_ff @(posedge clk) begin
    if (chain_shift) begin
      held_sums   <= chain_data;
      held_lane   <= LANE_BITS'(chain_lane(position));
      held_marked <= index[0];
    end
  end

  // -------------------------------------------------------------------------
  // Output register
  // -------------------------------------------------------------------------
  logic                 valid;
  logic                 valid_next;
  logic [39:0]          sums;
  logic [LANE_BITS-1:0] tag_lane;
  logic                 tag_marked;

  assign valid_next = load_output || (valid && !res_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid      <= 1'b0;
      sums       <= 40'd0;
      tag_lane   <= '0;
      tag_marked <= 1'b0;
    end else if (load_output) begin
      valid <= 1'b1;
      if (held) begin
        sums       <= held_sums;
        tag_lane   <= held_lane;
        tag_marked <= held_marked;
      end else begin
        sums       <= chain_data;
        tag_lane   <= LANE_BITS'(chain_lane(position));
        tag_marked <= index[0];
      end
    end else if (res_ready) begin
      valid <= 1'b0;
    end
  end

  // res_valid is a copy of valid that drops as soon as rst_n falls. Nothing
  // inside reads it, because its clear arrives between clk edges. Its reset
  // ends two edges before the core's, so it loads only once rst_n is high.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= valid_next && rst_n;
    end
  end

  // Sign extension is wiring, so every output bit still comes from a flop
  assign res_data = {{12{sums[39]}}, sums[39:20], {12{sums[19]}}, sums[19:0]};
  assign res_tag  = {4'(tag_lane), tag_marked};

endmodule
