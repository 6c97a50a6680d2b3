// ===========================================================================
// kw_regs.sv  Register file, lane settings and APB windows
// ===========================================================================

module kw_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [13:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  input  logic [31:0] status,
  input  logic        processing,
  output logic        ctrl_capture,
  input  logic        evt_capture_done,
  input  logic        evt_msg_done,
  output logic        irq,

  input  logic [31:0] sample_count,
  input  logic [31:0] capture_first,
  input  logic [31:0] pass_cycles,
  input  logic [31:0] verify_cycles,
  input  logic [31:0] verify_modmuls,
  input  logic [31:0] modmul_cycles,
  input  logic [31:0] msg_header,

  output logic        cfg_we,
  output logic [3:0]  cfg_lane,
  output logic [1:0]  cfg_offset,
  output logic [31:0] cfg_wdata,

  input  logic [3:0]  exp_lane,
  output logic [13:0] exp_phi,
  output logic [31:0] exp_period,
  output logic [13:0] exp_weil,
  output logic [13:0] exp_insert,
  output logic [7:0]  exp_prn,
  output logic        exp_flip,

  output logic        key_we,
  output logic [4:0]  key_addr,
  output logic [31:0] key_wdata,

  output logic        leg_req,
  output logic        leg_write,
  output logic [8:0]  leg_addr,
  output logic [31:0] leg_wdata,
  input  logic        leg_ack,
  input  logic [31:0] leg_rdata
);

  // Register indices (word address 0x000 to 0x02C)
  localparam logic [3:0] REG_ID             = 4'd0;
  localparam logic [3:0] REG_CTRL           = 4'd1;
  localparam logic [3:0] REG_STATUS         = 4'd2;
  localparam logic [3:0] REG_IRQ_STATUS     = 4'd3;
  localparam logic [3:0] REG_IRQ_ENABLE     = 4'd4;
  localparam logic [3:0] REG_SAMPLE_COUNT   = 4'd5;
  localparam logic [3:0] REG_CAPTURE_FIRST  = 4'd6;
  localparam logic [3:0] REG_PASS_CYCLES    = 4'd7;
  localparam logic [3:0] REG_VERIFY_CYCLES  = 4'd8;
  localparam logic [3:0] REG_VERIFY_MODMULS = 4'd9;
  localparam logic [3:0] REG_MODMUL_CYCLES  = 4'd10;
  localparam logic [3:0] REG_MSG_HEADER     = 4'd11;

  // Lane window word offsets
  localparam logic [2:0] LANE_CODE_PHASE  = 3'd3;
  localparam logic [2:0] LANE_CODE_PERIOD = 3'd4;
  localparam logic [2:0] LANE_WEIL        = 3'd5;
  localparam logic [2:0] LANE_PRN         = 3'd6;

  localparam logic [31:0] ID_VALUE = {16'h4B41, 8'h01, 8'(LANES)};

  // ===========================================================================
  // Decode, in the cycle of req_valid
  // ===========================================================================
  logic [11:0] word;
  logic        hit_register;
  logic        hit_lane;
  logic        hit_key;
  logic        hit_legendre;
  logic        register_read_only;
  logic        lane_in_range;
  logic        decode_error;

  assign word = req_addr[13:2];

  assign hit_register       = (word[11:4] == 8'h00) && (word[3:0] <= REG_MSG_HEADER);
  assign lane_in_range      = 32'(word[6:3]) < LANES;
  assign hit_lane           = (word[11:7] == 5'b00001) && lane_in_range && (word[2:0] != 3'd7);
  assign hit_key            = (word[11:5] == 7'b0001000) && (word[4:0] < 5'd24);
  assign hit_legendre       = word[11:9] == 3'b100;
  assign register_read_only = (word[3:0] != REG_CTRL) && (word[3:0] != REG_IRQ_STATUS) && (word[3:0] != REG_IRQ_ENABLE);

  assign decode_error = !(hit_register || hit_lane || hit_key || hit_legendre)
                     || (hit_register && req_write && register_read_only);

  // ===========================================================================
  // Request stage, one cycle after req_valid
  // ===========================================================================
  logic        active;
  logic        active_write;
  logic [8:0]  active_word;
  logic [31:0] active_wdata;
  logic        active_register;
  logic        active_nco;
  logic        active_setting;
  logic        active_key;
  logic        active_legendre;
  logic        active_error;
  logic        legendre_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      active_register <= 1'b0;
      active_nco      <= 1'b0;
      active_setting  <= 1'b0;
      active_key      <= 1'b0;
      active_legendre <= 1'b0;
      active_error    <= 1'b0;
    end else begin
      active          <= req_valid;
      active_register <= req_valid && hit_register && !decode_error;
      active_nco      <= req_valid && hit_lane && (word[2:0] < LANE_CODE_PHASE);
      active_setting  <= req_valid && hit_lane && (word[2:0] >= LANE_CODE_PHASE);
      active_key      <= req_valid && hit_key;
      active_legendre <= req_valid && hit_legendre;
      active_error    <= req_valid && decode_error;
    end
  end

  // Address and data of the request in flight, held until the next one
  always_ff @(posedge clk) begin
    if (req_valid) begin
      active_write <= req_write;
      active_word  <= word[8:0];
      active_wdata <= req_wdata;
    end
  end

  // The processing lock is checked in the cycle that carries the effect.
  // A write therefore never lands in the cycle of verify_start or
  // expand_start.
  logic blocked;
  logic write_ok;
  logic register_write;
  logic setting_write;
  logic legendre_go;

  assign blocked        = processing && (active_legendre || (active_write && (active_nco || active_setting || active_key)));
  assign write_ok       = active_write && !processing;
  assign register_write = active_register && active_write;
  assign setting_write  = active_setting && write_ok;
  assign legendre_go    = active_legendre && !processing;

  // ===========================================================================
  // Pulses to the units
  // ===========================================================================
  assign ctrl_capture = register_write && (active_word[3:0] == REG_CTRL) && active_wdata[0];

  assign cfg_we     = active_nco && write_ok;
  assign cfg_lane   = active_word[6:3];
  assign cfg_offset = active_word[1:0];
  assign cfg_wdata  = active_wdata;

  assign key_we    = active_key && write_ok;
  assign key_addr  = active_word[4:0];
  assign key_wdata = active_wdata;

  assign leg_req   = legendre_go;
  assign leg_write = active_write;
  assign leg_addr  = active_word[8:0];
  assign leg_wdata = active_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      legendre_wait <= 1'b0;
    end else if (legendre_go) begin
      legendre_wait <= 1'b1;
    end else if (leg_ack) begin
      legendre_wait <= 1'b0;
    end
  end

  // ===========================================================================
  // Interrupt
  // ===========================================================================
  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic [1:0] irq_set;
  logic [1:0] irq_clear;

  assign irq_set   = {evt_msg_done, evt_capture_done};
  assign irq_clear = (register_write && (active_word[3:0] == REG_IRQ_STATUS)) ? active_wdata[1:0] : 2'b00;

  // Set wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (register_write && (active_word[3:0] == REG_IRQ_ENABLE)) begin
      irq_enable <= active_wdata[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // ===========================================================================
  // Lane settings for the code expander
  // ===========================================================================
  logic [13:0] lane_phi    [LANES];
  logic [31:0] lane_period [LANES];
  logic [13:0] lane_weil   [LANES];
  logic [13:0] lane_insert [LANES];
  logic [7:0]  lane_prn    [LANES];
  logic        lane_flip   [LANES];

  // Every stored word has a clock gate of its own that opens only for an
  // accepted write to that word, so the flops load without an enable. The
  // core reset still clears them asynchronously.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        selected;
    logic [3:0]  store;
    logic [3:0]  store_clk;
    logic [13:0] phi;
    logic [31:0] period;
    logic [13:0] weil;
    logic [13:0] insert;
    logic [7:0]  prn;
    logic        flip;

    assign selected = setting_write && (active_word[6:3] == 4'(lane));

    assign store[0] = selected && (active_word[2:0] == LANE_CODE_PHASE);
    assign store[1] = selected && (active_word[2:0] == LANE_CODE_PERIOD);
    assign store[2] = selected && (active_word[2:0] == LANE_WEIL);
    assign store[3] = selected && (active_word[2:0] == LANE_PRN);

    for (genvar index = 0; index < 4; index++) begin : g_gate
      kw_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (store[index]),
        .test_enable (scan_en),
        .gclk        (store_clk[index])
      );
    end

    always_ff @(posedge store_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        phi <= '0;
      end else begin
        phi <= active_wdata[13:0];
      end
    end

    always_ff @(posedge store_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        period <= '0;
      end else begin
        period <= active_wdata;
      end
    end

    always_ff @(posedge store_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        weil   <= '0;
        insert <= '0;
      end else begin
        weil   <= active_wdata[13:0];
        insert <= active_wdata[29:16];
      end
    end

    always_ff @(posedge store_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        prn  <= '0;
        flip <= 1'b0;
      end else begin
        prn  <= active_wdata[7:0];
        flip <= active_wdata[8];
      end
    end

    assign lane_phi[lane]    = phi;
    assign lane_period[lane] = period;
    assign lane_weil[lane]   = weil;
    assign lane_insert[lane] = insert;
    assign lane_prn[lane]    = prn;
    assign lane_flip[lane]   = flip;
  end

  // Settings of lane exp_lane, registered in the expander
  always_comb begin
    exp_phi    = '0;
    exp_period = '0;
    exp_weil   = '0;
    exp_insert = '0;
    exp_prn    = '0;
    exp_flip   = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (exp_lane == 4'(lane)) begin
        exp_phi    = lane_phi[lane];
        exp_period = lane_period[lane];
        exp_weil   = lane_weil[lane];
        exp_insert = lane_insert[lane];
        exp_prn    = lane_prn[lane];
        exp_flip   = lane_flip[lane];
      end
    end
  end

  // ===========================================================================
  // Response
  // ===========================================================================
  logic [31:0] register_data;
  logic [31:0] setting_data;
  logic [31:0] read_data;

  always_comb begin
    case (active_word[3:0])
      REG_ID:             register_data = ID_VALUE;
      REG_STATUS:         register_data = status;
      REG_IRQ_STATUS:     register_data = {30'b0, irq_status};
      REG_IRQ_ENABLE:     register_data = {30'b0, irq_enable};
      REG_SAMPLE_COUNT:   register_data = sample_count;
      REG_CAPTURE_FIRST:  register_data = capture_first;
      REG_PASS_CYCLES:    register_data = pass_cycles;
      REG_VERIFY_CYCLES:  register_data = verify_cycles;
      REG_VERIFY_MODMULS: register_data = verify_modmuls;
      REG_MODMUL_CYCLES:  register_data = modmul_cycles;
      REG_MSG_HEADER:     register_data = msg_header;
      default:            register_data = '0;
    endcase
  end

  always_comb begin
    setting_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (active_word[6:3] == 4'(lane)) begin
        case (active_word[2:0])
          LANE_CODE_PHASE:  setting_data = {18'b0, lane_phi[lane]};
          LANE_CODE_PERIOD: setting_data = lane_period[lane];
          LANE_WEIL:        setting_data = {2'b0, lane_insert[lane], 2'b0, lane_weil[lane]};
          LANE_PRN:         setting_data = {23'b0, lane_flip[lane], lane_prn[lane]};
          default:          setting_data = '0;
        endcase
      end
    end
  end

  // Write-only words and refused accesses read zero
  always_comb begin
    if (legendre_wait) begin
      read_data = leg_rdata;
    end else if (active_register) begin
      read_data = register_data;
    end else if (active_setting) begin
      read_data = setting_data;
    end else begin
      read_data = '0;
    end
  end

  assign rsp_valid = (active && !legendre_go) || (legendre_wait && leg_ack);
  assign rsp_rdata = read_data;
  assign rsp_error = !legendre_wait && (active_error || blocked);

endmodule
