// ===========================================================================
// kw_apb_bridge.sv  APB slave with four-phase handshake into clk
// ===========================================================================

module kw_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [13:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        test_mode,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  // Handshake levels
  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;

  // Hold registers, without reset
  logic        hold_write;
  logic [13:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_error;
  logic [31:0] hold_rdata;

  // ===========================================================================
  // pclk half
  // ===========================================================================
  logic       core_reset_n_pclk;
  logic       core_up;
  logic [1:0] apb_settle;
  logic       apb_settled;
  logic       apb_idle;
  logic       pending;
  logic       complete_error;
  logic       complete_ok;

  // Core reset state, as the ports see it from the fall of rst_n. The
  // reset synchronizer holds a core reset of any length for two pclk edges,
  // and the synchronizer after it lets the reset act only on pclk edges.
  kw_reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .rst_n_in  (port_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n_pclk)
  );

  kw_sync u_core_up_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_reset_n_pclk),
    .q     (core_up)
  );

  kw_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Both synchronizers read their reset value for two edges after presetn.
  // The bridge waits that long before trusting core_up or acknowledge_seen.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_settle <= '0;
    end else begin
      apb_settle <= {apb_settle[0], 1'b1};
    end
  end

  assign apb_settled = apb_settle[1];

  // Transfer decisions. When the acknowledge and the core reset arrive
  // together, complete_error wins in every use below.
  assign apb_idle       = !request && !pready;
  assign pending        = psel && apb_idle && apb_settled;
  assign complete_error = (pending || request) && !core_up;
  assign complete_ok    = request && acknowledge_seen;

  // Address and data are loaded in every cycle that a transfer waits to
  // start, since APB holds them from the setup phase to the end of the
  // access phase. Loading waits until the bridge has settled after presetn,
  // because the core can still take an abandoned request for a few clk
  // cycles.
  always_ff @(posedge pclk) begin
    if (pending) begin
      hold_write <= pwrite;
      hold_addr  <= paddr;
      hold_wdata <= pwdata;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request <= 1'b0;
    end else if (complete_error || complete_ok) begin
      request <= 1'b0;
    end else if (pending && !acknowledge_seen) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready  <= complete_error || complete_ok;
      pslverr <= complete_error || (complete_ok && hold_error);
    end
  end

  // Read data is driven only in the cycle of pready and is zero otherwise,
  // so prdata needs no load enable
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      prdata <= '0;
    end else if (complete_ok && !complete_error) begin
      prdata <= hold_rdata;
    end else begin
      prdata <= '0;
    end
  end

  // ===========================================================================
  // clk half
  // ===========================================================================
  logic [1:0] core_settle;
  logic       busy;
  logic       low_seen;

  kw_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // A low from the request synchronizer counts only from the second edge
  // after rst_n, because it reads its reset value until then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_settle <= '0;
    end else begin
      core_settle <= {core_settle[0], 1'b1};
    end
  end

  // A request is taken only after a low has been seen since the last one.
  // A request left high across a reset of either half is therefore never
  // performed late or twice.
  assign req_valid = !busy && !acknowledge && request_seen && low_seen;
  assign req_write = hold_write;
  assign req_addr  = hold_addr;
  assign req_wdata = hold_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_seen <= 1'b0;
    end else if (core_settle[1] && !request_seen) begin
      low_seen <= 1'b1;
    end else if (req_valid) begin
      low_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (req_valid) begin
      busy <= 1'b1;
    end else if (rsp_valid) begin
      busy <= 1'b0;
    end
  end

  // A request dropped while the core was busy (presetn) gets no acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (busy && rsp_valid && request_seen && !low_seen) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && rsp_valid) begin
      hold_error <= rsp_error;
      hold_rdata <= rsp_rdata;
    end
  end

endmodule
