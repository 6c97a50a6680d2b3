// ===========================================================================
// kirkwall_auth.sv  Kirkwall-AUTH top level
// ===========================================================================

module kirkwall_auth #(
  parameter int LANES       = 6,
  parameter int SCAN_CHAINS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   smp_valid,
  input  logic [1:0]             smp_i,
  input  logic [1:0]             smp_q,

  input  logic                   msg_valid,
  input  logic [31:0]            msg_data,
  input  logic                   msg_last,
  output logic                   msg_ready,

  output logic                   res_valid,
  output logic [63:0]            res_data,
  output logic [4:0]             res_tag,
  input  logic                   res_ready,

  output logic                   irq,

  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [13:0]            paddr,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Lane order along the result chain, west to east
  function automatic int chain_lane(input int position);
    int count;
    count = 0;
    for (int column = 0; column < 3; column++) begin
      for (int lane = column; lane < LANES; lane += 3) begin
        if (count == position) begin
          return lane;
        end
        count++;
      end
    end
    return 0;
  endfunction

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------
  logic core_rst_n;
  logic port_rst_n;
  logic apb_rst_n;

  kw_core_reset u_core_reset (
    .clk            (clk),
    .rst_n_in       (rst_n),
    .test_mode      (test_mode),
    .rst_n_out      (core_rst_n),
    .port_rst_n_out (port_rst_n)
  );

  kw_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // -------------------------------------------------------------------------
  // Register access
  // -------------------------------------------------------------------------
  logic        req_valid;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        rsp_error;

  kw_apb_bridge u_apb_bridge (
    .pclk       (pclk),
    .presetn    (apb_rst_n),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .test_mode  (test_mode),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (port_rst_n),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_rdata  (rsp_rdata),
    .rsp_error  (rsp_error)
  );

  // Unit status into the register file
  logic [31:0] status;
  logic        processing;
  logic        ctrl_capture;
  logic        evt_capture_done;
  logic        evt_msg_done;
  logic [31:0] sample_count;
  logic [31:0] capture_first;
  logic [31:0] pass_cycles;
  logic [31:0] verify_cycles;
  logic [31:0] verify_modmuls;
  logic [31:0] modmul_cycles;
  logic [31:0] msg_header;

  // Lane NCO settings bus
  logic        cfg_we;
  logic [3:0]  cfg_lane;
  logic [1:0]  cfg_offset;
  logic [31:0] cfg_wdata;

  // Expander settings, one lane at a time
  logic [3:0]  exp_lane;
  logic [13:0] exp_phi;
  logic [31:0] exp_period;
  logic [13:0] exp_weil;
  logic [13:0] exp_insert;
  logic [7:0]  exp_prn;
  logic        exp_flip;

  // Key and digest window
  logic        key_we;
  logic [4:0]  key_addr;
  logic [31:0] key_wdata;

  // Legendre window
  logic        leg_req;
  logic        leg_write;
  logic [8:0]  leg_addr;
  logic [31:0] leg_wdata;
  logic        leg_ack;
  logic [31:0] leg_rdata;

  kw_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .rsp_valid        (rsp_valid),
    .rsp_rdata        (rsp_rdata),
    .rsp_error        (rsp_error),
    .status           (status),
    .processing       (processing),
    .ctrl_capture     (ctrl_capture),
    .evt_capture_done (evt_capture_done),
    .evt_msg_done     (evt_msg_done),
    .irq              (irq),
    .sample_count     (sample_count),
    .capture_first    (capture_first),
    .pass_cycles      (pass_cycles),
    .verify_cycles    (verify_cycles),
    .verify_modmuls   (verify_modmuls),
    .modmul_cycles    (modmul_cycles),
    .msg_header       (msg_header),
    .cfg_we           (cfg_we),
    .cfg_lane         (cfg_lane),
    .cfg_offset       (cfg_offset),
    .cfg_wdata        (cfg_wdata),
    .exp_lane         (exp_lane),
    .exp_phi          (exp_phi),
    .exp_period       (exp_period),
    .exp_weil         (exp_weil),
    .exp_insert       (exp_insert),
    .exp_prn          (exp_prn),
    .exp_flip         (exp_flip),
    .key_we           (key_we),
    .key_addr         (key_addr),
    .key_wdata        (key_wdata),
    .leg_req          (leg_req),
    .leg_write        (leg_write),
    .leg_addr         (leg_addr),
    .leg_wdata        (leg_wdata),
    .leg_ack          (leg_ack),
    .leg_rdata        (leg_rdata)
  );

  // -------------------------------------------------------------------------
  // Control
  // -------------------------------------------------------------------------
  logic             capture_start;
  logic             capture_abort;
  logic             capturing;
  logic             capture_done;
  logic             pass_start;
  logic             pass_done;
  logic             msg_first;
  logic             msg_end;
  logic [1:0]       msg_error;
  logic             msg_finish;
  logic             verify_start;
  logic             verify_busy;
  logic             verify_done;
  logic             verify_valid;
  logic             expand_start;
  logic             expand_abort;
  logic             expand_busy;
  logic             expand_done;
  logic             lane_run;
  logic             lane_prepare;
  logic [LANES-1:0] lane_ready;
  logic             drain_start;
  logic             drain_done;
  logic [2:0]       bus_valid;
  logic [23:0]      bus_pair;

  kw_control #(
    .LANES (LANES)
  ) u_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ctrl_capture     (ctrl_capture),
    .capture_start    (capture_start),
    .capture_abort    (capture_abort),
    .capturing        (capturing),
    .capture_done     (capture_done),
    .pass_start       (pass_start),
    .pass_done        (pass_done),
    .pass_valid       (bus_valid[0]),
    .msg_first        (msg_first),
    .msg_end          (msg_end),
    .msg_error        (msg_error),
    .msg_finish       (msg_finish),
    .verify_start     (verify_start),
    .verify_busy      (verify_busy),
    .verify_done      (verify_done),
    .verify_valid     (verify_valid),
    .expand_start     (expand_start),
    .expand_abort     (expand_abort),
    .expand_busy      (expand_busy),
    .expand_done      (expand_done),
    .lane_run         (lane_run),
    .lane_prepare     (lane_prepare),
    .lane_ready       (lane_ready),
    .drain_start      (drain_start),
    .drain_done       (drain_done),
    .evt_capture_done (evt_capture_done),
    .evt_msg_done     (evt_msg_done),
    .status           (status),
    .processing       (processing),
    .pass_cycles      (pass_cycles)
  );

  // -------------------------------------------------------------------------
  // Message receiver
  // -------------------------------------------------------------------------
  logic [127:0] seed;
  logic [63:0]  epoch;
  logic         sig_we;
  logic [3:0]   sig_addr;
  logic [31:0]  sig_wdata;

  kw_msg_rx u_msg_rx (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (port_rst_n),
    .msg_valid  (msg_valid),
    .msg_data   (msg_data),
    .msg_last   (msg_last),
    .msg_ready  (msg_ready),
    .finish     (msg_finish),
    .first      (msg_first),
    .last       (msg_end),
    .error      (msg_error),
    .seed       (seed),
    .epoch      (epoch),
    .header     (msg_header),
    .sig_we     (sig_we),
    .sig_addr   (sig_addr),
    .sig_wdata  (sig_wdata)
  );

  // -------------------------------------------------------------------------
  // Verifier and its operand SRAMs
  // -------------------------------------------------------------------------
  logic        va_en;
  logic        va_we;
  logic [7:0]  va_addr;
  logic [31:0] va_wdata;
  logic [31:0] va_rdata;
  logic        vb_en;
  logic        vb_we;
  logic [7:0]  vb_addr;
  logic [31:0] vb_wdata;
  logic [31:0] vb_rdata;

  kw_verifier u_verifier (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (verify_start),
    .busy          (verify_busy),
    .done          (verify_done),
    .valid         (verify_valid),
    .key_we        (key_we),
    .key_addr      (key_addr),
    .key_wdata     (key_wdata),
    .sig_we        (sig_we),
    .sig_addr      (sig_addr),
    .sig_wdata     (sig_wdata),
    .modmuls       (verify_modmuls),
    .modmul_cycles (modmul_cycles),
    .verify_cycles (verify_cycles),
    .va_en         (va_en),
    .va_we         (va_we),
    .va_addr       (va_addr),
    .va_wdata      (va_wdata),
    .va_rdata      (va_rdata),
    .vb_en         (vb_en),
    .vb_we         (vb_we),
    .vb_addr       (vb_addr),
    .vb_wdata      (vb_wdata),
    .vb_rdata      (vb_rdata)
  );

  kw_sram_256x32 u_sram_va (
    .clk   (clk),
    .en    (va_en),
    .we    (va_we),
    .addr  (va_addr),
    .wdata (va_wdata),
    .rdata (va_rdata)
  );

  kw_sram_256x32 u_sram_vb (
    .clk   (clk),
    .en    (vb_en),
    .we    (vb_we),
    .addr  (vb_addr),
    .wdata (vb_wdata),
    .rdata (vb_rdata)
  );

  // -------------------------------------------------------------------------
  // Marker generator
  // -------------------------------------------------------------------------
  logic        mk_req;
  logic [31:0] mk_period;
  logic [7:0]  mk_prn;
  logic [15:0] mk_block;
  logic        mk_done;
  logic        mk_busy;
  logic [31:0] mk_flags;
  logic [31:0] mk_values;

  kw_marker_gen u_marker_gen (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .seed    (seed),
    .epoch   (epoch),
    .req     (mk_req),
    .period  (mk_period),
    .prn     (mk_prn),
    .block   (mk_block),
    .busy    (mk_busy),
    .done    (mk_done),
    .flags   (mk_flags),
    .values  (mk_values)
  );

  // -------------------------------------------------------------------------
  // Code expander, Legendre SRAM and replica SRAMs
  // -------------------------------------------------------------------------
  logic               l_en;
  logic               l_we;
  logic [8:0]         l_addr;
  logic [31:0]        l_wdata;
  logic [31:0]        l_rdata;
  logic [2:0]         r_en;
  logic [2:0]         r_we;
  logic [29:0]        r_addr;
  logic [63:0]        r_wdata;
  logic [63:0]        r_rdata [3];
  logic [LANES-1:0]   rep_req;
  logic [LANES*9-1:0] rep_word;
  logic [LANES-1:0]   rep_ack;

  kw_code_expander #(
    .LANES (LANES)
  ) u_code_expander (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (expand_start),
    .abort      (expand_abort),
    .busy       (expand_busy),
    .done       (expand_done),
    .exp_lane   (exp_lane),
    .exp_phi    (exp_phi),
    .exp_period (exp_period),
    .exp_weil   (exp_weil),
    .exp_insert (exp_insert),
    .exp_prn    (exp_prn),
    .exp_flip   (exp_flip),
    .mk_req     (mk_req),
    .mk_period  (mk_period),
    .mk_prn     (mk_prn),
    .mk_block   (mk_block),
    .mk_done    (mk_done),
    .mk_flags   (mk_flags),
    .mk_values  (mk_values),
    .leg_req    (leg_req),
    .leg_write  (leg_write),
    .leg_addr   (leg_addr),
    .leg_wdata  (leg_wdata),
    .leg_ack    (leg_ack),
    .leg_rdata  (leg_rdata),
    .l_en       (l_en),
    .l_we       (l_we),
    .l_addr     (l_addr),
    .l_wdata    (l_wdata),
    .l_rdata    (l_rdata),
    .r_en       (r_en),
    .r_we       (r_we),
    .r_addr     (r_addr),
    .r_wdata    (r_wdata),
    .rep_req    (rep_req),
    .rep_word   (rep_word),
    .rep_ack    (rep_ack)
  );

  kw_sram_512x32 u_sram_l (
    .clk   (clk),
    .en    (l_en),
    .we    (l_we),
    .addr  (l_addr),
    .wdata (l_wdata),
    .rdata (l_rdata)
  );

  for (genvar macro = 0; macro < 3; macro++) begin : g_replica
    kw_sram_1024x64 u_sram_r (
      .clk   (clk),
      .en    (r_en[macro]),
      .we    (r_we[macro]),
      .addr  (r_addr[macro*10 +: 10]),
      .wdata (r_wdata),
      .rdata (r_rdata[macro])
    );
  end

  // -------------------------------------------------------------------------
  // Capture and snapshot SRAMs
  // -------------------------------------------------------------------------
  logic [2:0]  s_en;
  logic        s_we;
  logic [9:0]  s_addr;
  logic [63:0] s_wdata;
  logic [63:0] s_rdata [3];

  kw_snapshot u_snapshot (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .capture_start (capture_start),
    .capture_abort (capture_abort),
    .capturing     (capturing),
    .capture_done  (capture_done),
    .sample_count  (sample_count),
    .capture_first (capture_first),
    .pass_start    (pass_start),
    .pass_done     (pass_done),
    .bus_valid     (bus_valid),
    .bus_pair      (bus_pair),
    .s_en          (s_en),
    .s_we          (s_we),
    .s_addr        (s_addr),
    .s_wdata       (s_wdata),
    .s_rdata0      (s_rdata[0]),
    .s_rdata1      (s_rdata[1]),
    .s_rdata2      (s_rdata[2])
  );

  for (genvar macro = 0; macro < 3; macro++) begin : g_snapshot
    kw_sram_1024x64 u_sram_s (
      .clk   (clk),
      .en    (s_en[macro]),
      .we    (s_we),
      .addr  (s_addr),
      .wdata (s_wdata),
      .rdata (s_rdata[macro])
    );
  end

  // -------------------------------------------------------------------------
  // Correlator lanes on the result chain
  // -------------------------------------------------------------------------
  logic [39:0] chain [LANES+1];
  logic        chain_shift;

  assign chain[0] = '0;

  for (genvar position = 0; position < LANES; position++) begin : g_lane
    localparam int LANE = chain_lane(position);

    kw_lane #(
      .LANE (LANE)
    ) u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .run         (lane_run),
      .prepare     (lane_prepare),
      .ready       (lane_ready[LANE]),
      .cfg_we      (cfg_we),
      .cfg_lane    (cfg_lane),
      .cfg_offset  (cfg_offset),
      .cfg_wdata   (cfg_wdata),
      .bus_valid   (bus_valid[LANE % 3]),
      .bus_pair    (bus_pair[(LANE % 3)*8 +: 8]),
      .rep_req     (rep_req[LANE]),
      .rep_word    (rep_word[LANE*9 +: 9]),
      .rep_ack     (rep_ack[LANE]),
      .rep_rdata   (r_rdata[LANE % 3]),
      .chain_shift (chain_shift),
      .chain_in    (chain[position]),
      .chain_out   (chain[position+1])
    );
  end

  // -------------------------------------------------------------------------
  // Result collector
  // -------------------------------------------------------------------------
  kw_results #(
    .LANES (LANES)
  ) u_results (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (port_rst_n),
    .start       (drain_start),
    .done        (drain_done),
    .chain_data  (chain[LANES]),
    .chain_shift (chain_shift),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_tag     (res_tag),
    .res_ready   (res_ready)
  );

endmodule
