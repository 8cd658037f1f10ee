// -----------------------------------------------------------------------------
// dcu_top.sv : Adzen-DCU top level
// -----------------------------------------------------------------------------

module dcu_top
  import dcu_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   host0_req_valid,
  output logic                   host0_req_ready,
  input  logic [HPA_W-1:0]       host0_req_addr,
  input  logic [HOST_TAG_W-1:0]  host0_req_tag,
  input  logic [OPCODE_W-1:0]    host0_req_opcode,
  output logic                   host0_cpl_valid,
  input  logic                   host0_cpl_ready,
  output logic [HOST_TAG_W-1:0]  host0_cpl_tag,
  output logic [STATUS_W-1:0]    host0_cpl_status,

  input  logic                   host1_req_valid,
  output logic                   host1_req_ready,
  input  logic [HPA_W-1:0]       host1_req_addr,
  input  logic [HOST_TAG_W-1:0]  host1_req_tag,
  input  logic [OPCODE_W-1:0]    host1_req_opcode,
  output logic                   host1_cpl_valid,
  input  logic                   host1_cpl_ready,
  output logic [HOST_TAG_W-1:0]  host1_cpl_tag,
  output logic [STATUS_W-1:0]    host1_cpl_status,

  input  logic                   host2_req_valid,
  output logic                   host2_req_ready,
  input  logic [HPA_W-1:0]       host2_req_addr,
  input  logic [HOST_TAG_W-1:0]  host2_req_tag,
  input  logic [OPCODE_W-1:0]    host2_req_opcode,
  output logic                   host2_cpl_valid,
  input  logic                   host2_cpl_ready,
  output logic [HOST_TAG_W-1:0]  host2_cpl_tag,
  output logic [STATUS_W-1:0]    host2_cpl_status,

  input  logic                   host3_req_valid,
  output logic                   host3_req_ready,
  input  logic [HPA_W-1:0]       host3_req_addr,
  input  logic [HOST_TAG_W-1:0]  host3_req_tag,
  input  logic [OPCODE_W-1:0]    host3_req_opcode,
  output logic                   host3_cpl_valid,
  input  logic                   host3_cpl_ready,
  output logic [HOST_TAG_W-1:0]  host3_cpl_tag,
  output logic [STATUS_W-1:0]    host3_cpl_status,

  input  logic                   host4_req_valid,
  output logic                   host4_req_ready,
  input  logic [HPA_W-1:0]       host4_req_addr,
  input  logic [HOST_TAG_W-1:0]  host4_req_tag,
  input  logic [OPCODE_W-1:0]    host4_req_opcode,
  output logic                   host4_cpl_valid,
  input  logic                   host4_cpl_ready,
  output logic [HOST_TAG_W-1:0]  host4_cpl_tag,
  output logic [STATUS_W-1:0]    host4_cpl_status,

  input  logic                   host5_req_valid,
  output logic                   host5_req_ready,
  input  logic [HPA_W-1:0]       host5_req_addr,
  input  logic [HOST_TAG_W-1:0]  host5_req_tag,
  input  logic [OPCODE_W-1:0]    host5_req_opcode,
  output logic                   host5_cpl_valid,
  input  logic                   host5_cpl_ready,
  output logic [HOST_TAG_W-1:0]  host5_cpl_tag,
  output logic [STATUS_W-1:0]    host5_cpl_status,

  input  logic                   host6_req_valid,
  output logic                   host6_req_ready,
  input  logic [HPA_W-1:0]       host6_req_addr,
  input  logic [HOST_TAG_W-1:0]  host6_req_tag,
  input  logic [OPCODE_W-1:0]    host6_req_opcode,
  output logic                   host6_cpl_valid,
  input  logic                   host6_cpl_ready,
  output logic [HOST_TAG_W-1:0]  host6_cpl_tag,
  output logic [STATUS_W-1:0]    host6_cpl_status,

  input  logic                   host7_req_valid,
  output logic                   host7_req_ready,
  input  logic [HPA_W-1:0]       host7_req_addr,
  input  logic [HOST_TAG_W-1:0]  host7_req_tag,
  input  logic [OPCODE_W-1:0]    host7_req_opcode,
  output logic                   host7_cpl_valid,
  input  logic                   host7_cpl_ready,
  output logic [HOST_TAG_W-1:0]  host7_cpl_tag,
  output logic [STATUS_W-1:0]    host7_cpl_status,

  output logic                   ch0_req_valid,
  input  logic                   ch0_req_ready,
  output logic [DEV_ADDR_W-1:0]  ch0_req_addr,
  output logic [OT_INDEX_W-1:0]  ch0_req_tag,
  output logic [2:0]             ch0_req_host,
  output logic [OPCODE_W-1:0]    ch0_req_opcode,
  input  logic                   ch0_cpl_valid,
  output logic                   ch0_cpl_ready,
  input  logic [OT_INDEX_W-1:0]  ch0_cpl_tag,
  input  logic [2:0]             ch0_cpl_host,
  input  logic [STATUS_W-1:0]    ch0_cpl_status,

  output logic                   ch1_req_valid,
  input  logic                   ch1_req_ready,
  output logic [DEV_ADDR_W-1:0]  ch1_req_addr,
  output logic [OT_INDEX_W-1:0]  ch1_req_tag,
  output logic [2:0]             ch1_req_host,
  output logic [OPCODE_W-1:0]    ch1_req_opcode,
  input  logic                   ch1_cpl_valid,
  output logic                   ch1_cpl_ready,
  input  logic [OT_INDEX_W-1:0]  ch1_cpl_tag,
  input  logic [2:0]             ch1_cpl_host,
  input  logic [STATUS_W-1:0]    ch1_cpl_status,

  output logic                   ch2_req_valid,
  input  logic                   ch2_req_ready,
  output logic [DEV_ADDR_W-1:0]  ch2_req_addr,
  output logic [OT_INDEX_W-1:0]  ch2_req_tag,
  output logic [2:0]             ch2_req_host,
  output logic [OPCODE_W-1:0]    ch2_req_opcode,
  input  logic                   ch2_cpl_valid,
  output logic                   ch2_cpl_ready,
  input  logic [OT_INDEX_W-1:0]  ch2_cpl_tag,
  input  logic [2:0]             ch2_cpl_host,
  input  logic [STATUS_W-1:0]    ch2_cpl_status,

  output logic                   ch3_req_valid,
  input  logic                   ch3_req_ready,
  output logic [DEV_ADDR_W-1:0]  ch3_req_addr,
  output logic [OT_INDEX_W-1:0]  ch3_req_tag,
  output logic [2:0]             ch3_req_host,
  output logic [OPCODE_W-1:0]    ch3_req_opcode,
  input  logic                   ch3_cpl_valid,
  output logic                   ch3_cpl_ready,
  input  logic [OT_INDEX_W-1:0]  ch3_cpl_tag,
  input  logic [2:0]             ch3_cpl_host,
  input  logic [STATUS_W-1:0]    ch3_cpl_status,

  output logic                   axi_clk,
  input  logic                   axi_rst_n,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [11:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   fm_irq,

  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  input  logic                   trst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int HOST_W = $clog2(NUM_HOSTS);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic [NUM_CHANNELS-1:0] group_clk;
  logic                    axi_midpoint;
  logic                    core_rst_n_sync;
  logic                    top_rst_n;
  logic                    axi_rst_n_sync;

  dcu_clk_rst u_clk_rst (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .group_clk       (group_clk),
    .axi_clk         (axi_clk),
    .axi_midpoint    (axi_midpoint),
    .core_rst_n_sync (core_rst_n_sync),
    .top_rst_n       (top_rst_n),
    .axi_rst_n_sync  (axi_rst_n_sync)
  );

  // ---------------------------------------------------------------------------
  // Partition control buses
  // ---------------------------------------------------------------------------

  logic [NUM_HOSTS-1:0]       map_wr_valid;
  logic [NUM_HOSTS-1:0]       map_wr_ready;
  logic [MAP_INDEX_W-1:0]     map_wr_index;
  logic [BLOCK_W-1:0]         map_wr_block;
  logic                       map_wr_enable;
  logic                       map_wr_writable;
  logic                       map_wr_bad_parity;
  logic [NUM_HOSTS-1:0]       map_wr_done;
  logic [NUM_HOSTS-1:0]       map_ready;
  logic [NUM_HOSTS-1:0]       map_empty;
  logic                       drain_valid;
  logic [BLOCK_W-1:0]         drain_block;
  logic [NUM_HOSTS-1:0]       drain_busy;
  logic [NUM_HOSTS-1:0]       cfg_valid;
  logic                       cfg_write;
  logic [2:0]                 cfg_addr;
  logic [31:0]                cfg_wdata;
  logic [NUM_HOSTS-1:0][31:0] cfg_rdata;
  logic [NUM_HOSTS-1:0]       mbist_start;
  logic [NUM_HOSTS-1:0]       mbist_done;
  logic [NUM_HOSTS-1:0]       mbist_fail;

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  logic                   core_in_reset;
  logic                   request_event;
  logic                   request_ack;
  logic                   request_err;
  logic                   request_window;
  logic                   request_write;
  logic [5:0]             request_window_addr;
  logic                   request_id;
  logic [31:0]            request_wdata;
  logic                   ack_commit;
  logic                   response_valid;
  logic                   response_id;
  logic                   response_error;
  logic [31:0]            response_data;
  logic [MAP_INDEX_W-1:0] new_event_index;
  logic [2:0]             new_event_host;
  logic                   new_event_kind;
  logic                   new_event_writable;
  logic [BLOCK_W-1:0]     new_event_block;
  logic [7:0]             new_event_tag;
  logic                   event_push;
  logic                   ack_pop;
  logic                   err_inject_write;
  logic                   err_inject_arm;

  logic                   event_empty;
  logic                   event_full;
  logic                   event_pop;
  logic [4:0]             event_level;
  logic [MAP_INDEX_W-1:0] event_index;
  logic [2:0]             event_host;
  logic                   event_kind;
  logic                   event_writable;
  logic [BLOCK_W-1:0]     event_block;
  logic [7:0]             event_tag;
  logic                   sequencer_busy;
  logic                   add_ack_push;
  logic                   release_push;
  logic [7:0]             handoff_tag;
  logic [BLOCK_W-1:0]     handoff_block;
  logic                   releases_full;
  logic [3:0]             releases_pending;
  logic                   ack_empty;
  logic                   ack_full;
  logic                   ack_head_kind;
  logic [7:0]             ack_head_tag;
  logic [BLOCK_W-1:0]     ack_head_block;
  logic [4:0]             ack_level;
  logic                   ack_pushed;

  dcu_axi_slave u_axi_slave (
    .clk                 (axi_clk),
    .rst_n               (axi_rst_n_sync),
    .test_mode           (test_mode),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .fm_irq              (fm_irq),
    .core_in_reset       (core_in_reset),
    .map_ready           (map_ready),
    .map_empty           (map_empty),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .event_level         (event_level),
    .ack_level           (ack_level),
    .sequencer_busy      (sequencer_busy),
    .releases_pending    (releases_pending),
    .err_inject_arm      (err_inject_arm),
    .ack_pushed          (ack_pushed),
    .request_event       (request_event),
    .request_ack         (request_ack),
    .request_err         (request_err),
    .request_window      (request_window),
    .request_write       (request_write),
    .request_window_addr (request_window_addr),
    .request_id          (request_id),
    .request_wdata       (request_wdata),
    .ack_commit          (ack_commit),
    .event_index         (new_event_index),
    .event_host          (new_event_host),
    .event_kind          (new_event_kind),
    .event_writable      (new_event_writable),
    .event_block         (new_event_block),
    .event_tag           (new_event_tag),
    .response_valid      (response_valid),
    .response_id         (response_id),
    .response_error      (response_error),
    .response_data       (response_data)
  );

  dcu_cfg_bus u_cfg_bus (
    .clk                 (group_clk[0]),
    .rst_n               (top_rst_n),
    .core_rst_n_sync     (core_rst_n_sync),
    .axi_midpoint        (axi_midpoint),
    .request_event       (request_event),
    .request_ack         (request_ack),
    .request_err         (request_err),
    .request_window      (request_window),
    .request_write       (request_write),
    .request_window_addr (request_window_addr),
    .request_id          (request_id),
    .request_wdata       (request_wdata),
    .ack_commit          (ack_commit),
    .event_full          (event_full),
    .event_push          (event_push),
    .ack_empty           (ack_empty),
    .ack_head_kind       (ack_head_kind),
    .ack_head_tag        (ack_head_tag),
    .ack_head_block      (ack_head_block),
    .ack_pop             (ack_pop),
    .err_inject_write    (err_inject_write),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rdata           (cfg_rdata),
    .response_valid      (response_valid),
    .response_id         (response_id),
    .response_error      (response_error),
    .response_data       (response_data),
    .core_in_reset       (core_in_reset)
  );

  // ---------------------------------------------------------------------------
  // Events, map updates and releases
  // ---------------------------------------------------------------------------

  dcu_event_queue u_event_queue (
    .clk           (group_clk[0]),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .push          (event_push),
    .push_index    (new_event_index),
    .push_host     (new_event_host),
    .push_kind     (new_event_kind),
    .push_writable (new_event_writable),
    .push_block    (new_event_block),
    .push_tag      (new_event_tag),
    .pop           (event_pop),
    .head_index    (event_index),
    .head_host     (event_host),
    .head_kind     (event_kind),
    .head_writable (event_writable),
    .head_block    (event_block),
    .head_tag      (event_tag),
    .empty         (event_empty),
    .full          (event_full),
    .level         (event_level)
  );

  dcu_sequencer u_sequencer (
    .clk               (group_clk[0]),
    .rst_n             (top_rst_n),
    .event_empty       (event_empty),
    .event_index       (event_index),
    .event_host        (event_host),
    .event_kind        (event_kind),
    .event_writable    (event_writable),
    .event_block       (event_block),
    .event_tag         (event_tag),
    .event_pop         (event_pop),
    .map_wr_valid      (map_wr_valid),
    .map_wr_ready      (map_wr_ready),
    .map_wr_index      (map_wr_index),
    .map_wr_block      (map_wr_block),
    .map_wr_enable     (map_wr_enable),
    .map_wr_writable   (map_wr_writable),
    .map_wr_bad_parity (map_wr_bad_parity),
    .map_wr_done       (map_wr_done),
    .ack_full          (ack_full),
    .ack_push          (add_ack_push),
    .handoff_tag       (handoff_tag),
    .handoff_block     (handoff_block),
    .releases_full     (releases_full),
    .release_push      (release_push),
    .err_inject_write  (err_inject_write),
    .err_inject_value  (request_wdata[0]),
    .err_inject_arm    (err_inject_arm),
    .busy              (sequencer_busy)
  );

  dcu_scoreboard u_scoreboard (
    .clk              (group_clk[0]),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .axi_midpoint     (axi_midpoint),
    .release_push     (release_push),
    .add_ack_push     (add_ack_push),
    .handoff_tag      (handoff_tag),
    .handoff_block    (handoff_block),
    .releases_full    (releases_full),
    .releases_pending (releases_pending),
    .drain_valid      (drain_valid),
    .drain_block      (drain_block),
    .drain_busy       (drain_busy),
    .ack_pop          (ack_pop),
    .ack_empty        (ack_empty),
    .ack_full         (ack_full),
    .ack_head_kind    (ack_head_kind),
    .ack_head_tag     (ack_head_tag),
    .ack_head_block   (ack_head_block),
    .ack_level        (ack_level),
    .ack_pushed       (ack_pushed)
  );

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------

  logic [NUM_HOSTS-1:0]                    part_req_valid;
  logic [NUM_HOSTS-1:0][1:0]               part_req_channel;
  logic [NUM_HOSTS-1:0][DEV_ADDR_W-1:0]    part_req_addr;
  logic [NUM_HOSTS-1:0][OT_INDEX_W-1:0]    part_req_tag;
  logic [NUM_HOSTS-1:0][OPCODE_W-1:0]      part_req_opcode;
  logic [NUM_HOSTS-1:0][NUM_CHANNELS-1:0]  part_credit;
  logic [NUM_HOSTS-1:0]                    part_cpl_valid;
  logic [NUM_HOSTS-1:0][OT_INDEX_W-1:0]    part_cpl_tag;
  logic [NUM_HOSTS-1:0][STATUS_W-1:0]      part_cpl_status;
  logic [NUM_CHANNELS-1:0]                 ch_req_valid;
  logic [NUM_CHANNELS-1:0]                 ch_req_ready;
  logic [NUM_CHANNELS-1:0][DEV_ADDR_W-1:0] ch_req_addr;
  logic [NUM_CHANNELS-1:0][OT_INDEX_W-1:0] ch_req_tag;
  logic [NUM_CHANNELS-1:0][HOST_W-1:0]     ch_req_host;
  logic [NUM_CHANNELS-1:0][OPCODE_W-1:0]   ch_req_opcode;
  logic [NUM_CHANNELS-1:0]                 ch_cpl_valid;
  logic [NUM_CHANNELS-1:0]                 ch_cpl_ready;
  logic [NUM_CHANNELS-1:0][OT_INDEX_W-1:0] ch_cpl_tag;
  logic [NUM_CHANNELS-1:0][HOST_W-1:0]     ch_cpl_host;
  logic [NUM_CHANNELS-1:0][STATUS_W-1:0]   ch_cpl_status;

  dcu_xbar u_xbar (
    .group_clk        (group_clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .part_req_valid   (part_req_valid),
    .part_req_channel (part_req_channel),
    .part_req_addr    (part_req_addr),
    .part_req_tag     (part_req_tag),
    .part_req_opcode  (part_req_opcode),
    .part_credit      (part_credit),
    .part_cpl_valid   (part_cpl_valid),
    .part_cpl_tag     (part_cpl_tag),
    .part_cpl_status  (part_cpl_status),
    .ch_req_valid     (ch_req_valid),
    .ch_req_ready     (ch_req_ready),
    .ch_req_addr      (ch_req_addr),
    .ch_req_tag       (ch_req_tag),
    .ch_req_host      (ch_req_host),
    .ch_req_opcode    (ch_req_opcode),
    .ch_cpl_valid     (ch_cpl_valid),
    .ch_cpl_ready     (ch_cpl_ready),
    .ch_cpl_tag       (ch_cpl_tag),
    .ch_cpl_host      (ch_cpl_host),
    .ch_cpl_status    (ch_cpl_status)
  );

  // Channel 0
  assign ch0_req_valid    = ch_req_valid[0];
  assign ch_req_ready[0]  = ch0_req_ready;
  assign ch0_req_addr     = ch_req_addr[0];
  assign ch0_req_tag      = ch_req_tag[0];
  assign ch0_req_host     = ch_req_host[0];
  assign ch0_req_opcode   = ch_req_opcode[0];
  assign ch_cpl_valid[0]  = ch0_cpl_valid;
  assign ch0_cpl_ready    = ch_cpl_ready[0];
  assign ch_cpl_tag[0]    = ch0_cpl_tag;
  assign ch_cpl_host[0]   = ch0_cpl_host;
  assign ch_cpl_status[0] = ch0_cpl_status;

  // Channel 1
  assign ch1_req_valid    = ch_req_valid[1];
  assign ch_req_ready[1]  = ch1_req_ready;
  assign ch1_req_addr     = ch_req_addr[1];
  assign ch1_req_tag      = ch_req_tag[1];
  assign ch1_req_host     = ch_req_host[1];
  assign ch1_req_opcode   = ch_req_opcode[1];
  assign ch_cpl_valid[1]  = ch1_cpl_valid;
  assign ch1_cpl_ready    = ch_cpl_ready[1];
  assign ch_cpl_tag[1]    = ch1_cpl_tag;
  assign ch_cpl_host[1]   = ch1_cpl_host;
  assign ch_cpl_status[1] = ch1_cpl_status;

  // Channel 2
  assign ch2_req_valid    = ch_req_valid[2];
  assign ch_req_ready[2]  = ch2_req_ready;
  assign ch2_req_addr     = ch_req_addr[2];
  assign ch2_req_tag      = ch_req_tag[2];
  assign ch2_req_host     = ch_req_host[2];
  assign ch2_req_opcode   = ch_req_opcode[2];
  assign ch_cpl_valid[2]  = ch2_cpl_valid;
  assign ch2_cpl_ready    = ch_cpl_ready[2];
  assign ch_cpl_tag[2]    = ch2_cpl_tag;
  assign ch_cpl_host[2]   = ch2_cpl_host;
  assign ch_cpl_status[2] = ch2_cpl_status;

  // Channel 3
  assign ch3_req_valid    = ch_req_valid[3];
  assign ch_req_ready[3]  = ch3_req_ready;
  assign ch3_req_addr     = ch_req_addr[3];
  assign ch3_req_tag      = ch_req_tag[3];
  assign ch3_req_host     = ch_req_host[3];
  assign ch3_req_opcode   = ch_req_opcode[3];
  assign ch_cpl_valid[3]  = ch3_cpl_valid;
  assign ch3_cpl_ready    = ch_cpl_ready[3];
  assign ch_cpl_tag[3]    = ch3_cpl_tag;
  assign ch_cpl_host[3]   = ch3_cpl_host;
  assign ch_cpl_status[3] = ch3_cpl_status;

  // ---------------------------------------------------------------------------
  // Test access port
  // ---------------------------------------------------------------------------

  dcu_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .core_clk    (core_clk),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // Chains of the top's own flops are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:NUM_HOSTS*PART_SCAN_CHAINS] = '0;

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  dcu_part u_part0 (
    .clk               (group_clk[0]),
    .rst_n             (core_rst_n_sync),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:0]),
    .scan_out          (scan_out[15:0]),
    .host_req_valid    (host0_req_valid),
    .host_req_ready    (host0_req_ready),
    .host_req_addr     (host0_req_addr),
    .host_req_tag      (host0_req_tag),
    .host_req_opcode   (host0_req_opcode),
    .host_cpl_valid    (host0_cpl_valid),
    .host_cpl_ready    (host0_cpl_ready),
    .host_cpl_tag      (host0_cpl_tag),
    .host_cpl_status   (host0_cpl_status),
    .xbar_req_valid    (part_req_valid[0]),
    .xbar_req_channel  (part_req_channel[0]),
    .xbar_req_addr     (part_req_addr[0]),
    .xbar_req_tag      (part_req_tag[0]),
    .xbar_req_opcode   (part_req_opcode[0]),
    .xbar_credit       (part_credit[0]),
    .xbar_cpl_valid    (part_cpl_valid[0]),
    .xbar_cpl_tag      (part_cpl_tag[0]),
    .xbar_cpl_status   (part_cpl_status[0]),
    .map_wr_valid      (map_wr_valid[0]),
    .map_wr_ready      (map_wr_ready[0]),
    .map_wr_index      (map_wr_index),
    .map_wr_block      (map_wr_block),
    .map_wr_enable     (map_wr_enable),
    .map_wr_writable   (map_wr_writable),
    .map_wr_bad_parity (map_wr_bad_parity),
    .map_wr_done       (map_wr_done[0]),
    .map_ready         (map_ready[0]),
    .map_empty         (map_empty[0]),
    .drain_valid       (drain_valid),
    .drain_block       (drain_block),
    .drain_busy        (drain_busy[0]),
    .cfg_valid         (cfg_valid[0]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[0]),
    .mbist_start       (mbist_start[0]),
    .mbist_done        (mbist_done[0]),
    .mbist_fail        (mbist_fail[0])
  );

  dcu_part u_part1 (
    .clk               (group_clk[0]),
    .rst_n             (core_rst_n_sync),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:16]),
    .scan_out          (scan_out[31:16]),
    .host_req_valid    (host1_req_valid),
    .host_req_ready    (host1_req_ready),
    .host_req_addr     (host1_req_addr),
    .host_req_tag      (host1_req_tag),
    .host_req_opcode   (host1_req_opcode),
    .host_cpl_valid    (host1_cpl_valid),
    .host_cpl_ready    (host1_cpl_ready),
    .host_cpl_tag      (host1_cpl_tag),
    .host_cpl_status   (host1_cpl_status),
    .xbar_req_valid    (part_req_valid[1]),
    .xbar_req_channel  (part_req_channel[1]),
    .xbar_req_addr     (part_req_addr[1]),
    .xbar_req_tag      (part_req_tag[1]),
    .xbar_req_opcode   (part_req_opcode[1]),
    .xbar_credit       (part_credit[1]),
    .xbar_cpl_valid    (part_cpl_valid[1]),
    .xbar_cpl_tag      (part_cpl_tag[1]),
    .xbar_cpl_status   (part_cpl_status[1]),
    .map_wr_valid      (map_wr_valid[1]),
    .map_wr_ready      (map_wr_ready[1]),
    .map_wr_index      (map_wr_index),
    .map_wr_block      (map_wr_block),
    .map_wr_enable     (map_wr_enable),
    .map_wr_writable   (map_wr_writable),
    .map_wr_bad_parity (map_wr_bad_parity),
    .map_wr_done       (map_wr_done[1]),
    .map_ready         (map_ready[1]),
    .map_empty         (map_empty[1]),
    .drain_valid       (drain_valid),
    .drain_block       (drain_block),
    .drain_busy        (drain_busy[1]),
    .cfg_valid         (cfg_valid[1]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[1]),
    .mbist_start       (mbist_start[1]),
    .mbist_done        (mbist_done[1]),
    .mbist_fail        (mbist_fail[1])
  );

  dcu_part u_part2 (
    .clk               (group_clk[1]),
    .rst_n             (core_rst_n_sync),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[47:32]),
    .scan_out          (scan_out[47:32]),
    .host_req_valid    (host2_req_valid),
    .host_req_ready    (host2_req_ready),
    .host_req_addr     (host2_req_addr),
    .host_req_tag      (host2_req_tag),
    .host_req_opcode   (host2_req_opcode),
    .host_cpl_valid    (host2_cpl_valid),
    .host_cpl_ready    (host2_cpl_ready),
    .host_cpl_tag      (host2_cpl_tag),
    .host_cpl_status   (host2_cpl_status),
    .xbar_req_valid    (part_req_valid[2]),
    .xbar_req_channel  (part_req_channel[2]),
    .xbar_req_addr     (part_req_addr[2]),
    .xbar_req_tag      (part_req_tag[2]),
    .xbar_req_opcode   (part_req_opcode[2]),
    .xbar_credit       (part_credit[2]),
    .xbar_cpl_valid    (part_cpl_valid[2]),
    .xbar_cpl_tag      (part_cpl_tag[2]),
    .xbar_cpl_status   (part_cpl_status[2]),
    .map_wr_valid      (map_wr_valid[2]),
    .map_wr_ready      (map_wr_ready[2]),
    .map_wr_index      (map_wr_index),
    .map_wr_block      (map_wr_block),
    .map_wr_enable     (map_wr_enable),
    .map_wr_writable   (map_wr_writable),
    .map_wr_bad_parity (map_wr_bad_parity),
    .map_wr_done       (map_wr_done[2]),
    .map_ready         (map_ready[2]),
    .map_empty         (map_empty[2]),
    .drain_valid       (drain_valid),
    .drain_block       (drain_block),
    .drain_busy        (drain_busy[2]),
    .cfg_valid         (cfg_valid[2]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[2]),
    .mbist_start       (mbist_start[2]),
    .mbist_done        (mbist_done[2]),
    .mbist_fail        (mbist_fail[2])
  );

  dcu_part u_part3 (
    .clk               (group_clk[1]),
    .rst_n             (core_rst_n_sync),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[63:48]),
    .scan_out          (scan_out[63:48]),
    .host_req_valid    (host3_req_valid),
    .host_req_ready    (host3_req_ready),
    .host_req_addr     (host3_req_addr),
    .host_req_tag      (host3_req_tag),
    .host_req_opcode   (host3_req_opcode),
    .host_cpl_valid    (host3_cpl_valid),
    .host_cpl_ready    (host3_cpl_ready),
    .host_cpl_tag      (host3_cpl_tag),
    .host_cpl_status   (host3_cpl_status),
    .xbar_req_valid    (part_req_valid[3]),
    .xbar_req_channel  (part_req_channel[3]),
    .xbar_req_addr     (part_req_addr[3]),
    .xbar_req_tag      (part_req_tag[3]),
    .xbar_req_opcode   (part_req_opcode[3]),
    .xbar_credit       (part_credit[3]),
    .xbar_cpl_valid    (part_cpl_valid[3]),
    .xbar_cpl_tag      (part_cpl_tag[3]),
    .xbar_cpl_status   (part_cpl_status[3]),
    .map_wr_valid      (map_wr_valid[3]),
    .map_wr_ready      (map_wr_ready[3]),
    .map_wr_index      (map_wr_index),
    .map_wr_block      (map_wr_block),
    .map_wr_enable     (map_wr_enable),
    .map_wr_writable   (map_wr_writable),
    .map_wr_bad_parity (map_wr_bad_parity),
    .map_wr_done       (map_wr_done[3]),
    .map_ready         (map_ready[3]),
    .map_empty         (map_empty[3]),
    .drain_valid       (drain_valid),
    .drain_block       (drain_block),
    .drain_busy        (drain_busy[3]),
    .cfg_valid         (cfg_valid[3]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[3]),
    .mbist_start       (mbist_start[3]),
    .mbist_done        (mbist_done[3]),
    .mbist_fail        (mbist_fail[3])
  );

  dcu_part u_part4 (
    .clk               (group_clk[2]),
    .rst_n             (core_rst_n_sync),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[79:64]),
    .scan_out          (scan_out[79:64]),
    .host_req_valid    (host4_req_valid),
    .host_req_ready    (host4_req_ready),
    .host_req_addr     (host4_req_addr),
    .host_req_tag      (host4_req_tag),
    .host_req_opcode   (host4_req_opcode),
    .host_cpl_valid    (host4_cpl_valid),
    .host_cpl_ready    (host4_cpl_ready),
    .host_cpl_tag      (host4_cpl_tag),
    .host_cpl_status   (host4_cpl_status),
    .xbar_req_valid    (part_req_valid[4]),
    .xbar_req_channel  (part_req_channel[4]),
    .xbar_req_addr     (part_req_addr[4]),
    .xbar_req_tag      (part_req_tag[4]),
    .xbar_req_opcode   (part_req_opcode[4]),
    .xbar_credit       (part_credit[4]),
    .xbar_cpl_valid    (part_cpl_valid[4]),
    .xbar_cpl_tag      (part_cpl_tag[4]),
    .xbar_cpl_status   (part_cpl_status[4]),
    .map_wr_valid      (map_wr_valid[4]),
    .map_wr_ready      (map_wr_ready[4]),
    .map_wr_index      (map_wr_index),
    .map_wr_block      (map_wr_block),
    .map_wr_enable     (map_wr_enable),
    .map_wr_writable   (map_wr_writable),
    .map_wr_bad_parity (map_wr_bad_parity),
    .map_wr_done       (map_wr_done[4]),
    .map_ready         (map_ready[4]),
    .map_empty         (map_empty[4]),
    .drain_valid       (drain_valid),
    .drain_block       (drain_block),
    .drain_busy        (drain_busy[4]),
    .cfg_valid         (cfg_valid[4]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[4]),
    .mbist_start       (mbist_start[4]),
    .mbist_done        (mbist_done[4]),
    .mbist_fail        (mbist_fail[4])
  );

  dcu_part u_part5 (
    .clk               (group_clk[2]),
    .rst_n             (core_rst_n_sync),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[95:80]),
    .scan_out          (scan_out[95:80]),
    .host_req_valid    (host5_req_valid),
    .host_req_ready    (host5_req_ready),
    .host_req_addr     (host5_req_addr),
    .host_req_tag      (host5_req_tag),
    .host_req_opcode   (host5_req_opcode),
    .host_cpl_valid    (host5_cpl_valid),
    .host_cpl_ready    (host5_cpl_ready),
    .host_cpl_tag      (host5_cpl_tag),
    .host_cpl_status   (host5_cpl_status),
    .xbar_req_valid    (part_req_valid[5]),
    .xbar_req_channel  (part_req_channel[5]),
    .xbar_req_addr     (part_req_addr[5]),
    .xbar_req_tag      (part_req_tag[5]),
    .xbar_req_opcode   (part_req_opcode[5]),
    .xbar_credit       (part_credit[5]),
    .xbar_cpl_valid    (part_cpl_valid[5]),
    .xbar_cpl_tag      (part_cpl_tag[5]),
    .xbar_cpl_status   (part_cpl_status[5]),
    .map_wr_valid      (map_wr_valid[5]),
    .map_wr_ready      (map_wr_ready[5]),
    .map_wr_index      (map_wr_index),
    .map_wr_block      (map_wr_block),
    .map_wr_enable     (map_wr_enable),
    .map_wr_writable   (map_wr_writable),
    .map_wr_bad_parity (map_wr_bad_parity),
    .map_wr_done       (map_wr_done[5]),
    .map_ready         (map_ready[5]),
    .map_empty         (map_empty[5]),
    .drain_valid       (drain_valid),
    .drain_block       (drain_block),
    .drain_busy        (drain_busy[5]),
    .cfg_valid         (cfg_valid[5]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[5]),
    .mbist_start       (mbist_start[5]),
    .mbist_done        (mbist_done[5]),
    .mbist_fail        (mbist_fail[5])
  );

  dcu_part u_part6 (
    .clk               (group_clk[3]),
    .rst_n             (core_rst_n_sync),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[111:96]),
    .scan_out          (scan_out[111:96]),
    .host_req_valid    (host6_req_valid),
    .host_req_ready    (host6_req_ready),
    .host_req_addr     (host6_req_addr),
    .host_req_tag      (host6_req_tag),
    .host_req_opcode   (host6_req_opcode),
    .host_cpl_valid    (host6_cpl_valid),
    .host_cpl_ready    (host6_cpl_ready),
    .host_cpl_tag      (host6_cpl_tag),
    .host_cpl_status   (host6_cpl_status),
    .xbar_req_valid    (part_req_valid[6]),
    .xbar_req_channel  (part_req_channel[6]),
    .xbar_req_addr     (part_req_addr[6]),
    .xbar_req_tag      (part_req_tag[6]),
    .xbar_req_opcode   (part_req_opcode[6]),
    .xbar_credit       (part_credit[6]),
    .xbar_cpl_valid    (part_cpl_valid[6]),
    .xbar_cpl_tag      (part_cpl_tag[6]),
    .xbar_cpl_status   (part_cpl_status[6]),
    .map_wr_valid      (map_wr_valid[6]),
    .map_wr_ready      (map_wr_ready[6]),
    .map_wr_index      (map_wr_index),
    .map_wr_block      (map_wr_block),
    .map_wr_enable     (map_wr_enable),
    .map_wr_writable   (map_wr_writable),
    .map_wr_bad_parity (map_wr_bad_parity),
    .map_wr_done       (map_wr_done[6]),
    .map_ready         (map_ready[6]),
    .map_empty         (map_empty[6]),
    .drain_valid       (drain_valid),
    .drain_block       (drain_block),
    .drain_busy        (drain_busy[6]),
    .cfg_valid         (cfg_valid[6]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[6]),
    .mbist_start       (mbist_start[6]),
    .mbist_done        (mbist_done[6]),
    .mbist_fail        (mbist_fail[6])
  );

  dcu_part u_part7 (
    .clk               (group_clk[3]),
    .rst_n             (core_rst_n_sync),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[127:112]),
    .scan_out          (scan_out[127:112]),
    .host_req_valid    (host7_req_valid),
    .host_req_ready    (host7_req_ready),
    .host_req_addr     (host7_req_addr),
    .host_req_tag      (host7_req_tag),
    .host_req_opcode   (host7_req_opcode),
    .host_cpl_valid    (host7_cpl_valid),
    .host_cpl_ready    (host7_cpl_ready),
    .host_cpl_tag      (host7_cpl_tag),
    .host_cpl_status   (host7_cpl_status),
    .xbar_req_valid    (part_req_valid[7]),
    .xbar_req_channel  (part_req_channel[7]),
    .xbar_req_addr     (part_req_addr[7]),
    .xbar_req_tag      (part_req_tag[7]),
    .xbar_req_opcode   (part_req_opcode[7]),
    .xbar_credit       (part_credit[7]),
    .xbar_cpl_valid    (part_cpl_valid[7]),
    .xbar_cpl_tag      (part_cpl_tag[7]),
    .xbar_cpl_status   (part_cpl_status[7]),
    .map_wr_valid      (map_wr_valid[7]),
    .map_wr_ready      (map_wr_ready[7]),
    .map_wr_index      (map_wr_index),
    .map_wr_block      (map_wr_block),
    .map_wr_enable     (map_wr_enable),
    .map_wr_writable   (map_wr_writable),
    .map_wr_bad_parity (map_wr_bad_parity),
    .map_wr_done       (map_wr_done[7]),
    .map_ready         (map_ready[7]),
    .map_empty         (map_empty[7]),
    .drain_valid       (drain_valid),
    .drain_block       (drain_block),
    .drain_busy        (drain_busy[7]),
    .cfg_valid         (cfg_valid[7]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[7]),
    .mbist_start       (mbist_start[7]),
    .mbist_done        (mbist_done[7]),
    .mbist_fail        (mbist_fail[7])
  );

endmodule
