// ===========================================================================
// kw_results.sv  Result collector at the east end of the chain
// ===========================================================================

module kw_results #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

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
  // Result register
  // -------------------------------------------------------------------------
  logic [4:0]           index;
  logic [3:0]           position;
  logic [39:0]          sums;
  logic [LANE_BITS-1:0] tag_lane;
  logic                 tag_marked;

  // The chain leaves from its east end, unmarked before marked
  assign position    = 4'(LANES - 1) - index[4:1];
  assign chain_shift = index != RESULTS && (!res_valid || res_ready);
  assign done        = res_valid && res_ready && index == RESULTS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index      <= RESULTS;
      res_valid  <= 1'b0;
      sums       <= 40'd0;
      tag_lane   <= '0;
      tag_marked <= 1'b0;
    end else begin
      if (start) begin
        index <= 5'd0;
      end else if (chain_shift) begin
        index <= index + 5'd1;
      end

      if (chain_shift) begin
        res_valid  <= 1'b1;
        sums       <= chain_data;
        tag_lane   <= LANE_BITS'(chain_lane(position));
        tag_marked <= index[0];
      end else if (res_ready) begin
        res_valid  <= 1'b0;
      end
    end
  end

  // Sign extension is wiring, so every output bit still comes from a flop
  assign res_data = {{12{sums[39]}}, sums[39:20], {12{sums[19]}}, sums[19:0]};
  assign res_tag  = {4'(tag_lane), tag_marked};

endmodule
