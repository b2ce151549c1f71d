// ==========================================================================
// lewes_rpl.sv  Top level: four replay links and the rule walker
// ==========================================================================

module lewes_rpl (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         fab0_valid,
  output logic         fab0_ready,
  input  logic [255:0] fab0_flit,
  input  logic [2:0]   fab0_protocol,
  input  logic [1:0]   fab0_vc,

  input  logic         fab1_valid,
  output logic         fab1_ready,
  input  logic [255:0] fab1_flit,
  input  logic [2:0]   fab1_protocol,
  input  logic [1:0]   fab1_vc,

  input  logic         fab2_valid,
  output logic         fab2_ready,
  input  logic [255:0] fab2_flit,
  input  logic [2:0]   fab2_protocol,
  input  logic [1:0]   fab2_vc,

  input  logic         fab3_valid,
  output logic         fab3_ready,
  input  logic [255:0] fab3_flit,
  input  logic [2:0]   fab3_protocol,
  input  logic [1:0]   fab3_vc,

  output logic         adp0_tx_valid,
  input  logic         adp0_tx_ready,
  output logic [255:0] adp0_tx_flit,
  output logic [11:0]  adp0_tx_seq,
  output logic         adp0_tx_replay,
  input  logic         adp0_sb_valid,
  output logic         adp0_sb_ready,
  input  logic [31:0]  adp0_sb_data,

  output logic         adp1_tx_valid,
  input  logic         adp1_tx_ready,
  output logic [255:0] adp1_tx_flit,
  output logic [11:0]  adp1_tx_seq,
  output logic         adp1_tx_replay,
  input  logic         adp1_sb_valid,
  output logic         adp1_sb_ready,
  input  logic [31:0]  adp1_sb_data,

  output logic         adp2_tx_valid,
  input  logic         adp2_tx_ready,
  output logic [255:0] adp2_tx_flit,
  output logic [11:0]  adp2_tx_seq,
  output logic         adp2_tx_replay,
  input  logic         adp2_sb_valid,
  output logic         adp2_sb_ready,
  input  logic [31:0]  adp2_sb_data,

  output logic         adp3_tx_valid,
  input  logic         adp3_tx_ready,
  output logic [255:0] adp3_tx_flit,
  output logic [11:0]  adp3_tx_seq,
  output logic         adp3_tx_replay,
  input  logic         adp3_sb_valid,
  output logic         adp3_sb_ready,
  input  logic [31:0]  adp3_sb_data,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [63:0]  reg_wdata,
  output logic         reg_ack,
  output logic [63:0]  reg_rdata,
  output logic         reg_irq,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // ------------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------------

  logic             core_reset_n;

  logic [3:0]       walk_evt_valid;
  logic [3:0]       walk_evt_kind;
  logic [3:0][11:0] walk_evt_seq;
  logic [3:0][6:0]  walk_evt_context;
  logic [3:0][26:0] walk_evt_stamp;

  logic [3:0]       walk_rsp_valid;
  logic             walk_rsp_mode;
  logic [7:0]       walk_rsp_timeout;
  logic [8:0]       walk_rsp_window;

  logic [3:0]       cfg_enable;
  logic [3:0][7:0]  cfg_tick;
  logic [3:0][7:0]  cfg_timeout;
  logic [3:0][8:0]  cfg_window;
  logic [3:0]       cfg_load;

  logic [3:0][11:0] sts_head;
  logic [3:0][11:0] sts_tail;
  logic [3:0]       sts_replay;
  logic [3:0]       sts_event;

  logic [3:0][7:0]  link_scan_out;

  logic             core_req;
  logic             core_write;
  logic [15:0]      core_addr;
  logic [63:0]      core_wdata;
  logic             core_ack;
  logic [63:0]      core_rdata;
  logic             core_irq;

  logic             table_req;
  logic             table_rule;
  logic             table_write;
  logic [7:0]       table_index;
  logic [63:0]      table_wdata;
  logic             table_grant;
  logic [63:0]      rule_rdata;
  logic [63:0]      context_rdata;
  logic [3:0]       irq_set;

  // ------------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------------

  // The partitions take the raw reset and synchronize it themselves.
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  // ------------------------------------------------------------------------
  // Replay partitions, west to east
  // ------------------------------------------------------------------------

  rpl_link u_link0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (link_scan_out[0]),
    .link_id          (2'd0),
    .fab_valid        (fab0_valid),
    .fab_ready        (fab0_ready),
    .fab_flit         (fab0_flit),
    .fab_protocol     (fab0_protocol),
    .fab_vc           (fab0_vc),
    .adp_tx_valid     (adp0_tx_valid),
    .adp_tx_ready     (adp0_tx_ready),
    .adp_tx_flit      (adp0_tx_flit),
    .adp_tx_seq       (adp0_tx_seq),
    .adp_tx_replay    (adp0_tx_replay),
    .adp_sb_valid     (adp0_sb_valid),
    .adp_sb_ready     (adp0_sb_ready),
    .adp_sb_data      (adp0_sb_data),
    .walk_evt_valid   (walk_evt_valid[0]),
    .walk_evt_kind    (walk_evt_kind[0]),
    .walk_evt_seq     (walk_evt_seq[0]),
    .walk_evt_context (walk_evt_context[0]),
    .walk_evt_stamp   (walk_evt_stamp[0]),
    .walk_rsp_valid   (walk_rsp_valid[0]),
    .walk_rsp_mode    (walk_rsp_mode),
    .walk_rsp_timeout (walk_rsp_timeout),
    .walk_rsp_window  (walk_rsp_window),
    .cfg_enable       (cfg_enable[0]),
    .cfg_tick         (cfg_tick[0]),
    .cfg_timeout      (cfg_timeout[0]),
    .cfg_window       (cfg_window[0]),
    .cfg_load         (cfg_load[0]),
    .sts_head         (sts_head[0]),
    .sts_tail         (sts_tail[0]),
    .sts_replay       (sts_replay[0]),
    .sts_event        (sts_event[0])
  );

  rpl_link u_link1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (link_scan_out[0]),
    .scan_out         (link_scan_out[1]),
    .link_id          (2'd1),
    .fab_valid        (fab1_valid),
    .fab_ready        (fab1_ready),
    .fab_flit         (fab1_flit),
    .fab_protocol     (fab1_protocol),
    .fab_vc           (fab1_vc),
    .adp_tx_valid     (adp1_tx_valid),
    .adp_tx_ready     (adp1_tx_ready),
    .adp_tx_flit      (adp1_tx_flit),
    .adp_tx_seq       (adp1_tx_seq),
    .adp_tx_replay    (adp1_tx_replay),
    .adp_sb_valid     (adp1_sb_valid),
    .adp_sb_ready     (adp1_sb_ready),
    .adp_sb_data      (adp1_sb_data),
    .walk_evt_valid   (walk_evt_valid[1]),
    .walk_evt_kind    (walk_evt_kind[1]),
    .walk_evt_seq     (walk_evt_seq[1]),
    .walk_evt_context (walk_evt_context[1]),
    .walk_evt_stamp   (walk_evt_stamp[1]),
    .walk_rsp_valid   (walk_rsp_valid[1]),
    .walk_rsp_mode    (walk_rsp_mode),
    .walk_rsp_timeout (walk_rsp_timeout),
    .walk_rsp_window  (walk_rsp_window),
    .cfg_enable       (cfg_enable[1]),
    .cfg_tick         (cfg_tick[1]),
    .cfg_timeout      (cfg_timeout[1]),
    .cfg_window       (cfg_window[1]),
    .cfg_load         (cfg_load[1]),
    .sts_head         (sts_head[1]),
    .sts_tail         (sts_tail[1]),
    .sts_replay       (sts_replay[1]),
    .sts_event        (sts_event[1])
  );

  rpl_link u_link2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (link_scan_out[1]),
    .scan_out         (link_scan_out[2]),
    .link_id          (2'd2),
    .fab_valid        (fab2_valid),
    .fab_ready        (fab2_ready),
    .fab_flit         (fab2_flit),
    .fab_protocol     (fab2_protocol),
    .fab_vc           (fab2_vc),
    .adp_tx_valid     (adp2_tx_valid),
    .adp_tx_ready     (adp2_tx_ready),
    .adp_tx_flit      (adp2_tx_flit),
    .adp_tx_seq       (adp2_tx_seq),
    .adp_tx_replay    (adp2_tx_replay),
    .adp_sb_valid     (adp2_sb_valid),
    .adp_sb_ready     (adp2_sb_ready),
    .adp_sb_data      (adp2_sb_data),
    .walk_evt_valid   (walk_evt_valid[2]),
    .walk_evt_kind    (walk_evt_kind[2]),
    .walk_evt_seq     (walk_evt_seq[2]),
    .walk_evt_context (walk_evt_context[2]),
    .walk_evt_stamp   (walk_evt_stamp[2]),
    .walk_rsp_valid   (walk_rsp_valid[2]),
    .walk_rsp_mode    (walk_rsp_mode),
    .walk_rsp_timeout (walk_rsp_timeout),
    .walk_rsp_window  (walk_rsp_window),
    .cfg_enable       (cfg_enable[2]),
    .cfg_tick         (cfg_tick[2]),
    .cfg_timeout      (cfg_timeout[2]),
    .cfg_window       (cfg_window[2]),
    .cfg_load         (cfg_load[2]),
    .sts_head         (sts_head[2]),
    .sts_tail         (sts_tail[2]),
    .sts_replay       (sts_replay[2]),
    .sts_event        (sts_event[2])
  );

  rpl_link u_link3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (link_scan_out[2]),
    .scan_out         (link_scan_out[3]),
    .link_id          (2'd3),
    .fab_valid        (fab3_valid),
    .fab_ready        (fab3_ready),
    .fab_flit         (fab3_flit),
    .fab_protocol     (fab3_protocol),
    .fab_vc           (fab3_vc),
    .adp_tx_valid     (adp3_tx_valid),
    .adp_tx_ready     (adp3_tx_ready),
    .adp_tx_flit      (adp3_tx_flit),
    .adp_tx_seq       (adp3_tx_seq),
    .adp_tx_replay    (adp3_tx_replay),
    .adp_sb_valid     (adp3_sb_valid),
    .adp_sb_ready     (adp3_sb_ready),
    .adp_sb_data      (adp3_sb_data),
    .walk_evt_valid   (walk_evt_valid[3]),
    .walk_evt_kind    (walk_evt_kind[3]),
    .walk_evt_seq     (walk_evt_seq[3]),
    .walk_evt_context (walk_evt_context[3]),
    .walk_evt_stamp   (walk_evt_stamp[3]),
    .walk_rsp_valid   (walk_rsp_valid[3]),
    .walk_rsp_mode    (walk_rsp_mode),
    .walk_rsp_timeout (walk_rsp_timeout),
    .walk_rsp_window  (walk_rsp_window),
    .cfg_enable       (cfg_enable[3]),
    .cfg_tick         (cfg_tick[3]),
    .cfg_timeout      (cfg_timeout[3]),
    .cfg_window       (cfg_window[3]),
    .cfg_load         (cfg_load[3]),
    .sts_head         (sts_head[3]),
    .sts_tail         (sts_tail[3]),
    .sts_replay       (sts_replay[3]),
    .sts_event        (sts_event[3])
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------

  // Chains 0 to 7 run through the partitions in series and chains 8 to 11
  // are the top's own. Scan insertion stitches them and drives scan_out.
  // Chain 11 begins in the register port, whose core_down pair takes
  // scan_in[11] here; scan insertion continues it from that pair.
  assign scan_out = 12'd0;

  // ------------------------------------------------------------------------
  // Rule walker
  // ------------------------------------------------------------------------

  rule_walker u_walker (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .evt_valid     (walk_evt_valid),
    .evt_seq       (walk_evt_seq),
    .evt_context   (walk_evt_context),
    .rsp_valid     (walk_rsp_valid),
    .rsp_mode      (walk_rsp_mode),
    .rsp_timeout   (walk_rsp_timeout),
    .rsp_window    (walk_rsp_window),
    .table_req     (table_req),
    .table_rule    (table_rule),
    .table_write   (table_write),
    .table_index   (table_index),
    .table_wdata   (table_wdata),
    .table_grant   (table_grant),
    .rule_rdata    (rule_rdata),
    .context_rdata (context_rdata),
    .irq_set       (irq_set)
  );

  // ------------------------------------------------------------------------
  // Register block and register port
  // ------------------------------------------------------------------------

  reg_block #(
    .TIMER_SLOTS (rpl_pkg::TIMER_SLOTS)
  ) u_reg_block (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .req           (core_req),
    .req_write     (core_write),
    .req_addr      (core_addr),
    .req_wdata     (core_wdata),
    .ack           (core_ack),
    .rdata         (core_rdata),
    .irq           (core_irq),
    .cfg_enable    (cfg_enable),
    .cfg_tick      (cfg_tick),
    .cfg_timeout   (cfg_timeout),
    .cfg_window    (cfg_window),
    .cfg_load      (cfg_load),
    .sts_head      (sts_head),
    .sts_tail      (sts_tail),
    .sts_replay    (sts_replay),
    .sts_event     (sts_event),
    .evt_valid     (walk_evt_valid),
    .evt_kind      (walk_evt_kind),
    .evt_seq       (walk_evt_seq),
    .evt_context   (walk_evt_context),
    .evt_stamp     (walk_evt_stamp),
    .table_req     (table_req),
    .table_rule    (table_rule),
    .table_write   (table_write),
    .table_index   (table_index),
    .table_wdata   (table_wdata),
    .table_grant   (table_grant),
    .rule_rdata    (rule_rdata),
    .context_rdata (context_rdata),
    .irq_set       (irq_set)
  );

  reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11]),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .core_rst_raw_n (core_rst_n),
    .core_req       (core_req),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .core_irq       (core_irq)
  );

endmodule
