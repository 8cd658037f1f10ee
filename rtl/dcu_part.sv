// -----------------------------------------------------------------------------
// dcu_part.sv : host partition of the DCU
// -----------------------------------------------------------------------------

module dcu_part
  import dcu_pkg::*;
#(
  localparam int CHANNEL_W = $clog2(NUM_CHANNELS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out,

  input  logic                        host_req_valid,
  output logic                        host_req_ready,
  input  logic [HPA_W-1:0]            host_req_addr,
  input  logic [HOST_TAG_W-1:0]       host_req_tag,
  input  logic [OPCODE_W-1:0]         host_req_opcode,
  output logic                        host_cpl_valid,
  input  logic                        host_cpl_ready,
  output logic [HOST_TAG_W-1:0]       host_cpl_tag,
  output logic [STATUS_W-1:0]         host_cpl_status,

  output logic                        xbar_req_valid,
  output logic [CHANNEL_W-1:0]        xbar_req_channel,
  output logic [DEV_ADDR_W-1:0]       xbar_req_addr,
  output logic [OT_INDEX_W-1:0]       xbar_req_tag,
  output logic [OPCODE_W-1:0]         xbar_req_opcode,
  input  logic [NUM_CHANNELS-1:0]     xbar_credit,
  input  logic                        xbar_cpl_valid,
  input  logic [OT_INDEX_W-1:0]       xbar_cpl_tag,
  input  logic [STATUS_W-1:0]         xbar_cpl_status,

  input  logic                        map_wr_valid,
  output logic                        map_wr_ready,
  input  logic [MAP_INDEX_W-1:0]      map_wr_index,
  input  logic [BLOCK_W-1:0]          map_wr_block,
  input  logic                        map_wr_enable,
  input  logic                        map_wr_writable,
  input  logic                        map_wr_bad_parity,
  output logic                        map_wr_done,
  output logic                        map_ready,
  output logic                        map_empty,

  input  logic                        drain_valid,
  input  logic [BLOCK_W-1:0]          drain_block,
  output logic                        drain_busy,

  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [2:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,

  input  logic                        mbist_start,
  output logic                        mbist_done,
  output logic                        mbist_fail
);

  localparam int WINDOWS  = 4;
  localparam int BASE_W   = HPA_W - 28;
  localparam int SIZE_W   = 12;
  localparam int OFFSET_W = 28;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset stage
  // ---------------------------------------------------------------------------

  logic rst_stage;
  logic part_rst_n;

  always_ff @(posedge clk) begin
    rst_stage <= rst_n;
  end

  assign part_rst_n = test_mode ? rst_n : rst_stage;

  // ---------------------------------------------------------------------------
  // Window registers
  // ---------------------------------------------------------------------------

  logic [WINDOWS-1:0][BASE_W-1:0]      window_base;
  logic [WINDOWS-1:0][SIZE_W-1:0]      window_size;
  logic [WINDOWS-1:0][MAP_INDEX_W-1:0] window_first;
  logic [WINDOWS-1:0]                  window_enable;

  dcu_window_regs u_window_regs (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .window_base   (window_base),
    .window_size   (window_size),
    .window_first  (window_first),
    .window_enable (window_enable)
  );

  // ---------------------------------------------------------------------------
  // Host request port
  // ---------------------------------------------------------------------------

  logic                  open_next;
  logic                  head_take;
  logic                  head_valid;
  logic [HPA_W-1:0]      head_addr;
  logic [HOST_TAG_W-1:0] head_tag;
  logic [OPCODE_W-1:0]   head_opcode;
  logic                  port_empty;

  dcu_part_host_port u_host_port (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .open_next       (open_next),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_addr   (host_req_addr),
    .host_req_tag    (host_req_tag),
    .host_req_opcode (host_req_opcode),
    .take            (head_take),
    .head_valid      (head_valid),
    .head_addr       (head_addr),
    .head_tag        (head_tag),
    .head_opcode     (head_opcode),
    .empty           (port_empty)
  );

  // ---------------------------------------------------------------------------
  // Lookup pipeline
  // ---------------------------------------------------------------------------

  logic                   slot_busy;
  logic                   read_valid;
  logic                   read_sram;
  logic [WORD_ADDR_W-1:0] read_address;
  logic [WORD_W-1:0]      sram0_read_data;
  logic [WORD_W-1:0]      sram1_read_data;
  logic                   test_capture;
  logic [WORD_W-1:0]      test_word0;
  logic [WORD_W-1:0]      test_word1;
  logic                   check_valid;
  logic [STATUS_W-1:0]    check_status;
  logic [HOST_TAG_W-1:0]  check_tag;
  logic [OPCODE_W-1:0]    check_opcode;
  logic [BLOCK_W-1:0]     check_block;
  logic [OFFSET_W-1:0]    check_offset;
  logic                   issue;
  logic                   issue_error;
  logic                   lookup_empty;
  logic                   update_write;
  logic [MAP_INDEX_W-1:0] update_index;

  dcu_part_lookup u_lookup (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .head_valid    (head_valid),
    .head_addr     (head_addr),
    .head_tag      (head_tag),
    .head_opcode   (head_opcode),
    .head_take     (head_take),
    .window_base   (window_base),
    .window_size   (window_size),
    .window_first  (window_first),
    .window_enable (window_enable),
    .slot_busy     (slot_busy),
    .read_valid    (read_valid),
    .read_sram     (read_sram),
    .read_address  (read_address),
    .sram0_data    (sram0_read_data),
    .sram1_data    (sram1_read_data),
    .update_write  (update_write),
    .update_index  (update_index),
    .test_capture  (test_capture),
    .test_word0    (test_word0),
    .test_word1    (test_word1),
    .check_valid   (check_valid),
    .check_status  (check_status),
    .check_tag     (check_tag),
    .check_opcode  (check_opcode),
    .check_block   (check_block),
    .check_offset  (check_offset),
    .issue         (issue),
    .empty         (lookup_empty)
  );

  // ---------------------------------------------------------------------------
  // Issue and credits
  // ---------------------------------------------------------------------------

  logic                  table_free;
  logic [OT_INDEX_W-1:0] alloc_index;

  dcu_part_issue u_issue (
    .clk              (clk),
    .rst_n            (part_rst_n),
    .check_valid      (check_valid),
    .check_status     (check_status),
    .check_opcode     (check_opcode),
    .check_block      (check_block),
    .check_offset     (check_offset),
    .issue            (issue),
    .issue_error      (issue_error),
    .table_free       (table_free),
    .alloc_index      (alloc_index),
    .xbar_req_valid   (xbar_req_valid),
    .xbar_req_channel (xbar_req_channel),
    .xbar_req_addr    (xbar_req_addr),
    .xbar_req_tag     (xbar_req_tag),
    .xbar_req_opcode  (xbar_req_opcode),
    .xbar_credit      (xbar_credit)
  );

  // ---------------------------------------------------------------------------
  // Outstanding table
  // ---------------------------------------------------------------------------

  logic [OT_DEPTH-1:0]   cpl_onehot;
  logic [OT_DEPTH-1:0]   done;
  logic                  take;
  logic [OT_DEPTH-1:0]   take_onehot;
  logic                  release_valid;
  logic [OT_INDEX_W-1:0] release_index;
  logic [HOST_TAG_W-1:0] release_tag;
  logic [STATUS_W-1:0]   release_status;
  logic                  table_drain_match;
  logic                  table_empty;
  logic                  cpl_space;
  logic                  cpl_empty;

  dcu_ot_table u_table (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .alloc          (issue),
    .alloc_error    (issue_error),
    .alloc_status   (check_status),
    .alloc_tag      (check_tag),
    .alloc_block    (check_block),
    .free           (table_free),
    .alloc_index    (alloc_index),
    .cpl_valid      (xbar_cpl_valid),
    .cpl_tag        (xbar_cpl_tag),
    .cpl_status     (xbar_cpl_status),
    .cpl_onehot     (cpl_onehot),
    .done           (done),
    .take           (take),
    .take_onehot    (take_onehot),
    .release_valid  (release_valid),
    .release_index  (release_index),
    .release_tag    (release_tag),
    .release_status (release_status),
    .drain_block    (drain_block),
    .drain_match    (table_drain_match),
    .empty          (table_empty)
  );

  dcu_ot_picker u_picker (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .done          (done),
    .cpl_valid     (xbar_cpl_valid),
    .cpl_tag       (xbar_cpl_tag),
    .cpl_onehot    (cpl_onehot),
    .take          (take),
    .take_onehot   (take_onehot),
    .space         (cpl_space),
    .release_valid (release_valid),
    .release_index (release_index)
  );

  dcu_ot_cpl_buffer u_cpl_buffer (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .push            (release_valid),
    .push_tag        (release_tag),
    .push_status     (release_status),
    .space           (cpl_space),
    .empty           (cpl_empty),
    .host_cpl_valid  (host_cpl_valid),
    .host_cpl_ready  (host_cpl_ready),
    .host_cpl_tag    (host_cpl_tag),
    .host_cpl_status (host_cpl_status)
  );

  // ---------------------------------------------------------------------------
  // Drain query
  // ---------------------------------------------------------------------------

  // Lookups that read a released entry before its write are completed DECODE
  // by the lookup pipeline, so only device-pending table entries can be busy
  logic drain_busy_q;

  always_ff @(posedge clk) begin
    if (!part_rst_n)
      drain_busy_q <= 1'b0;
    else
      drain_busy_q <= drain_valid & table_drain_match;
  end

  assign drain_busy = drain_busy_q;

  // ---------------------------------------------------------------------------
  // Block map
  // ---------------------------------------------------------------------------

  logic                   update_accept;
  logic                   update_idle;
  logic                   map_open_next;
  logic                   test_active;
  logic                   test_write;
  logic [WORD_ADDR_W-1:0] test_address;
  logic                   test_pattern;
  logic                   idle;
  logic [1:0]             sram_enable;
  logic [1:0]             sram_write;
  logic [WORD_ADDR_W-1:0] sram_address;
  logic [WORD_W-1:0]      sram0_write_data;
  logic [WORD_W-1:0]      sram1_write_data;

  dcu_map_port u_map_port (
    .clk               (clk),
    .rst_n             (part_rst_n),
    .scan_en           (scan_en),
    .open_next         (map_open_next),
    .read_valid        (read_valid),
    .read_sram         (read_sram),
    .read_address      (read_address),
    .slot_busy         (slot_busy),
    .test_active       (test_active),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_pattern      (test_pattern),
    .map_wr_valid      (map_wr_valid),
    .map_wr_ready      (map_wr_ready),
    .map_wr_index      (map_wr_index),
    .map_wr_block      (map_wr_block),
    .map_wr_enable     (map_wr_enable),
    .map_wr_writable   (map_wr_writable),
    .map_wr_bad_parity (map_wr_bad_parity),
    .map_wr_done       (map_wr_done),
    .update_accept     (update_accept),
    .update_idle       (update_idle),
    .update_write      (update_write),
    .update_index      (update_index),
    .sram_enable       (sram_enable),
    .sram_write        (sram_write),
    .sram_address      (sram_address),
    .sram0_write_data  (sram0_write_data),
    .sram1_write_data  (sram1_write_data),
    .sram0_read_data   (sram0_read_data),
    .sram1_read_data   (sram1_read_data)
  );

  dcu_map_sram u_map_sram0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address),
    .write_data (sram0_write_data),
    .read_data  (sram0_read_data)
  );

  dcu_map_sram u_map_sram1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address),
    .write_data (sram1_write_data),
    .read_data  (sram1_read_data)
  );

  // ---------------------------------------------------------------------------
  // Map clear and memory BIST
  // ---------------------------------------------------------------------------

  assign idle = port_empty & lookup_empty & table_empty & cpl_empty & update_idle;

  dcu_mbist u_mbist (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .map_ready     (map_ready),
    .map_empty     (map_empty),
    .idle          (idle),
    .update_accept (update_accept),
    .update_ready  (map_wr_ready),
    .open_next     (open_next),
    .map_open_next (map_open_next),
    .test_active   (test_active),
    .test_write    (test_write),
    .test_address  (test_address),
    .test_pattern  (test_pattern),
    .test_capture  (test_capture),
    .test_word0    (test_word0),
    .test_word1    (test_word1)
  );

endmodule
