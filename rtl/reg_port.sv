// ==========================================================================
// reg_port.sv  Four-phase register port and clock crossing
// ==========================================================================

module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_ack,
  output logic [63:0] reg_rdata,
  output logic        reg_irq,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        scan_in,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_raw_n,
  output logic        core_req,
  output logic        core_write,
  output logic [15:0] core_addr,
  output logic [63:0] core_wdata,
  input  logic        core_ack,
  input  logic [63:0] core_rdata,
  input  logic        core_irq
);

  // ------------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------------

  logic        reset_n;
  logic        req_q;
  logic        capture;
  logic        capture_clk;
  logic        waiting;
  logic        request;
  logic        core_set_n;
  logic        core_down_first;
  logic        core_down;
  logic        raise;
  logic        take;
  logic        withdraw;
  logic        ack_sync;
  logic        ready_sync;
  logic        ack_q;
  logic        rdata_load;
  logic        rdata_clk;
  logic [63:0] rdata_q;
  logic        irq_sync;

  logic        req_sync;
  logic        core_ready;

  // ------------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------------

  reset_sync u_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reset_n)
  );

  // ------------------------------------------------------------------------
  // Request capture
  // ------------------------------------------------------------------------

  always_ff @(posedge reg_clk) begin
    if (!reset_n)
      req_q <= 1'b0;
    else
      req_q <= reg_req;
  end

  // Loaded only at the rising request and never reset, so that a reset of
  // this domain cannot change an access that the core has already taken.
  assign capture = reset_n && reg_req && !req_q;

  clock_gate u_capture_gate (
    .clk         (reg_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    core_write <= reg_write;
    core_addr  <= reg_addr;
    core_wdata <= reg_wdata;
  end

  // ------------------------------------------------------------------------
  // Request to the core
  // ------------------------------------------------------------------------

  // The raw core reset sets core_down at once and releases it two reg_clk
  // edges after it ends. A synchronized copy would arrive after the core had
  // been reset, and an acknowledge taken meanwhile would report an access
  // that the reset undid. These two flops are the design's only asynchronous
  // ones. The kit has no scan flop with an asynchronous input, so their scan
  // path is written here: scan_mode holds the set off, and in shift the pair
  // is the head of the reg_clk chain, scan_in entering core_down_first
  // through the multiplexer below, whose functional input is 0.
  assign core_set_n = core_rst_raw_n || scan_mode;

  always_ff @(posedge reg_clk or negedge core_set_n) begin
    if (!core_set_n) begin
      core_down_first <= 1'b1;
      core_down       <= 1'b1;
    end else begin
      core_down_first <= scan_en && scan_in;
      core_down       <= core_down_first;
    end
  end

  // The core's request runs its own four-phase cycle, so reg_ack can hold
  // for the host while the core returns to idle or is reset. A request
  // still open at a core reset is withdrawn and raised again afterwards.
  assign waiting  = reg_req && !ack_q;
  assign raise    = waiting && !request && ready_sync && !ack_sync && !core_down;
  assign take     = request && ack_sync && !core_down;
  assign withdraw = request && core_down;

  always_ff @(posedge reg_clk) begin
    if (!reset_n)
      request <= 1'b0;
    else
      request <= raise || (request && !take && !withdraw);
  end

  // A core that has been reset cannot tell whether a high request was
  // already served, so it takes one only after it has seen the request low.
  // The synchronizer is not reset by the core reset, so that core_ready is
  // set only from a real sample.
  sync_bit u_req_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (req_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      core_ready <= 1'b0;
    else if (!req_sync)
      core_ready <= 1'b1;
  end

  assign core_req = req_sync && core_ready;

  // ------------------------------------------------------------------------
  // Acknowledge and read data
  // ------------------------------------------------------------------------

  sync_bit u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reset_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  sync_bit u_ready_sync (
    .clk   (reg_clk),
    .rst_n (reset_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!reset_n)
      ack_q <= 1'b0;
    else
      ack_q <= req_q && (ack_q || take);
  end

  // The core holds its read word from its acknowledge until it has seen the
  // request fall. The load does not wait for core_down, so that a reset
  // meeting this edge cannot leave reg_ack raised over an old word.
  assign rdata_load = request && ack_sync && !core_write;

  clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (rdata_load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!reset_n)
      rdata_q <= 64'd0;
    else
      rdata_q <= core_rdata;
  end

  assign reg_ack   = ack_q && reset_n;
  assign reg_rdata = rdata_q & {64{reset_n}};

  // ------------------------------------------------------------------------
  // Interrupt
  // ------------------------------------------------------------------------

  sync_bit u_irq_sync (
    .clk   (reg_clk),
    .rst_n (reset_n),
    .d     (core_irq),
    .q     (irq_sync)
  );

  assign reg_irq = irq_sync && reset_n;

endmodule
