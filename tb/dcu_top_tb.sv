// -----------------------------------------------------------------------------
// dcu_top_tb.sv : self-checking testbench of dcu_top
// -----------------------------------------------------------------------------

module dcu_top_tb;

  import dcu_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map and codes
  // ---------------------------------------------------------------------------

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h00C;
  localparam logic [11:0] REG_EVENT_LO     = 12'h010;
  localparam logic [11:0] REG_EVENT_HI     = 12'h014;
  localparam logic [11:0] REG_ACK          = 12'h018;
  localparam logic [11:0] REG_QUEUE_STATUS = 12'h01C;
  localparam logic [11:0] REG_ERR_INJECT   = 12'h020;
  localparam logic [11:0] REG_UNUSED       = 12'h024;

  localparam logic [31:0] ID_VALUE     = 32'h4443_5501;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DC0_1001;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // Outputs hold their reset values from the sixth edge after the one that
  // first samples the pin low, which is the seventh edge with the pin low
  localparam int RESET_EDGES = 7;
  localparam int MAP_CLEAR   = 256;

  // ---------------------------------------------------------------------------
  // Clocks, resets and test pins
  // ---------------------------------------------------------------------------

  real   period_ns;
  string test_name;

  logic core_clk;
  logic core_rst_n;
  logic axi_clk;
  logic axi_rst_n;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // The design's own assertions wait for the reset to reach every register,
  // as the bench's checks do. From a power-up state of all ones, a FIFO
  // starts full while its reset stage still reads released.
  initial begin
    $assertoff;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    trst_n     = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    tms        = 1'b1;
    tdi        = 1'b0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // TCK runs at 50 MHz with edges set apart from core_clk edges, and stops
  // at tck_stop_level while tck_run is low. A slip lengthens the next half
  // period once, which moves every later edge against core_clk.
  logic tck_run;
  logic tck_stop_level;
  real  tck_slip;

  initial begin
    real half;
    tck            = 1'b0;
    tck_run        = 1'b1;
    tck_stop_level = 1'b0;
    tck_slip       = 0.0;
    #0.25;
    forever begin
      half     = 10.0 + tck_slip;
      tck_slip = 0.0;
      #(half);
      if (tck_run || tck != tck_stop_level)
        tck = ~tck;
    end
  end

  // ---------------------------------------------------------------------------
  // Port arrays
  // ---------------------------------------------------------------------------

  logic                  host_req_valid   [NUM_HOSTS];
  logic                  host_req_ready   [NUM_HOSTS];
  logic [HPA_W-1:0]      host_req_addr    [NUM_HOSTS];
  logic [HOST_TAG_W-1:0] host_req_tag     [NUM_HOSTS];
  logic [OPCODE_W-1:0]   host_req_opcode  [NUM_HOSTS];
  logic                  host_cpl_valid   [NUM_HOSTS];
  logic                  host_cpl_ready   [NUM_HOSTS];
  logic [HOST_TAG_W-1:0] host_cpl_tag     [NUM_HOSTS];
  logic [STATUS_W-1:0]   host_cpl_status  [NUM_HOSTS];

  logic                  channel_req_valid  [NUM_CHANNELS];
  logic                  channel_req_ready  [NUM_CHANNELS];
  logic [DEV_ADDR_W-1:0] channel_req_addr   [NUM_CHANNELS];
  logic [OT_INDEX_W-1:0] channel_req_tag    [NUM_CHANNELS];
  logic [2:0]            channel_req_host   [NUM_CHANNELS];
  logic [OPCODE_W-1:0]   channel_req_opcode [NUM_CHANNELS];
  logic                  channel_cpl_valid  [NUM_CHANNELS];
  logic                  channel_cpl_ready  [NUM_CHANNELS];
  logic [OT_INDEX_W-1:0] channel_cpl_tag    [NUM_CHANNELS];
  logic [2:0]            channel_cpl_host   [NUM_CHANNELS];
  logic [STATUS_W-1:0]   channel_cpl_status [NUM_CHANNELS];

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        fm_irq;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  dcu_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .host0_req_valid  (host_req_valid[0]),
    .host0_req_ready  (host_req_ready[0]),
    .host0_req_addr   (host_req_addr[0]),
    .host0_req_tag    (host_req_tag[0]),
    .host0_req_opcode (host_req_opcode[0]),
    .host0_cpl_valid  (host_cpl_valid[0]),
    .host0_cpl_ready  (host_cpl_ready[0]),
    .host0_cpl_tag    (host_cpl_tag[0]),
    .host0_cpl_status (host_cpl_status[0]),
    .host1_req_valid  (host_req_valid[1]),
    .host1_req_ready  (host_req_ready[1]),
    .host1_req_addr   (host_req_addr[1]),
    .host1_req_tag    (host_req_tag[1]),
    .host1_req_opcode (host_req_opcode[1]),
    .host1_cpl_valid  (host_cpl_valid[1]),
    .host1_cpl_ready  (host_cpl_ready[1]),
    .host1_cpl_tag    (host_cpl_tag[1]),
    .host1_cpl_status (host_cpl_status[1]),
    .host2_req_valid  (host_req_valid[2]),
    .host2_req_ready  (host_req_ready[2]),
    .host2_req_addr   (host_req_addr[2]),
    .host2_req_tag    (host_req_tag[2]),
    .host2_req_opcode (host_req_opcode[2]),
    .host2_cpl_valid  (host_cpl_valid[2]),
    .host2_cpl_ready  (host_cpl_ready[2]),
    .host2_cpl_tag    (host_cpl_tag[2]),
    .host2_cpl_status (host_cpl_status[2]),
    .host3_req_valid  (host_req_valid[3]),
    .host3_req_ready  (host_req_ready[3]),
    .host3_req_addr   (host_req_addr[3]),
    .host3_req_tag    (host_req_tag[3]),
    .host3_req_opcode (host_req_opcode[3]),
    .host3_cpl_valid  (host_cpl_valid[3]),
    .host3_cpl_ready  (host_cpl_ready[3]),
    .host3_cpl_tag    (host_cpl_tag[3]),
    .host3_cpl_status (host_cpl_status[3]),
    .host4_req_valid  (host_req_valid[4]),
    .host4_req_ready  (host_req_ready[4]),
    .host4_req_addr   (host_req_addr[4]),
    .host4_req_tag    (host_req_tag[4]),
    .host4_req_opcode (host_req_opcode[4]),
    .host4_cpl_valid  (host_cpl_valid[4]),
    .host4_cpl_ready  (host_cpl_ready[4]),
    .host4_cpl_tag    (host_cpl_tag[4]),
    .host4_cpl_status (host_cpl_status[4]),
    .host5_req_valid  (host_req_valid[5]),
    .host5_req_ready  (host_req_ready[5]),
    .host5_req_addr   (host_req_addr[5]),
    .host5_req_tag    (host_req_tag[5]),
    .host5_req_opcode (host_req_opcode[5]),
    .host5_cpl_valid  (host_cpl_valid[5]),
    .host5_cpl_ready  (host_cpl_ready[5]),
    .host5_cpl_tag    (host_cpl_tag[5]),
    .host5_cpl_status (host_cpl_status[5]),
    .host6_req_valid  (host_req_valid[6]),
    .host6_req_ready  (host_req_ready[6]),
    .host6_req_addr   (host_req_addr[6]),
    .host6_req_tag    (host_req_tag[6]),
    .host6_req_opcode (host_req_opcode[6]),
    .host6_cpl_valid  (host_cpl_valid[6]),
    .host6_cpl_ready  (host_cpl_ready[6]),
    .host6_cpl_tag    (host_cpl_tag[6]),
    .host6_cpl_status (host_cpl_status[6]),
    .host7_req_valid  (host_req_valid[7]),
    .host7_req_ready  (host_req_ready[7]),
    .host7_req_addr   (host_req_addr[7]),
    .host7_req_tag    (host_req_tag[7]),
    .host7_req_opcode (host_req_opcode[7]),
    .host7_cpl_valid  (host_cpl_valid[7]),
    .host7_cpl_ready  (host_cpl_ready[7]),
    .host7_cpl_tag    (host_cpl_tag[7]),
    .host7_cpl_status (host_cpl_status[7]),
    .ch0_req_valid    (channel_req_valid[0]),
    .ch0_req_ready    (channel_req_ready[0]),
    .ch0_req_addr     (channel_req_addr[0]),
    .ch0_req_tag      (channel_req_tag[0]),
    .ch0_req_host     (channel_req_host[0]),
    .ch0_req_opcode   (channel_req_opcode[0]),
    .ch0_cpl_valid    (channel_cpl_valid[0]),
    .ch0_cpl_ready    (channel_cpl_ready[0]),
    .ch0_cpl_tag      (channel_cpl_tag[0]),
    .ch0_cpl_host     (channel_cpl_host[0]),
    .ch0_cpl_status   (channel_cpl_status[0]),
    .ch1_req_valid    (channel_req_valid[1]),
    .ch1_req_ready    (channel_req_ready[1]),
    .ch1_req_addr     (channel_req_addr[1]),
    .ch1_req_tag      (channel_req_tag[1]),
    .ch1_req_host     (channel_req_host[1]),
    .ch1_req_opcode   (channel_req_opcode[1]),
    .ch1_cpl_valid    (channel_cpl_valid[1]),
    .ch1_cpl_ready    (channel_cpl_ready[1]),
    .ch1_cpl_tag      (channel_cpl_tag[1]),
    .ch1_cpl_host     (channel_cpl_host[1]),
    .ch1_cpl_status   (channel_cpl_status[1]),
    .ch2_req_valid    (channel_req_valid[2]),
    .ch2_req_ready    (channel_req_ready[2]),
    .ch2_req_addr     (channel_req_addr[2]),
    .ch2_req_tag      (channel_req_tag[2]),
    .ch2_req_host     (channel_req_host[2]),
    .ch2_req_opcode   (channel_req_opcode[2]),
    .ch2_cpl_valid    (channel_cpl_valid[2]),
    .ch2_cpl_ready    (channel_cpl_ready[2]),
    .ch2_cpl_tag      (channel_cpl_tag[2]),
    .ch2_cpl_host     (channel_cpl_host[2]),
    .ch2_cpl_status   (channel_cpl_status[2]),
    .ch3_req_valid    (channel_req_valid[3]),
    .ch3_req_ready    (channel_req_ready[3]),
    .ch3_req_addr     (channel_req_addr[3]),
    .ch3_req_tag      (channel_req_tag[3]),
    .ch3_req_host     (channel_req_host[3]),
    .ch3_req_opcode   (channel_req_opcode[3]),
    .ch3_cpl_valid    (channel_cpl_valid[3]),
    .ch3_cpl_ready    (channel_cpl_ready[3]),
    .ch3_cpl_tag      (channel_cpl_tag[3]),
    .ch3_cpl_host     (channel_cpl_host[3]),
    .ch3_cpl_status   (channel_cpl_status[3]),
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .fm_irq           (fm_irq),
    .tck              (tck),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .trst_n           (trst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Host agents
  // ---------------------------------------------------------------------------

  logic        host_enable        [NUM_HOSTS];
  logic [7:0]  host_issue_percent [NUM_HOSTS];
  logic [23:0] host_base_block    [NUM_HOSTS];
  logic [63:0] host_slot_mask     [NUM_HOSTS];
  logic [63:0] host_write_mask    [NUM_HOSTS];
  logic [7:0]  host_write_percent [NUM_HOSTS];
  logic [1:0]  host_pattern       [NUM_HOSTS];
  logic        host_in_turn       [NUM_HOSTS];
  logic [15:0] host_error_period  [NUM_HOSTS];
  logic [31:0] host_issue_limit   [NUM_HOSTS];
  logic [5:0]  host_error_slot    [NUM_HOSTS];
  logic [7:0]  host_ready_percent [NUM_HOSTS];
  logic        host_cpl_hold      [NUM_HOSTS];
  logic [31:0] host_issued        [NUM_HOSTS];
  logic [31:0] host_accepted      [NUM_HOSTS];
  logic [31:0] host_completed     [NUM_HOSTS];

  initial begin
    for (int h = 0; h < NUM_HOSTS; h++) begin
      host_enable[h]        = 1'b0;
      host_issue_percent[h] = 8'd100;
      host_base_block[h]    = base_block_of(h);
      host_slot_mask[h]     = '0;
      host_write_mask[h]    = '0;
      host_write_percent[h] = 8'd0;
      host_pattern[h]       = 2'd0;
      host_in_turn[h]       = 1'b0;
      host_error_period[h]  = '0;
      host_issue_limit[h]   = '0;
      host_error_slot[h]    = '0;
      host_ready_percent[h] = 8'd100;
      host_cpl_hold[h]      = 1'b0;
    end
  end

  for (genvar h = 0; h < NUM_HOSTS; h++) begin : host
    dcu_tb_host u_agent (
      .clk           (core_clk),
      .enable        (host_enable[h]),
      .issue_percent (host_issue_percent[h]),
      .base_block    (host_base_block[h]),
      .slot_mask     (host_slot_mask[h]),
      .write_mask    (host_write_mask[h]),
      .write_percent (host_write_percent[h]),
      .pattern       (host_pattern[h]),
      .in_turn       (host_in_turn[h]),
      .error_period  (host_error_period[h]),
      .issue_limit   (host_issue_limit[h]),
      .error_slot    (host_error_slot[h]),
      .ready_percent (host_ready_percent[h]),
      .cpl_hold      (host_cpl_hold[h]),
      .req_valid     (host_req_valid[h]),
      .req_ready     (host_req_ready[h]),
      .req_addr      (host_req_addr[h]),
      .req_tag       (host_req_tag[h]),
      .req_opcode    (host_req_opcode[h]),
      .cpl_valid     (host_cpl_valid[h]),
      .cpl_ready     (host_cpl_ready[h]),
      .cpl_tag       (host_cpl_tag[h]),
      .cpl_status    (host_cpl_status[h]),
      .issued        (host_issued[h]),
      .accepted      (host_accepted[h]),
      .completed     (host_completed[h])
    );
  end

  // ---------------------------------------------------------------------------
  // Channel agents
  // ---------------------------------------------------------------------------

  logic [7:0]  channel_ready_percent;
  logic [15:0] channel_latency;
  logic [15:0] channel_slow_latency;
  logic        channel_slow_enable;
  logic [12:0] channel_slow_block;
  logic [12:0] channel_slow_span;
  logic [7:0]  channel_error_percent;
  logic [31:0] channel_accepted [NUM_CHANNELS];
  logic [15:0] channel_pending  [NUM_CHANNELS];

  initial begin
    channel_ready_percent = 8'd100;
    channel_latency       = 16'd20;
    channel_slow_latency  = 16'd150;
    channel_slow_enable   = 1'b0;
    channel_slow_block    = '0;
    channel_slow_span     = 13'd1;
    channel_error_percent = 8'd0;
  end

  for (genvar m = 0; m < NUM_CHANNELS; m++) begin : channel
    dcu_tb_channel u_agent (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .ready_percent (channel_ready_percent),
      .latency       (channel_latency),
      .slow_latency  (channel_slow_latency),
      .slow_enable   (channel_slow_enable),
      .slow_block    (channel_slow_block),
      .slow_span     (channel_slow_span),
      .error_percent (channel_error_percent),
      .req_valid     (channel_req_valid[m]),
      .req_ready     (channel_req_ready[m]),
      .req_addr      (channel_req_addr[m]),
      .req_tag       (channel_req_tag[m]),
      .req_host      (channel_req_host[m]),
      .req_opcode    (channel_req_opcode[m]),
      .cpl_valid     (channel_cpl_valid[m]),
      .cpl_ready     (channel_cpl_ready[m]),
      .cpl_tag       (channel_cpl_tag[m]),
      .cpl_host      (channel_cpl_host[m]),
      .cpl_status    (channel_cpl_status[m]),
      .accepted      (channel_accepted[m]),
      .pending       (channel_pending[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  int     error_count;
  longint cycle;
  longint watchdog_cycles;

  initial begin
    error_count     = 0;
    cycle           = 0;
    watchdog_cycles = 60000;
  end

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (error_count >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("ERROR at cycle %0d: watchdog expired in run %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Standard layout
  // ---------------------------------------------------------------------------

  // Host h sees device blocks from base_block_of(h) as slots 0 to 63: window 0
  // covers slots 0 to 31, window 1 slots 32 to 35, window 2 (disabled) slots 36
  // to 39, and window 3 overlaps window 0 on slots 16 to 23
  function automatic logic [23:0] base_block_of(input int h);
    return 24'h040000 + 24'(h) * 24'h000100;
  endfunction

  function automatic logic [10:0] first_index_of(input int h);
    return 11'((2040 + 37 * h) % 2048);
  endfunction

  function automatic logic [12:0] device_block_of(input int h, input int slot);
    return 13'(256 + 64 * h + slot);
  endfunction

  function automatic logic slot_writable(input int slot);
    return slot % 2 == 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration shadow
  // ---------------------------------------------------------------------------

  logic [23:0] win_base   [NUM_HOSTS][4];
  logic [11:0] win_size   [NUM_HOSTS][4];
  logic [10:0] win_first  [NUM_HOSTS][4];
  logic        win_enable [NUM_HOSTS][4];
  logic [11:0] win_next_size   [NUM_HOSTS][4];
  logic [10:0] win_next_first  [NUM_HOSTS][4];
  logic        win_next_enable [NUM_HOSTS][4];
  logic        win_moving      [NUM_HOSTS];

  logic [15:0] map_entry  [NUM_HOSTS][2048];
  logic [15:0] map_next   [NUM_HOSTS][2048];
  logic        map_moving [NUM_HOSTS][2048];

  logic        event_valid    [256];
  logic        event_release  [256];
  logic [2:0]  event_host     [256];
  logic [10:0] event_index    [256];
  logic [12:0] event_block    [256];
  int          events_pending;
  logic [7:0]  next_event_tag;
  logic        inject_armed;

  function automatic void clear_shadow();
    for (int h = 0; h < NUM_HOSTS; h++) begin
      for (int w = 0; w < 4; w++) begin
        win_base[h][w]   = '0;
        win_size[h][w]   = '0;
        win_first[h][w]  = '0;
        win_enable[h][w] = 1'b0;
      end
      win_moving[h] = 1'b0;
      clear_map(h);
    end
    for (int t = 0; t < 256; t++)
      event_valid[t] = 1'b0;
    events_pending = 0;
  endfunction

  function automatic void clear_map(input int h);
    for (int i = 0; i < 2048; i++) begin
      map_entry[h][i]  = '0;
      map_next[h][i]   = '0;
      map_moving[h][i] = 1'b0;
    end
  endfunction

  function automatic logic [15:0] entry_value(input logic [12:0] block, input logic valid,
                                              input logic writable, input logic bad_parity);
    logic [14:0] body;
    body = {writable, valid, block};
    return {^body ^ bad_parity, body};
  endfunction

  function automatic logic window_index(input int h, input logic [23:0] block,
                                        output logic [10:0] index, input logic next_windows = 1'b0);
    logic        hit;
    logic        enable;
    logic [11:0] size;
    logic [10:0] first;
    hit = 1'b0;
    index = '0;
    for (int w = 3; w >= 0; w--) begin
      enable = next_windows && win_moving[h] ? win_next_enable[h][w] : win_enable[h][w];
      size   = next_windows && win_moving[h] ? win_next_size[h][w]   : win_size[h][w];
      first  = next_windows && win_moving[h] ? win_next_first[h][w]  : win_first[h][w];
      if (enable && block >= win_base[h][w] && 25'(block) < 25'(win_base[h][w]) + 25'(size)) begin
        hit = 1'b1;
        index = first + 11'(block - win_base[h][w]);
      end
    end
    return hit;
  endfunction

  function automatic logic [10:0] slot_index(input int h, input int slot);
    logic [10:0] index;
    if (!window_index(h, base_block_of(h) + 24'(slot), index))
      fail($sformatf("bench: slot %0d of host %0d is outside every window", slot, h));
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Prediction
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                  ok;
    logic [STATUS_W-1:0]   status;
    logic [DEV_ADDR_W-1:0] addr;
    logic                  moving;
  } outcome_t;

  function automatic outcome_t predict(input int h, input logic [HPA_W-1:0] addr,
                                       input logic write, input logic next_map);
    outcome_t    result;
    logic [10:0] index;
    logic [15:0] entry;

    result = '0;
    if (!window_index(h, addr[51:28], index, next_map)) begin
      result.status = STATUS_DECODE;
      return result;
    end
    result.moving = map_moving[h][index] || win_moving[h];
    entry = next_map && map_moving[h][index] ? map_next[h][index] : map_entry[h][index];
    if (^entry)
      result.status = STATUS_PARITY;
    else if (!entry[13])
      result.status = STATUS_DECODE;
    else if (write && !entry[14])
      result.status = STATUS_PROTECT;
    else begin
      result.ok     = 1'b1;
      result.status = STATUS_OK;
      result.addr   = {entry[12:0], addr[27:0]};
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Transfer bookkeeping
  // ---------------------------------------------------------------------------

  localparam int TAG_SLOTS = 1024;

  typedef enum logic [2:0] {
    TAG_FREE,
    TAG_ERROR,
    TAG_EITHER,
    TAG_PIPE,
    TAG_DEVICE,
    TAG_DONE
  } tag_state_t;

  typedef struct packed {
    logic [HOST_TAG_W-1:0] tag;
    logic [DEV_ADDR_W-1:0] addr_a;
    logic [DEV_ADDR_W-1:0] addr_b;
    logic [OPCODE_W-1:0]   opcode;
    logic                  either;
  } expect_t;

  tag_state_t            tag_state   [NUM_HOSTS][TAG_SLOTS];
  logic [HOST_TAG_W-1:0] tag_value   [NUM_HOSTS][TAG_SLOTS];
  logic [STATUS_W-1:0]   tag_status  [NUM_HOSTS][TAG_SLOTS];
  logic [STATUS_W-1:0]   tag_other   [NUM_HOSTS][TAG_SLOTS];
  logic [12:0]           tag_block   [NUM_HOSTS][TAG_SLOTS];
  logic [HPA_W-1:0]      tag_addr    [NUM_HOSTS][TAG_SLOTS];
  logic [OPCODE_W-1:0]   tag_opcode  [NUM_HOSTS][TAG_SLOTS];
  logic [OT_INDEX_W-1:0] tag_table   [NUM_HOSTS][TAG_SLOTS];
  longint                tag_edge    [NUM_HOSTS][TAG_SLOTS];
  longint                tag_cpl_edge [NUM_HOSTS][TAG_SLOTS];
  expect_t               expect_queue [NUM_HOSTS * NUM_CHANNELS][$];
  logic                  table_used  [NUM_HOSTS][OT_DEPTH];
  logic [HOST_TAG_W-1:0] table_tag   [NUM_HOSTS][OT_DEPTH];
  int                    outstanding [NUM_HOSTS];
  int                    block_inflight [8192];
  logic                  block_released [NUM_HOSTS][8192];

  longint host_request_count   [NUM_HOSTS];
  longint host_error_count     [NUM_HOSTS];
  longint channel_request_count;
  longint host_channel_count   [NUM_HOSTS];
  longint channel_request_edge [NUM_CHANNELS];
  longint host_request_edge    [NUM_HOSTS];

  function automatic void clear_transfers();
    for (int h = 0; h < NUM_HOSTS; h++) begin
      for (int t = 0; t < TAG_SLOTS; t++)
        tag_state[h][t] = TAG_FREE;
      for (int b = 0; b < 8192; b++)
        block_released[h][b] = 1'b0;
      for (int m = 0; m < NUM_CHANNELS; m++)
        expect_queue[h * NUM_CHANNELS + m].delete();
      for (int t = 0; t < OT_DEPTH; t++)
        table_used[h][t] = 1'b0;
      outstanding[h] = 0;
    end
    for (int b = 0; b < 8192; b++)
      block_inflight[b] = 0;
  endfunction

  function automatic int total_outstanding();
    int total;
    total = 0;
    for (int h = 0; h < NUM_HOSTS; h++)
      total += outstanding[h];
    return total;
  endfunction

  function automatic int device_accesses(input int h);
    int total;
    total = 0;
    for (int slot = 0; slot < TAG_SLOTS; slot++)
      if (tag_state[h][slot] == TAG_DEVICE)
        total++;
    return total;
  endfunction

  initial begin
    clear_shadow();
    clear_transfers();
    next_event_tag = '0;
    inject_armed   = 1'b0;
    channel_request_count = 0;
    for (int h = 0; h < NUM_HOSTS; h++) begin
      host_request_count[h] = 0;
      host_channel_count[h] = 0;
      host_error_count[h]   = 0;
      host_request_edge[h]  = 0;
    end
    for (int m = 0; m < NUM_CHANNELS; m++)
      channel_request_edge[m] = 0;
  end

  // ---------------------------------------------------------------------------
  // Reference checker
  // ---------------------------------------------------------------------------

  function automatic void host_request(input int h);
    outcome_t   now;
    outcome_t   later;
    int         slot;
    logic       write;
    expect_t    entry;

    write = host_req_opcode[h][3];
    slot  = int'(host_req_tag[h] % TAG_SLOTS);
    if (tag_state[h][slot] != TAG_FREE) begin
      fail($sformatf("bench: host %0d reused tag %h while outstanding", h, host_req_tag[h]));
      return;
    end
    now   = predict(h, host_req_addr[h], write, 1'b0);
    later = predict(h, host_req_addr[h], write, 1'b1);
    tag_value[h][slot]  = host_req_tag[h];
    tag_addr[h][slot]   = host_req_addr[h];
    tag_opcode[h][slot] = host_req_opcode[h];
    outstanding[h]++;
    host_request_count[h]++;
    host_request_edge[h] = cycle;
    tag_edge[h][slot]    = cycle;

    if (!now.ok && !later.ok) begin
      tag_state[h][slot]  = TAG_ERROR;
      tag_status[h][slot] = now.status;
      tag_other[h][slot]  = later.status;
      host_error_count[h]++;
      return;
    end


    entry.tag    = host_req_tag[h];
    entry.opcode = host_req_opcode[h];
    entry.addr_a = now.ok ? now.addr : later.addr;
    entry.addr_b = later.ok ? later.addr : now.addr;
    entry.either = now.ok != later.ok;
    expect_queue[h * NUM_CHANNELS + int'(host_req_addr[h][9:8])].push_back(entry);
    tag_state[h][slot]  = entry.either ? TAG_EITHER : TAG_PIPE;
    tag_status[h][slot] = now.ok ? later.status : now.status;
    tag_other[h][slot]  = tag_status[h][slot];
  endfunction

  // A map or window write being issued: requests of host h that have not
  // reached a channel or completed may still take the new outcome
  function automatic void widen_outstanding(input int h);
    outcome_t later;
    int       queue;
    int       found;
    expect_t  entry;

    for (int slot = 0; slot < TAG_SLOTS; slot++) begin
      if (tag_state[h][slot] != TAG_ERROR && tag_state[h][slot] != TAG_PIPE && tag_state[h][slot] != TAG_EITHER)
        continue;
      later = predict(h, tag_addr[h][slot], tag_opcode[h][slot][3], 1'b1);
      queue = h * NUM_CHANNELS + int'(tag_addr[h][slot][9:8]);
      found = -1;
      for (int i = 0; i < expect_queue[queue].size(); i++)
        if (expect_queue[queue][i].tag == tag_value[h][slot])
          found = i;
      if (!later.ok) begin
        if (tag_state[h][slot] == TAG_ERROR)
          tag_other[h][slot] = later.status;
        else if (tag_state[h][slot] == TAG_PIPE) begin
          tag_state[h][slot]  = TAG_EITHER;
          tag_status[h][slot] = later.status;
          tag_other[h][slot]  = later.status;
          if (found >= 0)
            expect_queue[queue][found].either = 1'b1;
        end else if (later.status != tag_status[h][slot])
          tag_other[h][slot] = later.status;
      end else if (found >= 0) begin
        if (expect_queue[queue][found].addr_a == expect_queue[queue][found].addr_b)
          expect_queue[queue][found].addr_b = later.addr;
        else if (later.addr != expect_queue[queue][found].addr_a && later.addr != expect_queue[queue][found].addr_b)
          fail($sformatf("bench: host %0d tag %h has three outcomes", h, tag_value[h][slot]));
      end else begin
        entry.tag    = tag_value[h][slot];
        entry.opcode = tag_opcode[h][slot];
        entry.addr_a = later.addr;
        entry.addr_b = later.addr;
        entry.either = 1'b1;

        // Kept in host order, because a request held in the pipeline can
        // reach its channel ahead of younger ones already queued
        found = expect_queue[queue].size();
        for (int i = expect_queue[queue].size() - 1; i >= 0; i--)
          if (tag_edge[h][int'(expect_queue[queue][i].tag % TAG_SLOTS)] > tag_edge[h][slot])
            found = i;
        expect_queue[queue].insert(found, entry);
        tag_state[h][slot] = TAG_EITHER;
      end
    end
  endfunction

  function automatic void channel_request(input int m);
    int      h;
    int      queue;
    int      slot;
    expect_t head;
    logic    matched;

    h = int'(channel_req_host[m]);
    queue = h * NUM_CHANNELS + m;
    channel_request_count++;
    host_channel_count[h]++;
    channel_request_edge[m] = cycle;
    if (channel_req_addr[m][9:8] != 2'(m))
      fail($sformatf("channel %0d got address %h of channel %0d", m, channel_req_addr[m], channel_req_addr[m][9:8]));
    matched = 1'b0;
    while (!matched && expect_queue[queue].size() != 0) begin
      head = expect_queue[queue][0];
      slot = int'(head.tag % TAG_SLOTS);
      if ((channel_req_addr[m] == head.addr_a || channel_req_addr[m] == head.addr_b) &&
          channel_req_opcode[m] == head.opcode) begin
        matched = 1'b1;
      end else if (head.either) begin
        // This lookup took the error outcome, so its completion comes from the partition
        void'(expect_queue[queue].pop_front());
        tag_state[h][slot] = TAG_ERROR;
      end else begin
        fail($sformatf("channel %0d request from host %0d: address %h opcode %h, expected %h opcode %h (host tag %h)",
                       m, h, channel_req_addr[m], channel_req_opcode[m], head.addr_a, head.opcode, head.tag));
        void'(expect_queue[queue].pop_front());
        return;
      end
    end
    if (!matched) begin
      fail($sformatf("channel %0d request from host %0d address %h that no host request predicts", m, h, channel_req_addr[m]));
      return;
    end

    void'(expect_queue[queue].pop_front());
    tag_state[h][slot] = TAG_DEVICE;
    tag_block[h][slot] = channel_req_addr[m][40:28];
    block_inflight[int'(channel_req_addr[m][40:28])]++;
    if (block_released[h][int'(channel_req_addr[m][40:28])])
      fail($sformatf("channel %0d request from host %0d to block %0d after its release was acknowledged",
                     m, h, channel_req_addr[m][40:28]));
    if (table_used[h][channel_req_tag[m]])
      fail($sformatf("channel %0d: host %0d table tag %0d sent again while in flight", m, h, channel_req_tag[m]));
    table_used[h][channel_req_tag[m]] = 1'b1;
    table_tag[h][channel_req_tag[m]]  = head.tag;
    tag_table[h][slot] = channel_req_tag[m];
    if (alloc_check[h])
      check_allocation(h, slot, int'(channel_req_tag[m]));
  endfunction

  function automatic void channel_completion(input int m);
    int h;
    int slot;

    h = int'(channel_cpl_host[m]);
    if (!table_used[h][channel_cpl_tag[m]]) begin
      fail($sformatf("bench: channel %0d completion for host %0d tag %0d not in flight", m, h, channel_cpl_tag[m]));
      return;
    end
    table_used[h][channel_cpl_tag[m]] = 1'b0;
    slot = int'(table_tag[h][channel_cpl_tag[m]] % TAG_SLOTS);
    if (tag_state[h][slot] != TAG_DEVICE) begin
      fail($sformatf("channel %0d completion for host %0d tag %h in state %s", m, h, tag_value[h][slot], tag_state[h][slot].name()));
      return;
    end
    tag_state[h][slot]  = TAG_DONE;
    tag_cpl_edge[h][slot] = cycle;
    order_check[h] = 1'b0;
    tag_status[h][slot] = channel_cpl_status[m];
    block_inflight[int'(tag_block[h][slot])]--;
  endfunction

  // Lowest free table entry, checked for one host alone at a time. Without
  // contention an entry is allocated at edge 5 after the host handshake and
  // freed at c+3, so both edges follow from the ports. An entry whose edges
  // were not those is unknown until it is allocated again, and an allocation
  // that depends on one is not judged.
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  logic   alloc_check     [NUM_HOSTS];
  int     alloc_judged    [NUM_HOSTS];
  longint entry_allocated [NUM_HOSTS][OT_DEPTH];
  longint entry_freed     [NUM_HOSTS][OT_DEPTH];
  logic   entry_known     [NUM_HOSTS][OT_DEPTH];

  initial
    for (int h = 0; h < NUM_HOSTS; h++)
      alloc_check[h] = 1'b0;

  function automatic void start_allocation_check(input int h);
    for (int i = 0; i < OT_DEPTH; i++) begin
      entry_allocated[h][i] = -1;
      entry_freed[h][i]     = 0;
      entry_known[h][i]     = 1'b1;
    end
    alloc_judged[h] = 0;
    alloc_check[h]  = 1'b1;
  endfunction

  function automatic void check_allocation(input int h, input int slot, input int index);
    longint allocated;
    logic   known;
    int     lowest;

    allocated = tag_edge[h][slot] + 5;
    known     = cycle == tag_edge[h][slot] + 8;
    if (known) begin
      lowest = -1;
      for (int i = 0; i < OT_DEPTH && lowest < 0; i++) begin
        if (!entry_known[h][i]) begin
          known  = 1'b0;
          lowest = i;
        end else if (entry_allocated[h][i] >= allocated || entry_freed[h][i] <= allocated) begin
          lowest = i;
        end
      end
      if (known) begin
        alloc_judged[h]++;
        if (index != lowest)
          fail($sformatf("host %0d request allocated table entry %0d at edge %0d, the lowest free was %0d",
                         h, index, allocated, lowest));
      end
    end
    entry_allocated[h][index] = allocated;
    entry_freed[h][index]     = NEVER;
    entry_known[h][index]     = cycle == tag_edge[h][slot] + 8;
  endfunction

  function automatic void note_release(input int h, input int slot);
    int index;
    if (tag_state[h][slot] != TAG_DONE) begin
      fail($sformatf("bench: host %0d completion with status %0d during the allocation check", h, host_cpl_status[h]));
      return;
    end
    index = int'(tag_table[h][slot]);
    entry_freed[h][index] = cycle - 1;
    if (cycle != tag_cpl_edge[h][slot] + 4)
      entry_known[h][index] = 1'b0;
  endfunction

  // Round robin over done table entries, seen through the channel tags. Each
  // pick is the next done entry above the one before, wrapping to the lowest,
  // and an access still at its channel is not done. The first three
  // completions after a hold were picked before it (two in the completion
  // buffer, one in the picker's own stage), and their entries may already
  // have been allocated again. The check ends at the host's next channel
  // completion, which adds a done entry.
  localparam int PICKED_AHEAD = 3;

  logic                  order_check  [NUM_HOSTS];
  int                    order_count  [NUM_HOSTS];
  int                    order_judged;
  logic [OT_INDEX_W-1:0] order_last  [NUM_HOSTS];
  logic                  order_done  [NUM_HOSTS][OT_DEPTH];

  initial begin
    order_judged = 0;
    for (int h = 0; h < NUM_HOSTS; h++)
      order_check[h] = 1'b0;
  end

  function automatic logic table_owner(input int h, input int slot);
    return table_tag[h][tag_table[h][slot]] == tag_value[h][slot];
  endfunction

  function automatic void start_pick_order(input int h);
    for (int i = 0; i < OT_DEPTH; i++)
      order_done[h][i] = 1'b0;
    for (int slot = 0; slot < TAG_SLOTS; slot++) begin
      if (tag_state[h][slot] == TAG_FREE || tag_state[h][slot] == TAG_PIPE ||
          tag_state[h][slot] == TAG_DEVICE)
        continue;
      if (tag_state[h][slot] != TAG_DONE)
        fail($sformatf("bench: host %0d tag %h in state %s when its completions are released",
                       h, tag_value[h][slot], tag_state[h][slot].name()));
      else if (table_owner(h, slot))
        order_done[h][tag_table[h][slot]] = 1'b1;
    end
    order_count[h] = 0;
    order_check[h] = 1'b1;
  endfunction

  function automatic void check_pick_order(input int h, input int slot);
    int index;
    int expected;

    index = int'(tag_table[h][slot]);
    order_count[h]++;
    if (order_count[h] > PICKED_AHEAD) begin
      if (tag_state[h][slot] != TAG_DONE || !table_owner(h, slot) || !order_done[h][index]) begin
        fail($sformatf("host %0d completion of tag %h, not one of the done entries held", h, tag_value[h][slot]));
        return;
      end
      expected = -1;
      for (int step = 1; step <= OT_DEPTH && expected < 0; step++)
        if (order_done[h][(int'(order_last[h]) + step) % OT_DEPTH])
          expected = (int'(order_last[h]) + step) % OT_DEPTH;
      if (index != expected)
        fail($sformatf("host %0d completion from table entry %0d after entry %0d, expected entry %0d",
                       h, index, order_last[h], expected));
      order_judged++;
    end
    if (table_owner(h, slot))
      order_done[h][index] = 1'b0;
    order_last[h] = OT_INDEX_W'(index);
  endfunction

  function automatic void host_completion(input int h);
    int      slot;
    int      queue;
    logic    good;

    slot = int'(host_cpl_tag[h] % TAG_SLOTS);
    if (tag_state[h][slot] == TAG_FREE || tag_value[h][slot] != host_cpl_tag[h]) begin
      fail($sformatf("host %0d completion with tag %h that is not outstanding", h, host_cpl_tag[h]));
      return;
    end
    case (tag_state[h][slot])
      TAG_ERROR:
        good = host_cpl_status[h] == tag_status[h][slot] || host_cpl_status[h] == tag_other[h][slot];
      TAG_DONE:
        good = host_cpl_status[h] == tag_status[h][slot];
      TAG_EITHER: begin
        good = host_cpl_status[h] == tag_status[h][slot] || host_cpl_status[h] == tag_other[h][slot];
        for (int m = 0; m < NUM_CHANNELS; m++) begin
          queue = h * NUM_CHANNELS + m;
          for (int i = 0; i < expect_queue[queue].size(); i++) begin
            if (expect_queue[queue][i].tag == host_cpl_tag[h]) begin
              expect_queue[queue].delete(i);
              break;
            end
          end
        end
      end
      default: begin
        fail($sformatf("host %0d completion for tag %h before its channel completion (state %s)",
                       h, host_cpl_tag[h], tag_state[h][slot].name()));
        good = 1'b1;
      end
    endcase
    if (!good)
      fail($sformatf("host %0d tag %h completed with status %0d, expected %0d", h, host_cpl_tag[h],
                     host_cpl_status[h], tag_status[h][slot]));
    if (order_check[h])
      check_pick_order(h, slot);
    if (alloc_check[h])
      note_release(h, slot);
    tag_state[h][slot] = TAG_FREE;
    outstanding[h]--;
  endfunction

  // ---------------------------------------------------------------------------
  // Edge monitor
  // ---------------------------------------------------------------------------

  logic checks_on;
  int   core_low_cycles;
  int   core_high_cycles;
  int   axi_low_cycles;
  int   axi_high_cycles;
  logic mbist_armed    [NUM_HOSTS];
  int   ready_low_run  [NUM_HOSTS];
  int   ready_low_most [NUM_HOSTS];
  logic cpl_waiting    [NUM_HOSTS];
  logic [HOST_TAG_W-1:0] cpl_waiting_tag    [NUM_HOSTS];
  logic [STATUS_W-1:0]   cpl_waiting_status [NUM_HOSTS];
  logic req_waiting    [NUM_CHANNELS];
  logic [DEV_ADDR_W-1:0] req_waiting_addr [NUM_CHANNELS];
  logic [OT_INDEX_W-1:0] req_waiting_tag  [NUM_CHANNELS];

  initial begin
    checks_on        = 1'b0;
    core_low_cycles  = 0;
    core_high_cycles = 0;
    axi_low_cycles   = 0;
    axi_high_cycles  = 0;
    for (int h = 0; h < NUM_HOSTS; h++) begin
      mbist_armed[h]    = 1'b0;
      ready_low_run[h]  = 0;
      ready_low_most[h] = 0;
      cpl_waiting[h]   = 1'b0;
    end
    for (int m = 0; m < NUM_CHANNELS; m++)
      req_waiting[m] = 1'b0;
  end

  always @(posedge core_clk) begin
    core_low_cycles  = core_rst_n ? 0 : core_low_cycles + 1;
    core_high_cycles = core_rst_n ? core_high_cycles + 1 : 0;
    axi_low_cycles   = axi_rst_n ? 0 : axi_low_cycles + 1;
    axi_high_cycles  = axi_rst_n ? axi_high_cycles + 1 : 0;

    if (checks_on) begin

      // Completions first, so a tag freed here can't be taken as reused
      for (int h = 0; h < NUM_HOSTS; h++)
        if (host_cpl_valid[h] && host_cpl_ready[h])
          host_completion(h);
      for (int m = 0; m < NUM_CHANNELS; m++)
        if (channel_cpl_valid[m] && channel_cpl_ready[m])
          channel_completion(m);
      for (int m = 0; m < NUM_CHANNELS; m++)
        if (channel_req_valid[m] && channel_req_ready[m])
          channel_request(m);
      for (int h = 0; h < NUM_HOSTS; h++)
        if (host_req_valid[h] && host_req_ready[h])
          host_request(h);

      // Valid held until taken
      for (int h = 0; h < NUM_HOSTS; h++) begin
        if (cpl_waiting[h] && core_rst_n &&
            (!host_cpl_valid[h] || host_cpl_tag[h] != cpl_waiting_tag[h] || host_cpl_status[h] != cpl_waiting_status[h]))
          fail($sformatf("host %0d completion changed or dropped before it was taken", h));
        cpl_waiting[h]        = host_cpl_valid[h] && !host_cpl_ready[h];
        cpl_waiting_tag[h]    = host_cpl_tag[h];
        cpl_waiting_status[h] = host_cpl_status[h];
      end
      for (int m = 0; m < NUM_CHANNELS; m++) begin
        if (req_waiting[m] && core_rst_n &&
            (!channel_req_valid[m] || channel_req_addr[m] != req_waiting_addr[m] || channel_req_tag[m] != req_waiting_tag[m]))
          fail($sformatf("channel %0d request changed or dropped before it was taken", m));
        req_waiting[m]      = channel_req_valid[m] && !channel_req_ready[m];
        req_waiting_addr[m] = channel_req_addr[m];
        req_waiting_tag[m]  = channel_req_tag[m];
      end

      // Port states during a core reset
      if (core_low_cycles >= RESET_EDGES) begin
        for (int h = 0; h < NUM_HOSTS; h++)
          if (host_req_ready[h] || host_cpl_valid[h])
            fail($sformatf("host %0d ready %0d, completion valid %0d at edge %0d of core reset",
                           h, host_req_ready[h], host_cpl_valid[h], core_low_cycles));
        for (int m = 0; m < NUM_CHANNELS; m++)
          if (channel_req_valid[m] || channel_cpl_ready[m])
            fail($sformatf("channel %0d request valid %0d, completion ready %0d at edge %0d of core reset",
                           m, channel_req_valid[m], channel_cpl_ready[m], core_low_cycles));
        if (s_axi_awready || s_axi_wready || s_axi_arready)
          fail($sformatf("AXI4-Lite ready (aw %0d w %0d ar %0d) at edge %0d of core reset",
                         s_axi_awready, s_axi_wready, s_axi_arready, core_low_cycles));
      end
      if (core_high_cycles > 0 && core_high_cycles < MAP_CLEAR)
        for (int h = 0; h < NUM_HOSTS; h++)
          if (host_req_ready[h])
            fail($sformatf("host %0d ready %0d cycles after core reset, before the map clear can end", h, core_high_cycles));

      // Port states during an AXI reset
      if (axi_low_cycles >= RESET_EDGES &&
          (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid ||
           s_axi_bresp != '0 || s_axi_rresp != '0 || s_axi_rdata != '0 || fm_irq))
        fail($sformatf("AXI4-Lite outputs (aw %0d w %0d ar %0d b %0d/%b r %0d/%b/%h irq %0d) at edge %0d of AXI reset",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp,
                       s_axi_rvalid, s_axi_rresp, s_axi_rdata, fm_irq, axi_low_cycles));

      // Accesses cut off by a core reset are forgotten once the ports are defined
      if (core_low_cycles == RESET_EDGES) begin
        clear_transfers();
        clear_shadow();
      end

      // Map of a partition cleared by memory BIST
      for (int h = 0; h < NUM_HOSTS; h++) begin
        ready_low_run[h] = host_req_ready[h] ? 0 : ready_low_run[h] + 1;
        if (ready_low_run[h] > ready_low_most[h])
          ready_low_most[h] = ready_low_run[h];
        if (mbist_armed[h] && ready_low_run[h] >= 50) begin
          clear_map(h);
          mbist_armed[h] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarded AXI clock
  // ---------------------------------------------------------------------------

  int axi_rise_total;
  int axi_rise_seen;
  int axi_gap;
  int axi_last_gap;
  logic axi_rose;

  initial begin
    axi_rise_total = 0;
    axi_rise_seen  = 0;
    axi_gap        = 0;
    axi_last_gap   = 0;
    axi_rose       = 1'b0;
  end

  always @(posedge axi_clk)
    axi_rise_total++;

  // In functional mode the gate passes every second core_clk pulse
  always @(negedge core_clk) begin
    axi_rose = axi_rise_total != axi_rise_seen;
    axi_rise_seen = axi_rise_total;
    axi_gap++;
    if (axi_rose) begin
      axi_last_gap = axi_gap;
      axi_gap = 0;
    end
    if (checks_on && !test_mode && core_high_cycles > 8 && axi_rose && axi_last_gap != 2 && axi_last_gap < 100)
      fail($sformatf("axi_clk pulse %0d core cycles after the previous one in functional mode", axi_last_gap));
    if (checks_on && !test_mode && core_high_cycles > 8 && axi_gap > 2)
      fail("axi_clk stopped in functional mode");
  end

  // Rise-to-rise intervals of the port in every reset state. Each release of
  // a reset pin may stretch one interval to three core cycles.
  logic axi_interval_check;
  logic core_pin_seen;
  logic axi_pin_seen;
  logic axi_stretch_allowed;
  int   axi_wrong_run;
  real  axi_rise_time;
  real  pin_release_time;
  int   axi_interval_count [1:4];

  initial begin
    axi_interval_check  = 1'b0;
    core_pin_seen       = 1'b0;
    axi_pin_seen        = 1'b0;
    axi_stretch_allowed = 1'b0;
    axi_wrong_run       = 0;
    axi_rise_time       = -1.0;
    pin_release_time    = -100.0;
    for (int i = 1; i <= 4; i++)
      axi_interval_count[i] = 0;
  end

  always @(posedge core_clk) begin
    if ((core_rst_n && !core_pin_seen) || (axi_rst_n && !axi_pin_seen)) begin
      pin_release_time    = $realtime;
      axi_stretch_allowed = 1'b1;
    end
    core_pin_seen = core_rst_n;
    axi_pin_seen  = axi_rst_n;
  end

  // A series of wrong intervals is reported once, at its first rise
  always @(posedge axi_clk) begin
    int   interval;
    logic wrong;

    interval = int'(($realtime - axi_rise_time) / period_ns);
    if (axi_interval_check && checks_on && !test_mode && axi_rise_time >= 0.0) begin
      axi_interval_count[interval < 1 ? 1 : interval > 4 ? 4 : interval]++;
      wrong = 1'b0;
      if (interval == 3 && axi_stretch_allowed && $realtime - pin_release_time < 8.5 * period_ns)
        axi_stretch_allowed = 1'b0;
      else if (interval != 2)
        wrong = 1'b1;
      if (wrong && axi_wrong_run == 0)
        fail($sformatf("axi_clk rose %0d core cycles after its previous rise, with core_rst_n %0d and axi_rst_n %0d",
                       interval, core_rst_n, axi_rst_n));
      if (!wrong && axi_wrong_run != 0)
        $display("axi_clk: %0d wrong intervals in a row up to cycle %0d", axi_wrong_run, cycle);
      axi_wrong_run = wrong ? axi_wrong_run + 1 : 0;
    end
    axi_rise_time = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Edge log
  // ---------------------------------------------------------------------------

  // Scanned clock edges as the ports show them, sampled a quarter period after
  // each core_clk edge. A port register that changes proves its group was
  // clocked at that edge, and the forwarded axi_clk shows the axi gate itself.
  localparam int CHANNEL_SIGNATURE_W = 1 + 3 + OT_INDEX_W + DEV_ADDR_W + OPCODE_W;
  localparam int HOST_SIGNATURE_W    = 2 + HOST_TAG_W + STATUS_W;

  logic                           edge_log_on;
  longint                         axi_last_edge;
  longint                         axi_pulse_log [$];
  longint                         channel_move_log [NUM_CHANNELS][$];
  longint                         host_move_log [NUM_HOSTS][$];
  logic [CHANNEL_SIGNATURE_W-1:0] channel_signature [NUM_CHANNELS];
  logic [HOST_SIGNATURE_W-1:0]    host_signature [NUM_HOSTS];

  initial begin
    edge_log_on   = 1'b0;
    axi_last_edge = 0;
  end

  always @(posedge core_clk) begin
    logic [CHANNEL_SIGNATURE_W-1:0] channel_now;
    logic [HOST_SIGNATURE_W-1:0]    host_now;

    #(period_ns / 4.0);
    for (int m = 0; m < NUM_CHANNELS; m++) begin
      channel_now = {channel_req_valid[m], channel_req_host[m], channel_req_tag[m],
                     channel_req_addr[m], channel_req_opcode[m]};
      if (edge_log_on && channel_now != channel_signature[m])
        channel_move_log[m].push_back(cycle);
      channel_signature[m] = channel_now;
    end
    for (int h = 0; h < NUM_HOSTS; h++) begin
      host_now = {host_req_ready[h], host_cpl_valid[h], host_cpl_tag[h], host_cpl_status[h]};
      if (edge_log_on && host_now != host_signature[h])
        host_move_log[h].push_back(cycle);
      host_signature[h] = host_now;
    end
    if (axi_clk)
      axi_last_edge = cycle;
    if (edge_log_on && axi_clk)
      axi_pulse_log.push_back(cycle);
  end

  function automatic void clear_edge_logs();
    axi_pulse_log.delete();
    for (int m = 0; m < NUM_CHANNELS; m++)
      channel_move_log[m].delete();
    for (int h = 0; h < NUM_HOSTS; h++)
      host_move_log[h].delete();
  endfunction

  // The axi gate pulses on every second edge in func, so its phase at a later
  // edge follows from the last pulse seen
  function automatic logic axi_edge_at(input longint edge_number);
    if (cycle - axi_last_edge > 1)
      fail($sformatf("bench: axi_clk phase unknown, last pulse at edge %0d", axi_last_edge));
    return (edge_number - axi_last_edge) % 2 == 0;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite responses
  // ---------------------------------------------------------------------------

  logic       write_wanted;
  logic       write_answered;
  logic [1:0] write_resp;
  logic       read_wanted;
  logic       read_answered;
  logic [1:0] read_resp;
  logic [31:0] read_data;
  int         read_address_count;
  logic       read_held;
  logic [33:0] read_held_value;

  initial begin
    write_wanted       = 1'b0;
    write_answered     = 1'b0;
    write_resp         = '0;
    read_wanted        = 1'b0;
    read_answered      = 1'b0;
    read_resp          = '0;
    read_data          = '0;
    read_address_count = 0;
    read_held          = 1'b0;
    read_held_value    = '0;
  end

  always @(posedge axi_clk) begin
    if (checks_on && axi_rst_n) begin
      if (s_axi_bvalid && s_axi_bready) begin
        if (!write_wanted)
          fail("AXI4-Lite write response with no write outstanding");
        write_answered = 1'b1;
        write_wanted   = 1'b0;
        write_resp     = s_axi_bresp;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (!read_wanted)
          fail("AXI4-Lite read response with no read outstanding");
        read_answered = 1'b1;
        read_wanted   = 1'b0;
        read_resp     = s_axi_rresp;
        read_data     = s_axi_rdata;
      end
      if (s_axi_arvalid && s_axi_arready)
        read_address_count++;
      if (read_held && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != read_held_value))
        fail("AXI4-Lite read response changed or dropped before its handshake");
    end
    read_held       = checks_on && axi_rst_n && s_axi_rvalid && !s_axi_rready;
    read_held_value = {s_axi_rresp, s_axi_rdata};
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  logic   address_fired;
  logic   data_fired;
  logic   read_fired;
  logic   axi_aborted;
  longint read_accept_cycle;

  initial begin
    address_fired     = 1'b0;
    data_fired        = 1'b0;
    read_fired        = 1'b0;
    axi_aborted       = 1'b0;
    read_accept_cycle = 0;
  end

  always @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready)
      address_fired = 1'b1;
    if (s_axi_wvalid && s_axi_wready)
      data_fired = 1'b1;
    if (s_axi_arvalid && s_axi_arready)
      read_fired = 1'b1;
  end

  // A transfer is given up once the AXI4-Lite outputs are defined in reset,
  // and any later response to it is then an error
  function automatic logic axi_lost();
    return axi_low_cycles >= RESET_EDGES;
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp);
    int waited;

    @(negedge core_clk);
    axi_aborted    = 1'b0;
    address_fired  = 1'b0;
    data_fired     = 1'b0;
    write_answered = 1'b0;
    write_wanted   = 1'b1;
    s_axi_awaddr   = address;
    s_axi_wdata    = data;
    s_axi_awvalid  = 1'b1;
    s_axi_wvalid   = 1'b1;
    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid || !write_answered) begin
      @(negedge core_clk);
      if (address_fired)
        s_axi_awvalid = 1'b0;
      if (data_fired)
        s_axi_wvalid = 1'b0;
      waited++;
      if (axi_lost() || waited > 5000) begin
        if (!axi_lost())
          fail($sformatf("AXI4-Lite write to %h never completed", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        write_wanted  = 1'b0;
        axi_aborted   = 1'b1;
        resp = 2'b01;
        return;
      end
    end
    resp = write_resp;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    int waited;

    @(negedge core_clk);
    axi_aborted   = 1'b0;
    read_fired    = 1'b0;
    read_answered = 1'b0;
    read_wanted   = 1'b1;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arvalid || !read_answered) begin
      @(negedge core_clk);
      if (read_fired && s_axi_arvalid)
        read_accept_cycle = cycle;
      if (read_fired)
        s_axi_arvalid = 1'b0;
      waited++;
      if (axi_lost() || waited > 5000) begin
        if (!axi_lost())
          fail($sformatf("AXI4-Lite read of %h never completed", address));
        s_axi_arvalid = 1'b0;
        read_wanted   = 1'b0;
        axi_aborted   = 1'b1;
        resp = 2'b01;
        data = '0;
        return;
      end
    end
    resp = read_resp;
    data = read_data;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(address, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("write of %h to register %h answered %b", data, address, resp));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("read of register %h answered %b", address, resp));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != value)
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  // ---------------------------------------------------------------------------
  // JTAG driver
  // ---------------------------------------------------------------------------

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Update-DR to Run-Test/Idle. The register updates on the falling edge in
  // Update-DR, which dr_update_fall marks for the timing checks, and
  // dr_update_edge holds the last core edge before it.
  event   dr_update_fall;
  longint dr_update_edge;

  task automatic tap_leave_update_dr();
    @(negedge tck);
    dr_update_edge = cycle;
    -> dr_update_fall;
    tms = 1'b0;
    tdi = 1'b0;
    @(posedge tck);
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (6)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic       unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured != 4'b0001)
      fail($sformatf("instruction register captured %b, not 0001", captured));
  endtask

  task automatic tap_dr(input logic [31:0] data_in, input int length, output logic [31:0] data_out);
    logic unused;
    logic bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_leave_update_dr();
  endtask

  // DR scan parked in Pause-DR, so that its update can be placed in time
  task automatic tap_dr_hold(input logic [31:0] data_in, input int length);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr_update();
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_leave_update_dr();
  endtask

  // IR scan paused after its second and last bits, so Exit2-IR leads back to
  // Shift-IR once and then on to Update-IR
  task automatic tap_ir_paused(input logic [3:0] code);
    logic       unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, code[0], captured[0]);
    tap_step(1'b1, code[1], captured[1]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, code[2], captured[2]);
    tap_step(1'b1, code[3], captured[3]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured != 4'b0001)
      fail($sformatf("instruction register captured %b in a paused scan, not 0001", captured));
  endtask

  // IR scan that goes from Capture-IR straight to Exit1-IR, so the update
  // loads the captured 0001
  task automatic tap_ir_unshifted();
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // DR scan held in Pause-DR after the first pause_after bits
  task automatic tap_dr_paused(input logic [31:0] data_in, input int length, input int pause_after,
                               output logic [31:0] data_out);
    logic unused;
    logic bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == pause_after - 1 || i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause_after - 1) begin
        repeat (3)
          tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // DR scan from Capture-DR straight to Exit1-DR, which updates the selected
  // register with its own captured value
  task automatic tap_dr_unshifted();
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // ---------------------------------------------------------------------------
  // Windows and map events
  // ---------------------------------------------------------------------------

  task automatic write_window(input int h, input int w, input logic [23:0] base, input logic [11:0] size,
                              input logic [10:0] first, input logic enable);
    logic [11:0] address;
    if (host_enable[h] || host_req_valid[h] || outstanding[h] != 0)
      fail($sformatf("bench: windows of host %0d written while it has traffic", h));
    address = 12'h100 + 12'(32 * h + 8 * w);
    reg_write(address, {8'd0, base});
    reg_write(address + 12'd4, {enable, 4'd0, first, 4'd0, size});
    win_base[h][w]   = base;
    win_size[h][w]   = size;
    win_first[h][w]  = first;
    win_enable[h][w] = enable;
  endtask

  // Window control written under traffic. Requests accepted from the start of
  // the write to its response may use either value.
  task automatic write_window_live(input int h, input int w, input logic [11:0] size,
                                   input logic [10:0] first, input logic enable);
    logic [11:0] address;
    for (int v = 0; v < 4; v++) begin
      win_next_size[h][v]   = win_size[h][v];
      win_next_first[h][v]  = win_first[h][v];
      win_next_enable[h][v] = win_enable[h][v];
    end
    win_next_size[h][w]   = size;
    win_next_first[h][w]  = first;
    win_next_enable[h][w] = enable;
    win_moving[h] = 1'b1;
    widen_outstanding(h);
    address = 12'h104 + 12'(32 * h + 8 * w);
    reg_write(address, {enable, 4'd0, first, 4'd0, size});
    win_size[h][w]   = size;
    win_first[h][w]  = first;
    win_enable[h][w] = enable;
    win_moving[h]    = 1'b0;
  endtask

  task automatic program_windows(input int h);
    write_window(h, 0, base_block_of(h), 12'd32, first_index_of(h), 1'b1);
    write_window(h, 1, base_block_of(h) + 24'd32, 12'd4, 11'(1024 + 8 * h), 1'b1);
    write_window(h, 2, base_block_of(h) + 24'd36, 12'd4, 11'd0, 1'b0);
    write_window(h, 3, base_block_of(h) + 24'd16, 12'd8, 11'(512 + 8 * h), 1'b1);
  endtask

  // The entry is taken as changing from the start of the EVENT_HI write,
  // because the sequencer can write the map before the response arrives.
  // With offer_edge set, EVENT_HI is offered in the cycle after that edge.
  task automatic push_event(input logic release_entry, input int h, input logic [10:0] index,
                            input logic [12:0] block, input logic writable, output logic accepted,
                            input longint offer_edge = 0);
    logic [1:0] resp;
    logic [7:0] tag;

    tag = next_event_tag;
    if (map_moving[h][index])
      fail($sformatf("bench: two events in flight for entry %0d of host %0d", index, h));
    reg_write(REG_EVENT_LO, {6'd0, writable, release_entry, 5'd0, 3'(h), 5'd0, index});
    map_moving[h][index] = 1'b1;
    map_next[h][index]   = release_entry ? entry_value('0, 1'b0, 1'b0, inject_armed)
                                         : entry_value(block, 1'b1, writable, inject_armed);
    if (!release_entry)
      block_released[h][int'(block)] = 1'b0;
    widen_outstanding(h);
    while (cycle < offer_edge - 1)
      @(negedge core_clk);
    if (offer_edge > 0 && cycle >= offer_edge)
      fail($sformatf("bench: EVENT_HI offered after edge %0d, not after edge %0d", cycle, offer_edge));
    axi_write(REG_EVENT_HI, {8'd0, tag, 3'd0, block}, resp);
    accepted = resp == RESP_OKAY;
    if (resp != RESP_OKAY && resp != RESP_SLVERR)
      fail($sformatf("event push answered %b", resp));
    if (!accepted) begin
      map_moving[h][index] = 1'b0;
      return;
    end
    event_valid[tag]   = 1'b1;
    event_release[tag] = release_entry;
    event_host[tag]    = 3'(h);
    event_index[tag]   = index;
    event_block[tag]   = block;
    inject_armed   = 1'b0;
    events_pending++;
    next_event_tag = tag + 8'd1;
  endtask

  task automatic add_slot(input int h, input int slot);
    logic accepted;
    push_event(1'b0, h, slot_index(h, slot), device_block_of(h, slot), slot_writable(slot), accepted);
    if (!accepted)
      fail($sformatf("add event for host %0d slot %0d refused", h, slot));
  endtask

  task automatic release_slot(input int h, input int slot);
    logic accepted;
    push_event(1'b1, h, slot_index(h, slot), device_block_of(h, slot), 1'b0, accepted);
    if (!accepted)
      fail($sformatf("release event for host %0d slot %0d refused", h, slot));
  endtask

  logic [7:0] ack_log[$];

  // Release acknowledgments must not overtake accesses to their block
  task automatic take_ack(output logic got);
    logic [31:0] data;
    logic [7:0]  tag;

    reg_read(REG_ACK, data);
    got = data[31];
    if (!got) begin
      if (data != '0)
        fail($sformatf("ACK read of an empty FIFO returned %h", data));
      return;
    end
    tag = data[23:16];
    ack_log.push_back(tag);
    if (!event_valid[tag]) begin
      fail($sformatf("acknowledgment %h for event tag %0d that is not pending", data, tag));
      return;
    end
    if (data[30] != event_release[tag] || data[12:0] != event_block[tag])
      fail($sformatf("acknowledgment %h does not match event tag %0d (release %0d, block %0d)",
                     data, tag, event_release[tag], event_block[tag]));
    if (event_release[tag] && block_inflight[int'(event_block[tag])] != 0)
      fail($sformatf("release of block %0d acknowledged with %0d accesses in flight",
                     event_block[tag], block_inflight[int'(event_block[tag])]));
    if (event_release[tag])
      block_released[event_host[tag]][int'(event_block[tag])] = 1'b1;
    map_entry[event_host[tag]][event_index[tag]]  = map_next[event_host[tag]][event_index[tag]];
    map_moving[event_host[tag]][event_index[tag]] = 1'b0;
    event_valid[tag] = 1'b0;
    events_pending--;
  endtask

  task automatic wait_acks(input int limit);
    logic   got;
    longint start;
    start = cycle;
    while (events_pending != 0) begin
      take_ack(got);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%0d events still unacknowledged after %0d cycles", events_pending, limit));
        return;
      end
    end
  endtask

  task automatic add_slots(input int h, input logic [63:0] slots);
    int pushed;
    pushed = 0;
    for (int slot = 0; slot < 64; slot++) begin
      if (slots[slot]) begin
        add_slot(h, slot);
        pushed++;
        if (pushed % 8 == 0)
          wait_acks(2000);
      end
    end
    wait_acks(2000);
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing helpers
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  task automatic wait_map_ready();
    logic [31:0] data;
    longint      start;
    start = cycle;
    data  = '0;
    while (data[7:0] != 8'hFF) begin
      reg_read(REG_STATUS, data);
      if (cycle - start > 3000) begin
        fail($sformatf("map_ready is %h long after reset", data[7:0]));
        return;
      end
    end
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    trst_n     = 1'b0;
    wait_cycles(RESET_EDGES);
    clear_transfers();
    clear_shadow();
    checks_on = 1'b1;
    $asserton;
    wait_cycles(16);
    trst_n     = 1'b1;
    axi_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    wait_map_ready();
  endtask

  task automatic configure(input logic [NUM_HOSTS-1:0] hosts, input logic [63:0] slots);
    for (int h = 0; h < NUM_HOSTS; h++)
      if (hosts[h])
        program_windows(h);
    for (int h = 0; h < NUM_HOSTS; h++)
      if (hosts[h])
        add_slots(h, slots);
  endtask

  task automatic traffic(input int h, input logic [63:0] slots, input logic [7:0] write_percent);
    host_slot_mask[h]     = slots;
    host_write_mask[h]    = slots & 64'h5555_5555_5555_5555;
    host_write_percent[h] = write_percent;
    host_enable[h]        = 1'b1;
  endtask

  function automatic logic hosts_idle();
    for (int h = 0; h < NUM_HOSTS; h++)
      if (host_req_valid[h])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int channels_pending();
    int total;
    total = 0;
    for (int m = 0; m < NUM_CHANNELS; m++)
      total += int'(channel_pending[m]);
    return total;
  endfunction

  // Stop every host and wait until every accepted request has completed
  task automatic quiesce(input int limit);
    longint start;
    for (int h = 0; h < NUM_HOSTS; h++)
      host_enable[h] = 1'b0;
    start = cycle;
    while (!hosts_idle() || total_outstanding() != 0 || channels_pending() != 0) begin
      @(negedge core_clk);
      if (cycle - start > longint'(limit)) begin
        for (int h = 0; h < NUM_HOSTS; h++)
          if (outstanding[h] != 0 || host_req_valid[h])
            fail($sformatf("host %0d: %0d requests never completed, request valid %0d",
                           h, outstanding[h], host_req_valid[h]));
        if (channels_pending() != 0)
          fail($sformatf("%0d accesses still at the channels", channels_pending()));
        return;
      end
    end
  endtask

  function automatic longint host_requests_total();
    longint total;
    total = 0;
    for (int h = 0; h < NUM_HOSTS; h++)
      total += host_request_count[h];
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------

  localparam logic [63:0] SLOTS_LOW     = 64'h0000_0000_0000_00FF;
  localparam logic [63:0] SLOTS_TRAFFIC = 64'h0000_0001_0000_00FF;

  task automatic run_workload();
    longint start;
    longint requests;
    longint rate;

    start_up();
    configure('1, SLOTS_TRAFFIC);
    channel_latency       = 16'd30;
    channel_error_percent = 8'd2;
    for (int h = 0; h < NUM_HOSTS; h++) begin
      host_pattern[h] = 2'd1;
      traffic(h, SLOTS_TRAFFIC, 8'd30);
    end
    wait_cycles(300);

    // Measured window of line streams, with an add and a release in mid-traffic
    start    = cycle;
    requests = channel_request_count;
    $display("FIGURE traffic_start_ns %0.1f", $realtime);
    wait_cycles(300);
    add_slot(2, 12);
    wait_acks(1000);
    host_slot_mask[2][12] = 1'b1;
    wait_cycles(400);
    host_slot_mask[5][7] = 1'b0;
    release_slot(5, 7);
    wait_acks(2000);
    while (cycle < start + 2000)
      @(negedge core_clk);
    rate = (channel_request_count - requests) * 1000 / (cycle - start);
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    $display("FIGURE channel_requests_per_kcycle %0d", rate);

    // Random addresses, reported but not held to the target
    for (int h = 0; h < NUM_HOSTS; h++)
      host_pattern[h] = 2'd0;
    wait_cycles(200);
    start    = cycle;
    requests = channel_request_count;
    wait_cycles(1000);
    rate = (channel_request_count - requests) * 1000 / (cycle - start);
    $display("FIGURE random_channel_requests_per_kcycle %0d", rate);

    quiesce(3000);
  endtask

  // ---------------------------------------------------------------------------
  // Run: latency
  // ---------------------------------------------------------------------------

  task automatic run_latency();
    longint worst;
    longint latency;
    longint seen;

    start_up();
    configure(8'h01, 64'h1);
    channel_latency = 16'd10;
    host_pattern[0] = 2'd1;
    worst = 0;
    for (int i = 0; i < 8; i++) begin
      seen = channel_request_count;
      host_issue_limit[0] = host_issued[0] + 1;
      traffic(0, 64'h1, 8'd0);
      while (channel_request_count == seen && cycle < 100000)
        @(negedge core_clk);
      latency = 0;
      for (int m = 0; m < NUM_CHANNELS; m++)
        if (channel_request_edge[m] - host_request_edge[0] > latency && channel_request_edge[m] > host_request_edge[0])
          latency = channel_request_edge[m] - host_request_edge[0];
      $display("request %0d: host handshake at edge %0d, channel handshake %0d cycles later", i, host_request_edge[0], latency);
      if (latency > worst)
        worst = latency;
      quiesce(500);
    end
    host_issue_limit[0] = '0;
    $display("FIGURE host_to_channel_latency_cycles %0d", worst);
  endtask

  // ---------------------------------------------------------------------------
  // Run: single host
  // ---------------------------------------------------------------------------

  task automatic measure_single(input logic [1:0] pattern, output longint rate);
    longint start;
    longint requests;
    host_pattern[0] = pattern;
    traffic(0, 64'h1, 8'd0);
    wait_cycles(300);
    start    = cycle;
    requests = host_request_count[0];
    wait_cycles(1000);
    rate = (host_request_count[0] - requests) * 1000 / (cycle - start);
    quiesce(1000);
  endtask

  task automatic run_single_host();
    longint sequential;
    longint stride;
    longint longer;

    start_up();
    configure(8'h01, 64'hF);
    channel_latency = 16'(OT_DEPTH - 6);
    measure_single(2'd1, sequential);
    measure_single(2'd2, stride);
    $display("sequential lines %0d, 1 KB stride %0d requests per 1000 cycles at device latency %0d",
             sequential, stride, OT_DEPTH - 6);
    $display("FIGURE single_host_requests_per_kcycle %0d", sequential < stride ? sequential : stride);

    // One cycle more round trip than the table covers
    channel_latency = 16'(OT_DEPTH - 5);
    measure_single(2'd1, longer);
    $display("FIGURE single_host_longer_round_trip_requests_per_kcycle %0d", longer);

    // Lowest free entry under gaps in the requests
    channel_latency = 16'd24;
    host_pattern[0] = 2'd0;
    host_issue_percent[0] = 8'd70;
    start_allocation_check(0);
    traffic(0, 64'hF, 8'd30);
    wait_cycles(1500);
    quiesce(1000);
    alloc_check[0] = 1'b0;
    $display("%0d table allocations judged", alloc_judged[0]);
    if (alloc_judged[0] < 500)
      fail($sformatf("only %0d table allocations could be judged", alloc_judged[0]));
    host_issue_percent[0] = 8'd100;
  endtask

  // ---------------------------------------------------------------------------
  // Run: errors
  // ---------------------------------------------------------------------------

  int status_seen [NUM_HOSTS][4];

  always @(posedge core_clk)
    for (int h = 0; h < NUM_HOSTS; h++)
      if (checks_on && host_cpl_valid[h] && host_cpl_ready[h])
        status_seen[h][host_cpl_status[h]]++;

  // Each window in turn, at the largest sizes and with patterned base and
  // first values, reaches slots 0 to 7 of the host's map. The second pass
  // inverts both, so every bit is used at 0 and at 1.
  task automatic run_window_walk();
    logic [23:0] base;
    logic [10:0] first;
    logic [11:0] size;
    logic [10:0] offset;

    for (int pass = 0; pass < 2; pass++) begin
      for (int w = 3; w >= 0; w--) begin
        for (int h = 0; h < NUM_HOSTS; h++) begin
          base   = 24'h5A_C3_96 ^ 24'(w << 20) ^ 24'(h << 12);
          first  = 11'h4C7 ^ 11'(w << 8) ^ 11'(h);
          size   = 12'd2048;
          if (pass == 1) begin
            base  = ~base;
            first = ~first;
            size  = 12'd2047;
          end
          offset = first_index_of(h) - first;
          if (12'(offset) + 12'd8 > size)
            fail($sformatf("bench: slots of host %0d fall outside window %0d", h, w));
          write_window(h, w, base, size, first, 1'b1);
          host_base_block[h] = base + 24'(offset);
        end
        for (int h = 0; h < NUM_HOSTS; h++)
          traffic(h, SLOTS_LOW, 8'd30);
        wait_cycles(60);
        quiesce(1000);
      end
    end
    for (int h = 0; h < NUM_HOSTS; h++)
      host_base_block[h] = base_block_of(h);
  endtask

  // Held completions window
  localparam int HELD_HOST         = 3;
  localparam int HELD_WINDOW       = 1000;
  localparam int HELD_CHANNEL_RATE = 3900;

  task automatic run_errors();
    logic        accepted;
    logic        got;
    logic [1:0]  resp;
    logic [31:0] data;
    int          pushed;
    int          refused;
    int          release_next;
    logic [10:0] index;
    longint      start;
    longint      requests;
    longint      rate;
    longint      held_taken;
    longint      held_reached;

    start_up();
    configure('1, SLOTS_LOW);

    // Parity error planted through ERR_INJECT, then a good entry in the same word
    reg_write(REG_ERR_INJECT, 32'h1);
    reg_expect(REG_ERR_INJECT, 32'h1, 32'h1);
    inject_armed = 1'b1;
    add_slot(0, 9);
    wait_acks(1000);
    reg_expect(REG_ERR_INJECT, 32'h1, 32'h0);
    add_slot(0, 10);

    // Release written with inverted parity
    add_slot(0, 11);
    wait_acks(1000);
    reg_write(REG_ERR_INJECT, 32'h1);
    inject_armed = 1'b1;
    release_slot(0, 11);
    wait_acks(1000);
    reg_expect(REG_ERR_INJECT, 32'h1, 32'h0);

    // Window 3 overlaps window 0, which must win
    add_slot(0, 16);
    push_event(1'b0, 0, 11'd512, 13'h1F00, 1'b1, accepted);
    wait_acks(1000);
    reg_expect(12'h104, 32'hFFFF_FFFF, {1'b1, 4'd0, first_index_of(0), 4'd0, 12'd32});
    reg_expect(12'h100 + 12'h20 * 3 + 12'h8 * 3, 32'hFFFF_FFFF, {8'd0, base_block_of(3) + 24'd16});

    // Every outcome mixed on one host, checked request by request
    for (int i = 0; i < 4; i++)
      status_seen[0][i] = 0;
    traffic(0, 64'h0000_0070_0001_0E0F, 8'd50);
    host_write_mask[0] = host_slot_mask[0];
    traffic(1, SLOTS_LOW, 8'd30);
    wait_cycles(800);
    quiesce(2000);
    for (int i = 0; i < 4; i++) begin
      $display("host 0 completions with status %0d: %0d", i, status_seen[0][i]);
      if (status_seen[0][i] == 0)
        fail($sformatf("no completion with status %0d in the mixed run", i));
    end

    // Unmapped register
    axi_read(REG_UNUSED, data, resp);
    if (resp != RESP_DECERR || data != '0)
      fail($sformatf("read of an unused address answered %b with %h", resp, data));
    axi_write(REG_UNUSED, 32'hFFFF_FFFF, resp);
    if (resp != RESP_DECERR)
      fail($sformatf("write to an unused address answered %b", resp));
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);

    // Event queue full: the acknowledgment FIFO fills first and stops the sequencer
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    ack_log.delete();
    pushed = 0;
    accepted = 1'b1;
    while (accepted && pushed < 40) begin
      push_event(1'b0, 7, 11'(1500 + pushed), 13'(4000 + pushed), 1'b1, accepted);
      if (accepted)
        pushed++;
    end
    $display("event queue refused push %0d", pushed + 1);
    if (pushed < 32 || pushed > 33)
      fail($sformatf("event queue took %0d events with the acknowledgment FIFO full, expected 32 or 33", pushed));
    reg_expect(REG_QUEUE_STATUS, 32'h0000_1F1F, 32'h0000_1010);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
    wait_cycles(4);
    if (!fm_irq)
      fail("fm_irq low with EVENT_OVERFLOW pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h2);
    wait_cycles(4);
    if (fm_irq)
      fail("fm_irq still high after EVENT_OVERFLOW was cleared");

    // Acknowledgments read one at a time while releases and adds keep arriving
    refused = 0;
    release_next = 0;
    for (int i = 0; i < 24; i++) begin
      take_ack(got);
      if (!got)
        fail("acknowledgment FIFO empty with events queued");
      index = 11'(1500 + release_next);
      if (i % 2 == 0 && !map_moving[7][index]) begin
        push_event(1'b1, 7, index, 13'(4000 + release_next), 1'b0, accepted);
        if (accepted)
          release_next++;
      end else begin
        push_event(1'b0, 7, 11'(1600 + i), 13'(4100 + i), 1'b0, accepted);
      end
      if (accepted)
        pushed++;
      else
        refused++;
    end
    $display("%0d events taken, %0d refused while the acknowledgment FIFO was full, %0d releases among them",
             pushed, refused, release_next);
    if (release_next < 4)
      fail($sformatf("only %0d releases reached the full acknowledgment FIFO", release_next));
    wait_acks(4000);
    if (ack_log.size() != pushed)
      fail($sformatf("%0d acknowledgments read for %0d events", ack_log.size(), pushed));
    take_ack(got);
    if (got)
      fail("acknowledgment read after every event was acknowledged");
    reg_expect(REG_QUEUE_STATUS, 32'h0F01_1F1F, 32'h0000_0000);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // Case release_ack_fifo_race
    ack_log.delete();
    for (int i = 0; i < 15; i++)
      push_event(1'b0, 7, 11'(1700 + i), 13'(4200 + i), 1'b0, accepted);
    start = cycle;
    data  = '0;
    while (data[12:8] != 5'd15 && cycle - start < 1000)
      reg_read(REG_QUEUE_STATUS, data);
    push_event(1'b0, 7, 11'd1715, 13'd4215, 1'b0, accepted);
    push_event(1'b1, 7, 11'd1600, 13'd4100, 1'b0, accepted);
    wait_cycles(200);
    reg_read(REG_QUEUE_STATUS, data);
    if (data[12:8] != 5'd16)
      fail($sformatf("QUEUE_STATUS %h with 17 acknowledgments due and none read, expected ack level 16", data));
    wait_acks(2000);
    if (ack_log.size() != 17)
      fail($sformatf("%0d acknowledgments read for 17 events around a full FIFO", ack_log.size()));

    // One error per 100 requests at full rate from one host
    channel_latency = 16'd40;
    host_pattern[0]      = 2'd1;
    host_error_period[0] = 16'd100;
    host_error_slot[0]   = 6'd36;
    traffic(0, 64'h1, 8'd0);
    wait_cycles(300);
    start    = cycle;
    requests = host_request_count[0];
    wait_cycles(1000);
    rate = (host_request_count[0] - requests) * 1000 / (cycle - start);
    $display("FIGURE error_mix_requests_per_kcycle %0d", rate);
    if (rate < 990)
      fail($sformatf("one error per 100 requests gives %0d requests per 1000 cycles, below 990", rate));
    quiesce(2000);
    host_error_period[0] = '0;
    host_pattern[0]      = 2'd0;

    // One host holds its completions while the others stream lines. The window
    // opens once its table is full and none of its accesses is at a channel.
    channel_latency = 16'd20;
    for (int h = 0; h < NUM_HOSTS; h++)
      traffic(h, SLOTS_LOW, 8'd30);
    wait_cycles(200);
    for (int h = 0; h < NUM_HOSTS; h++)
      host_pattern[h] = 2'd1;
    host_cpl_hold[HELD_HOST] = 1'b1;
    start = cycle;
    while ((host_req_ready[HELD_HOST] || device_accesses(HELD_HOST) != 0) && cycle - start < 2000)
      @(negedge core_clk);
    if (host_req_ready[HELD_HOST] || device_accesses(HELD_HOST) != 0)
      fail($sformatf("host %0d port still open or accesses still at the channels %0d cycles into the hold",
                     HELD_HOST, cycle - start));
    else
      $display("host %0d table full and its accesses completed %0d cycles into the hold", HELD_HOST, cycle - start);

    start        = cycle;
    requests     = channel_request_count;
    held_taken   = host_request_count[HELD_HOST];
    held_reached = host_channel_count[HELD_HOST];
    wait_cycles(HELD_WINDOW);
    rate = (channel_request_count - requests) * 1000 / (cycle - start);
    if (host_request_count[HELD_HOST] != held_taken || host_channel_count[HELD_HOST] != held_reached)
      fail($sformatf("host %0d with its table full took %0d requests and sent %0d to the channels", HELD_HOST,
                     host_request_count[HELD_HOST] - held_taken, host_channel_count[HELD_HOST] - held_reached));
    host_cpl_hold[HELD_HOST] = 1'b0;
    $display("FIGURE held_completions_channel_requests_per_kcycle %0d", rate);
    if (rate < HELD_CHANNEL_RATE)
      fail($sformatf("with host %0d holding host_cpl_ready low the channels took %0d requests per 1000 cycles, below %0d",
                     HELD_HOST, rate, HELD_CHANNEL_RATE));
    quiesce(3000);
    for (int h = 0; h < NUM_HOSTS; h++)
      host_pattern[h] = 2'd0;

    // Releases of blocks whose accesses all ended with STATUS_PROTECT, after
    // such accesses have filled every table entry
    for (int h = 0; h < NUM_HOSTS; h++) begin
      traffic(h, 64'h2, 8'd100);
      host_write_mask[h] = 64'h2;
    end
    for (int h = 0; h < NUM_HOSTS; h++)
      stop_host(h);
    for (int h = 0; h < NUM_HOSTS; h++)
      host_cpl_hold[h] = 1'b0;
    quiesce(1000);
    for (int h = 0; h < NUM_HOSTS; h++)
      release_slot(h, 1);
    wait_acks(1000);
    for (int h = 0; h < NUM_HOSTS; h++)
      add_slot(h, 1);
    wait_acks(1000);

    // Device error statuses from every table entry, four hosts at a time at
    // the full rate that the table allows
    channel_latency       = 16'(OT_DEPTH - 6);
    channel_error_percent = 8'd50;
    for (int group = 0; group < 2; group++) begin
      for (int h = 4 * group; h < 4 * group + 4; h++) begin
        host_pattern[h] = 2'd1;
        traffic(h, SLOTS_LOW, 8'd30);
      end
      wait_cycles(600);
      quiesce(3000);
    end
    channel_latency       = 16'd20;
    channel_error_percent = 8'd0;
    for (int h = 0; h < NUM_HOSTS; h++)
      host_pattern[h] = 2'd0;

    // Index and device address through each window alone
    run_window_walk();
  endtask

  // ---------------------------------------------------------------------------
  // Run: resets
  // ---------------------------------------------------------------------------

  localparam logic [11:0] REG_WIN_CTRL_3_0 = 12'h104 + 12'h20 * 3;
  localparam logic [11:0] REG_WIN_BASE_5_2 = 12'h100 + 12'h20 * 5 + 12'h8 * 2;

  // core_rst_n is released at the falling edge before R, the first edge that
  // samples it high, with R on the requested axi_clk phase. A read of ID is
  // first sampled at R and must be taken by R+8.
  task automatic release_core_reset(input logic axi_at_release);
    logic [31:0] data;
    logic [1:0]  resp;
    logic        seen;
    longint      release_edge;

    while (axi_edge_at(cycle + 2) != axi_at_release)
      wait_cycles(1);
    clear_edge_logs();
    edge_log_on = 1'b1;
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
        release_edge = cycle + 1;
      end
      axi_read(REG_ID, data, resp);
    join
    edge_log_on = 1'b0;
    seen = 1'b0;
    foreach (axi_pulse_log[i])
      if (axi_pulse_log[i] == release_edge)
        seen = 1'b1;
    $display("core reset released with axi_clk pulse at R %0d: read address taken at R+%0d",
             seen, read_accept_cycle - release_edge);
    if (seen != axi_at_release)
      fail($sformatf("bench: axi_clk pulse at R %0d, expected %0d", seen, axi_at_release));
    if (resp != RESP_OKAY || data != ID_VALUE)
      fail($sformatf("read in the first cycle after core reset answered %b with %h", resp, data));
    if (read_accept_cycle > release_edge + 8)
      fail($sformatf("read address taken at R+%0d after core reset, later than R+8",
                     read_accept_cycle - release_edge));
  endtask

  function automatic logic [11:0] window_address(input int p, input int w, input logic ctrl);
    return 12'h100 + 12'(32 * p + 8 * w) + (ctrl ? 12'd4 : 12'd0);
  endfunction

  function automatic logic [31:0] window_pattern(input int p, input int w, input logic ctrl, input int pass);
    logic [31:0] value;
    value = 32'h9E37_79B9 * 32'(8 * p + 2 * w + int'(ctrl) + 1);
    return pass == 0 ? value : ~value;
  endfunction

  function automatic logic [31:0] window_fields(input logic ctrl);
    return ctrl ? 32'h87FF_0FFF : 32'h00FF_FFFF;
  endfunction

  // Every window register bit written 0 and 1 and read back after all the
  // others were written, with the reserved bits reading 0
  task automatic check_window_registers();
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < NUM_HOSTS; p++)
        for (int w = 0; w < 4; w++)
          for (int ctrl = 0; ctrl < 2; ctrl++)
            reg_write(window_address(p, w, ctrl), window_pattern(p, w, ctrl, pass));
      for (int p = 0; p < NUM_HOSTS; p++)
        for (int w = 0; w < 4; w++)
          for (int ctrl = 0; ctrl < 2; ctrl++)
            reg_expect(window_address(p, w, ctrl), 32'hFFFF_FFFF,
                       window_pattern(p, w, ctrl, pass) & window_fields(ctrl));
    end
  endtask

  // A window register read alone, with the core reset pin falling 0 to 7
  // cycles after its address handshake. A read answered before the reset
  // reaches the slave returns the value with OKAY, every later one SLVERR
  // with data 0, and both outcomes must occur.
  task automatic check_read_cut();
    logic [31:0] data;
    logic [1:0]  resp;
    int          cut;
    int          served;

    cut    = 0;
    served = 0;
    for (int delay = 0; delay < 8; delay++) begin
      reg_write(REG_WIN_BASE_5_2, 32'h00AB_CDEF);
      fork
        axi_read(REG_WIN_BASE_5_2, data, resp);
        begin
          wait_cycles(2);
          while (!read_fired)
            @(negedge core_clk);
          wait_cycles(delay);
          core_rst_n = 1'b0;
        end
      join
      $display("window register read with the core reset %0d cycles after its address answered %b with %h",
               delay, resp, data);
      if (resp == RESP_OKAY && data == 32'h00AB_CDEF)
        served++;
      else if (resp == RESP_SLVERR && data == '0)
        cut++;
      else
        fail($sformatf("window register read cut by core reset answered %b with %h", resp, data));
      wait_cycles(12);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      wait_map_ready();
    end
    if (cut == 0 || served == 0)
      fail($sformatf("core reset after a window register read: %0d reads cut and %0d served, expected both",
                     cut, served));
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  write_response;
    logic        got;
    logic [31:0] idcode;
    logic        unused;
    longint      start;

    axi_interval_check = 1'b1;
    start_up();
    check_window_registers();
    configure('1, SLOTS_LOW);
    channel_ready_percent = 8'd90;
    channel_error_percent = 8'd2;
    for (int h = 0; h < NUM_HOSTS; h++) begin
      host_issue_percent[h] = 8'd70;
      traffic(h, SLOTS_LOW, 8'd30);
    end
    wait_cycles(300);

    // Window register read without a reset, for reference
    axi_read(REG_WIN_CTRL_3_0, data, resp);
    $display("window register read answered %0d cycles after its address handshake", cycle - read_accept_cycle);
    if (resp != RESP_OKAY || data != {1'b1, 4'd0, first_index_of(3), 4'd0, 12'd32})
      fail($sformatf("window register read answered %b with %h", resp, data));

    // Core reset alone, right after a window register read and write were accepted
    fork
      axi_read(REG_WIN_CTRL_3_0, data, resp);
      axi_write(REG_WIN_BASE_5_2, 32'h00AB_CDEF, write_response);
      begin
        wait_cycles(2);
        while (!(read_fired && address_fired && data_fired))
          @(negedge core_clk);
        core_rst_n = 1'b0;
      end
    join
    $display("window register read and write cut by core reset answered %b with %h, and %b",
             resp, data, write_response);
    if (resp != RESP_SLVERR || data != '0)
      fail($sformatf("window register read accepted before core reset answered %b with %h, expected SLVERR with 0",
                     resp, data));
    if (write_response != RESP_SLVERR)
      fail($sformatf("window register write accepted before core reset answered %b, expected SLVERR", write_response));
    wait_cycles(12);

    // First cycle after the core reset, on both axi_clk phases
    release_core_reset(1'b1);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0);
    wait_cycles(20);
    core_rst_n = 1'b0;
    wait_cycles(12);
    release_core_reset(1'b0);
    wait_map_ready();
    for (int p = 0; p < NUM_HOSTS; p++)
      for (int w = 0; w < 4; w++)
        for (int ctrl = 0; ctrl < 2; ctrl++)
          reg_expect(window_address(p, w, ctrl), 32'hFFFF_FFFF, 32'h0);
    check_read_cut();
    quiesce(2000);
    configure('1, SLOTS_LOW);
    for (int h = 0; h < NUM_HOSTS; h++)
      traffic(h, SLOTS_LOW, 8'd30);
    wait_cycles(300);

    // AXI reset alone, cutting an ACK read that has not had its R handshake
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    ack_log.delete();
    for (int slot = 10; slot < 14; slot++)
      add_slot(6, slot);
    start = cycle;
    data  = '0;
    while (data[12:8] != 5'd4 && cycle - start < 1000)
      reg_read(REG_QUEUE_STATUS, data);
    if (data[12:8] != 5'd4)
      fail($sformatf("QUEUE_STATUS %h with four add events written", data));
    wait_cycles(4);
    if (!fm_irq)
      fail("fm_irq low with ACK_READY pending and enabled");
    s_axi_rready = 1'b0;
    fork
      axi_read(REG_ACK, data, resp);
      begin
        wait_cycles(2);
        while (!s_axi_rvalid)
          @(negedge core_clk);
        wait_cycles(3);
        axi_rst_n = 1'b0;
      end
    join
    wait_cycles(10);
    s_axi_rready = 1'b1;

    // First cycle after the AXI reset, a write, so that a late read response shows
    fork
      begin
        @(negedge core_clk);
        axi_rst_n = 1'b1;
      end
      reg_write(REG_IRQ_ENABLE, 32'h2);
    join
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_EVENT_LO, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_ERR_INJECT, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_QUEUE_STATUS, 32'h0000_1F00, 32'h0000_0400);
    wait_acks(2000);
    if (ack_log.size() != 4)
      fail($sformatf("%0d acknowledgments read after the AXI reset, expected 4", ack_log.size()));
    reg_write(REG_IRQ_ENABLE, 32'h0);
    traffic(6, SLOTS_LOW | 64'h3C00, 8'd30);
    wait_cycles(300);

    // TAP reset alone, in the middle of a DR scan
    tap_reset();
    tap_ir(IR_BYPASS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    repeat (3)
      tap_step(1'b0, 1'b1, unused);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (2)
      @(negedge tck);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    tap_dr('0, 32, idcode);
    if (idcode != IDCODE_VALUE)
      fail($sformatf("IDCODE after TAP reset reads %h", idcode));
    wait_cycles(100);

    // Core and AXI resets together in mid-traffic
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    wait_cycles(40);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    wait_map_ready();
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_FFFF);
    reg_expect(REG_QUEUE_STATUS, 32'hFFFF_FFFF, 32'h0);
    quiesce(2000);
    configure(8'h81, SLOTS_LOW);
    traffic(0, SLOTS_LOW, 8'd30);
    traffic(7, SLOTS_LOW, 8'd30);
    wait_cycles(300);
    quiesce(3000);
    $display("axi_clk rise-to-rise intervals of 1, 2, 3 and 4 or more core cycles: %0d %0d %0d %0d",
             axi_interval_count[1], axi_interval_count[2], axi_interval_count[3], axi_interval_count[4]);
  endtask

  // ---------------------------------------------------------------------------
  // Run: map updates and release drain
  // ---------------------------------------------------------------------------

  // Push a release, wait for its acknowledgment interrupt and check that no
  // access to its block was still in flight when it was raised
  task automatic release_watched(input int h, input logic [10:0] index, input logic [12:0] block, input int limit);
    logic   accepted;
    longint start;

    reg_write(REG_IRQ_STATUS, 32'h1);
    push_event(1'b1, h, index, block, 1'b0, accepted);
    if (!accepted)
      fail($sformatf("release event for block %0d refused", block));
    start = cycle;
    if (block_inflight[int'(block)] == 0)
      fail($sformatf("bench: release of block %0d found no access in flight", block));
    while (!fm_irq) begin
      @(negedge core_clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("no acknowledgment for the release of block %0d", block));
        return;
      end
    end
    if (block_inflight[int'(block)] != 0)
      fail($sformatf("release of block %0d acknowledged with %0d accesses in flight", block, block_inflight[int'(block)]));
    $display("release of block %0d acknowledged %0d cycles after the push", block, cycle - start);
    wait_acks(1000);
    reg_write(REG_IRQ_STATUS, 32'h1);
  endtask

  // Hold a host's completions until its port has stayed closed for a while
  task automatic stop_host(input int h);
    int closed;
    longint start;
    host_cpl_hold[h] = 1'b1;
    closed = 0;
    start  = cycle;
    while (closed < 30 && cycle - start < 2000) begin
      @(negedge core_clk);
      closed = host_req_ready[h] ? 0 : closed + 1;
    end
    if (closed < 30)
      fail($sformatf("host %0d port still open with its completions held", h));
  endtask

  // Wait for one acknowledgment tag, reading every acknowledgment on the way
  task automatic wait_ack_of(input logic [7:0] tag, input int limit, output logic seen);
    logic   got;
    longint start;
    start = cycle;
    seen  = 1'b0;
    while (!seen && cycle - start < longint'(limit)) begin
      take_ack(got);
      foreach (ack_log[i])
        if (ack_log[i] == tag)
          seen = 1'b1;
    end
  endtask

  // Host 3 stops with lookups of entry E (slot 1), of its neighbour E xor 1
  // (slot 2) and window misses (slot 36) queued behind its full table. The
  // release of E is acknowledged before the host resumes, so any later channel
  // request carrying E's block fails the run.
  task automatic run_stopped_host_cases();
    logic [7:0] stale_tag;
    logic [7:0] miss_tag;
    logic [7:0] other_tag;
    logic       seen;

    channel_latency = 16'd20;
    ack_log.delete();
    traffic(3, 64'h0000_0010_0000_0006, 8'd30);
    wait_cycles(40);
    stop_host(3);

    stale_tag = next_event_tag;
    release_slot(3, 1);
    miss_tag = next_event_tag;
    release_slot(3, 0);
    other_tag = next_event_tag;
    add_slot(7, 20);
    wait_ack_of(other_tag, 1000, seen);
    if (!seen)
      fail("add for host 7 not acknowledged while host 3 holds its completions");
    wait_ack_of(miss_tag, 1000, seen);
    if (!seen)
      fail("release of a block that host 3 has no lookup of not acknowledged while host 3 is stopped");
    wait_ack_of(stale_tag, 1000, seen);
    if (!seen)
      fail("release of a block with lookups queued behind stopped host 3 not acknowledged before the host resumed");
    host_cpl_hold[3] = 1'b0;
    wait_acks(2000);
    quiesce(2000);
    add_slots(3, 64'h3);
  endtask

  task automatic run_stopped_hosts_limit();
    logic       accepted;
    int         queued [$];
    int         acked_held;
    int         entry;
    longint     start;

    channel_latency = 16'd20;
    for (int h = 1; h < NUM_HOSTS; h++)
      add_slots(h, 64'h0000_0000_0000_3800);
    for (int h = 1; h < NUM_HOSTS; h++)
      traffic(h, 64'h0000_0000_0000_3800, 8'd30);
    wait_cycles(40);
    for (int h = 1; h < NUM_HOSTS; h++)
      host_cpl_hold[h] = 1'b1;
    for (int h = 1; h < NUM_HOSTS; h++)
      stop_host(h);

    // Releases pushed again whenever the queue refuses them
    ack_log.delete();
    for (int h = 1; h < NUM_HOSTS; h++)
      for (int slot = 11; slot < 14; slot++)
        queued.push_back(h * 64 + slot);
    queued.push_back(7);
    start = cycle;
    while (queued.size() != 0 && cycle - start < 3000) begin
      entry = queued[0];
      push_event(1'b1, entry / 64, slot_index(entry / 64, entry % 64), device_block_of(entry / 64, entry % 64),
                 1'b0, accepted);
      if (accepted)
        void'(queued.pop_front());
      else
        wait_cycles(50);
    end
    wait_cycles(1000);
    acked_held = 0;
    while (1) begin
      take_ack(accepted);
      if (!accepted)
        break;
      acked_held++;
    end
    $display("%0d of 22 releases acknowledged while hosts 1 to 7 held their completions, %0d not yet written",
             acked_held, queued.size());
    if (acked_held != 22)
      fail($sformatf("%0d of 22 releases acknowledged while hosts 1 to 7 held their completions", acked_held));

    for (int h = 1; h < NUM_HOSTS; h++)
      host_cpl_hold[h] = 1'b0;
    while (queued.size() != 0 && cycle - start < 8000) begin
      entry = queued[0];
      push_event(1'b1, entry / 64, slot_index(entry / 64, entry % 64), device_block_of(entry / 64, entry % 64),
                 1'b0, accepted);
      if (accepted)
        void'(queued.pop_front());
      else
        wait_cycles(50);
    end
    wait_acks(4000);
    if (queued.size() != 0)
      fail($sformatf("%0d releases never accepted by the event queue", queued.size()));
    quiesce(3000);
    for (int h = 1; h < NUM_HOSTS; h++)
      host_slot_mask[h] = '0;
  endtask

  // Every host holds its completions with its accesses in flight, and takes
  // them once all have completed at the channels. The first accesses of a
  // round are slow, so the later ones and the hold fall on higher entries. In
  // every second round the hosts keep issuing until their tables are full.
  task automatic run_pick_order(input int rounds);
    logic   waiting;
    longint start;

    channel_slow_block   = device_block_of(0, 0);
    channel_slow_span    = 13'(64 * NUM_HOSTS);
    channel_slow_latency = 16'd400;
    for (int round = 0; round < rounds; round++) begin
      channel_latency       = 16'(40 + 23 * (round % 4));
      channel_ready_percent = 8'd50;
      channel_slow_enable   = 1'b1;
      for (int h = 0; h < NUM_HOSTS; h++) begin
        host_pattern[h] = 2'd1;
        traffic(h, 64'hF, 8'd0);
      end
      wait_cycles(10 + 5 * round);
      channel_slow_enable = 1'b0;
      wait_cycles(60 + 7 * round);
      for (int h = 0; h < NUM_HOSTS; h++)
        host_cpl_hold[h] = 1'b1;
      if (round % 2 == 1)
        for (int h = 0; h < NUM_HOSTS; h++)
          stop_host(h);
      for (int h = 0; h < NUM_HOSTS; h++)
        host_enable[h] = 1'b0;
      channel_ready_percent = 8'd100;

      // Requests still waiting for a table entry are left in the pipeline
      start   = cycle;
      waiting = 1'b1;
      while (waiting && cycle - start < 2000) begin
        @(negedge core_clk);
        waiting = channels_pending() != 0;
        for (int h = 0; h < NUM_HOSTS; h++)
          for (int slot = 0; slot < TAG_SLOTS; slot++)
            if (tag_state[h][slot] == TAG_DEVICE)
              waiting = 1'b1;
      end
      if (waiting)
        fail("accesses still in flight long after every host stopped");
      wait_cycles(10);

      for (int h = 0; h < NUM_HOSTS; h++) begin
        start_pick_order(h);
        host_cpl_hold[h] = 1'b0;
      end
      quiesce(2000);
      for (int h = 0; h < NUM_HOSTS; h++) begin
        order_check[h]  = 1'b0;
        host_pattern[h] = 2'd0;
      end
    end
    channel_slow_span    = 13'd1;
    channel_slow_latency = 16'd150;
    $display("%0d completions judged for round-robin order", order_judged);
    if (order_judged < 100 * rounds)
      fail($sformatf("only %0d completions judged for round-robin order", order_judged));
  endtask

  // Two extra blocks per host, complements of each other, so that every bit
  // of the drain compare is seen at 0 and at 1
  function automatic logic [12:0] pattern_block(input int h, input int k);
    logic [12:0] block;
    block = 13'h1555 ^ 13'(h << 4);
    return k == 0 ? block : ~block;
  endfunction

  task automatic run_block_patterns();
    logic accepted;

    channel_latency = 16'd60;
    for (int h = 0; h < NUM_HOSTS; h++)
      for (int k = 0; k < 2; k++) begin
        push_event(1'b0, h, slot_index(h, 24 + k), pattern_block(h, k), 1'b1, accepted);
        if (!accepted)
          fail($sformatf("add event for block %0d refused", pattern_block(h, k)));
      end
    wait_acks(2000);
    for (int h = 0; h < NUM_HOSTS; h++)
      traffic(h, 64'h3 << 24, 8'd30);
    wait_cycles(100);
    for (int h = 0; h < NUM_HOSTS; h++) begin
      for (int k = 0; k < 2; k++) begin
        host_slot_mask[h][24 + k] = 1'b0;
        wait_cycles(2);
        release_watched(h, slot_index(h, 24 + k), pattern_block(h, k), 1000);
      end
      host_enable[h] = 1'b0;
    end
    quiesce(2000);
  endtask

  // Lookups of entries E and E+1 queued in P3 behind channel back-pressure
  // while E is released and added again
  task automatic run_stale_lookups(input int rounds);
    channel_latency       = 16'd10;
    channel_ready_percent = 8'd50;
    for (int h = 0; h < NUM_HOSTS; h++) begin
      host_pattern[h] = 2'd0;
      traffic(h, 64'hC, 8'd30);
    end
    for (int round = 0; round < rounds; round++) begin
      for (int h = 0; h < NUM_HOSTS; h++)
        release_slot(h, 2);
      wait_acks(2000);
      for (int h = 0; h < NUM_HOSTS; h++)
        add_slot(h, 2);
      wait_acks(2000);
    end
    channel_ready_percent = 8'd100;
    quiesce(2000);
  endtask

  // One request of an enabled host to one slot, back once the port took it
  task automatic issue_one(input int h, input int slot, output logic [HOST_TAG_W-1:0] tag);
    longint start;
    host_slot_mask[h]   = 64'(1) << slot;
    host_issue_limit[h] = host_issued[h] + 1;
    start = cycle;
    while (!host_req_valid[h] && cycle - start < 100)
      @(negedge core_clk);
    tag = host_req_tag[h];
    while (host_req_valid[h] && cycle - start < 100)
      @(negedge core_clk);
    if (host_req_valid[h] || host_issued[h] != host_issue_limit[h])
      fail($sformatf("bench: host %0d request to slot %0d not taken within 100 cycles", h, slot));
  endtask

  // With its completions held, a host fills its table from entry 0 in order.
  // Slots 0 to 7 get one access each, so each release below waits for the
  // one access in table entry 0 to 7.
  task automatic run_entry_drains();
    logic [HOST_TAG_W-1:0] tag;

    for (int h = 0; h < NUM_HOSTS; h++)
      for (int slot = 0; slot < 8; slot++)
        if (!map_entry[h][slot_index(h, slot)][13])
          add_slot(h, slot);
    wait_acks(2000);

    channel_latency = 16'd150;
    for (int h = 0; h < NUM_HOSTS; h++) begin
      host_cpl_hold[h] = 1'b1;
      host_write_mask[h] = '0;
      host_enable[h] = 1'b1;
      for (int slot = 0; slot < 8; slot++)
        issue_one(h, slot, tag);
      host_enable[h] = 1'b0;
      host_issue_limit[h] = '0;
      for (int slot = 0; slot < 8; slot++) begin
        if (block_inflight[int'(device_block_of(h, slot))] == 0)
          fail($sformatf("bench: no access in flight to block %0d before its release", device_block_of(h, slot)));
        release_slot(h, slot);
      end
      wait_acks(1000);
      host_cpl_hold[h] = 1'b0;
      quiesce(1000);
    end
  endtask

  // With the channels slow, one host fills its empty table in order, so
  // request k takes entry k. Slots 1 to 8 get one access each, in entries
  // across the upper half, and the release of each must wait for that access.
  // At most eight releases can be pending at once.
  localparam int DRAIN_TARGETS = 8;
  localparam int DRAIN_ENTRIES [DRAIN_TARGETS] = '{33, 41, 48, 65, 71, 80, 92, 95};

  task automatic run_high_entry_drains(input int h);
    logic [HOST_TAG_W-1:0] tag;
    logic [HOST_TAG_W-1:0] target_tag [DRAIN_TARGETS];
    int                    target;
    int                    slot;
    int                    index;

    for (int s = 0; s <= DRAIN_TARGETS; s++)
      if (!map_entry[h][slot_index(h, s)][13])
        add_slot(h, s);
    wait_acks(2000);

    // Table filled in order
    channel_latency    = 16'd900;
    host_write_mask[h] = '0;
    host_enable[h]     = 1'b1;
    target = 0;
    for (int k = 0; k < OT_DEPTH; k++) begin
      slot = 0;
      if (target < DRAIN_TARGETS && k == DRAIN_ENTRIES[target])
        slot = target + 1;
      issue_one(h, slot, tag);
      if (slot != 0) begin
        target_tag[target] = tag;
        target++;
      end
    end
    host_enable[h]      = 1'b0;
    host_issue_limit[h] = '0;
    wait_cycles(20);

    // Releases with the accesses at their channels
    for (int t = 0; t < DRAIN_TARGETS; t++) begin
      index = int'(target_tag[t] % TAG_SLOTS);
      if (tag_state[h][index] != TAG_DEVICE)
        fail($sformatf("bench: host %0d tag %h in state %s, not at its channel", h, target_tag[t],
                       tag_state[h][index].name()));
      else if (int'(tag_table[h][index]) != DRAIN_ENTRIES[t])
        fail($sformatf("host %0d request %0d into an empty table took entry %0d, not the lowest free",
                       h, DRAIN_ENTRIES[t], tag_table[h][index]));
      if (block_inflight[int'(device_block_of(h, t + 1))] != 1)
        fail($sformatf("bench: %0d accesses in flight to block %0d before its release",
                       block_inflight[int'(device_block_of(h, t + 1))], device_block_of(h, t + 1)));
      release_slot(h, t + 1);
    end
    wait_acks(3000);
    quiesce(3000);
    channel_latency = 16'd10;
  endtask

  // A host holds its completions from the first request into its empty
  // table. Entries 45 to 47 complete first, so the picker takes them straight
  // from the crossbar, two into the completion buffer and one into its own
  // stage. Entries 0 to 44 and 51 complete next, and 48 to 50 stay at the
  // channel, so the round robin must go on from 47 to 51. Each class of
  // access has its own channel queue and latency, which sets the order. The
  // channel takes the latency when it accepts an access, so each class waits
  // until the one before has reached the channel.
  localparam int BYPASS_LAST = 47;
  localparam int BYPASS_NEXT = 51;

  task automatic wait_reached_channel(input int h);
    logic   waiting;
    longint start;
    start   = cycle;
    waiting = 1'b1;
    while (waiting && cycle - start < 100) begin
      @(negedge core_clk);
      waiting = 1'b0;
      for (int slot = 0; slot < TAG_SLOTS; slot++)
        if (tag_state[h][slot] == TAG_PIPE)
          waiting = 1'b1;
    end
    if (waiting)
      fail($sformatf("bench: host %0d requests not at their channel 100 cycles after issue", h));
  endtask

  task automatic run_bypass_pick_order(input int h);
    logic [HOST_TAG_W-1:0] tag;
    longint                start;
    int                    judged;

    judged              = order_judged;
    channel_slow_block  = device_block_of(h, 1);
    channel_slow_span   = 13'd1;
    channel_slow_enable = 1'b1;
    host_pattern[h]     = 2'd3;
    host_write_mask[h]  = '0;
    host_cpl_hold[h]    = 1'b1;
    host_enable[h]      = 1'b1;

    // Accesses by class, all on one channel
    channel_latency = 16'd400;
    for (int k = 0; k < BYPASS_LAST - 2; k++)
      issue_one(h, 0, tag);
    wait_reached_channel(h);
    channel_slow_latency = 16'd60;
    for (int k = BYPASS_LAST - 2; k <= BYPASS_LAST; k++)
      issue_one(h, 1, tag);
    wait_reached_channel(h);
    channel_latency = 16'd700;
    for (int k = BYPASS_LAST + 1; k < BYPASS_NEXT; k++)
      issue_one(h, 0, tag);
    wait_reached_channel(h);
    channel_slow_latency = 16'd100;
    issue_one(h, 1, tag);
    wait_reached_channel(h);
    host_enable[h]      = 1'b0;
    host_issue_limit[h] = '0;

    // Completions released with 48 to 50 still at the channel
    start = cycle;
    while (channels_pending() != BYPASS_NEXT - BYPASS_LAST - 1 && cycle - start < 1000)
      @(negedge core_clk);
    if (channels_pending() != BYPASS_NEXT - BYPASS_LAST - 1)
      fail($sformatf("bench: %0d accesses at the channels, expected %0d", channels_pending(),
                     BYPASS_NEXT - BYPASS_LAST - 1));
    wait_cycles(10);
    start_pick_order(h);
    host_cpl_hold[h] = 1'b0;
    quiesce(2000);
    order_check[h] = 1'b0;
    $display("%0d completions judged for round-robin order after three taken from the crossbar",
             order_judged - judged);
    if (order_judged - judged < BYPASS_LAST - 1)
      fail($sformatf("only %0d completions judged for round-robin order after three taken from the crossbar",
                     order_judged - judged));

    channel_slow_enable  = 1'b0;
    channel_slow_latency = 16'd150;
    channel_latency      = 16'd10;
    host_pattern[h]      = 2'd0;
  endtask

  // One host completion handshake, which lets one lookup on from P3 of a
  // stopped host
  task automatic step_completion(input int h);
    @(posedge core_clk);
    host_cpl_hold[h] = 1'b0;
    @(posedge core_clk);
    host_cpl_hold[h] = 1'b1;
  endtask

  // A host stops with its table full and lookups of slots 2 and 3 taken in
  // turn, slot 2 at even positions since reset. Each step moves the older
  // lookup out of the two-entry P3 buffer, which takes its slots in turn.
  // Slot 3 is released and added again with the step at each offset from
  // the EVENT_HI handshake, so that at one offset a lookup leaves P3 at the
  // edge at which the update writes slot 3 while the other waits behind it,
  // from either buffer slot. A lookup of slot 2 must keep its translation,
  // and one of slot 3 read before the write completes with STATUS_DECODE.
  localparam int STEP_FIRST = 8;
  localparam int STEP_LAST  = 16;

  task automatic run_stale_steps(input int h);
    logic [HOST_TAG_W-1:0] tag;

    channel_latency    = 16'd10;
    host_pattern[h]    = 2'd0;
    host_write_mask[h] = '0;
    host_enable[h]     = 1'b1;
    if (host_request_count[h] % 2 == 1)
      issue_one(h, 2, tag);

    // Stopped with slots 2 and 3 in turn
    host_issue_limit[h] = '0;
    host_slot_mask[h]   = 64'hC;
    host_in_turn[h]     = 1'b1;
    stop_host(h);

    for (int offset = STEP_FIRST; offset <= STEP_LAST; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        fork
          if (kind == 0)
            release_slot(h, 3);
          else
            add_slot(h, 3);
          begin
            while (!(s_axi_awaddr == REG_EVENT_HI && address_fired && data_fired))
              @(negedge core_clk);
            wait_cycles(offset);
            step_completion(h);
          end
        join
        wait_acks(1000);
      end
    end

    host_in_turn[h]  = 1'b0;
    host_enable[h]   = 1'b0;
    host_cpl_hold[h] = 1'b0;
    quiesce(2000);
  endtask

  task automatic run_map_update();
    logic        accepted;
    logic [12:0] shared_block;
    logic [31:0] data;
    logic [7:0]  add_tag;

    start_up();
    configure('1, SLOTS_LOW);
    channel_latency = 16'd10;
    reg_write(REG_IRQ_ENABLE, 32'h1);

    // Lookups of one SRAM word while another entry of it is rewritten
    traffic(0, 64'hF, 8'd30);
    for (int i = 0; i < 6; i++) begin
      release_slot(0, 2);
      wait_acks(1000);
      wait_cycles(20);
      add_slot(0, 2);
      wait_acks(1000);
      wait_cycles(20);
    end
    reg_write(REG_IRQ_STATUS, 32'h1);
    quiesce(2000);

    // Window control rewritten under lookups
    add_slots(5, 64'h0000_000F_0000_0000);
    for (int i = 0; i < 4; i++)
      push_event(1'b0, 5, 11'(1200 + i), device_block_of(5, 40 + i), slot_writable(i), accepted);
    wait_acks(1000);
    traffic(5, 64'h0000_000F_0000_0000, 8'd30);
    wait_cycles(60);
    write_window_live(5, 1, 12'd4, 11'd1200, 1'b1);
    wait_cycles(60);
    write_window_live(5, 1, 12'd4, 11'd1200, 1'b0);
    wait_cycles(60);
    write_window_live(5, 1, 12'd4, 11'(1024 + 8 * 5), 1'b1);
    wait_cycles(60);
    quiesce(2000);

    // Eight releases pending with accesses in flight, and an add that waits
    // for one of them. Blocks 5 to 7 drain last, so their queries go round
    // the arbiter with the lower slots already acknowledged.
    channel_latency      = 16'd600;
    channel_slow_enable  = 1'b1;
    channel_slow_block   = device_block_of(1, 5);
    channel_slow_span    = 13'd3;
    channel_slow_latency = 16'd1200;
    traffic(1, 64'hFF, 8'd30);
    wait_cycles(120);
    host_enable[1] = 1'b0;
    wait_cycles(4);
    for (int slot = 0; slot < 8; slot++)
      if (block_inflight[int'(device_block_of(1, slot))] == 0)
        fail($sformatf("bench: no access in flight to block %0d before its release", device_block_of(1, slot)));
    ack_log.delete();
    for (int slot = 0; slot < 8; slot++)
      release_slot(1, slot);
    add_tag = next_event_tag;
    add_slot(2, 12);
    wait_cycles(20);
    reg_read(REG_QUEUE_STATUS, data);
    $display("QUEUE_STATUS %h with eight releases pending", data);
    if (data[27:24] != 4'd8 || data[4:0] != 5'd1 || data[16] || data[12:8] != 5'd0)
      fail($sformatf("QUEUE_STATUS %h with eight releases pending and an add queued, expected 08000001", data));
    wait_acks(3000);
    if (ack_log.size() != 9 || ack_log[0] == add_tag)
      fail($sformatf("%0d acknowledgments, the first for tag %0d, with the add (tag %0d) behind eight releases",
                     ack_log.size(), ack_log.size() != 0 ? ack_log[0] : 0, add_tag));
    channel_latency      = 16'd10;
    channel_slow_span    = 13'd1;
    channel_slow_latency = 16'd150;
    add_slots(1, 64'hFF);
    quiesce(2000);

    // Release with accesses in flight
    channel_slow_enable = 1'b1;
    channel_slow_block  = device_block_of(1, 4);
    traffic(1, 64'h1F, 8'd30);
    wait_cycles(100);
    host_slot_mask[1][4] = 1'b0;
    wait_cycles(2);
    release_watched(1, slot_index(1, 4), device_block_of(1, 4), 1000);
    host_slot_mask[1][4] = 1'b1;
    wait_cycles(100);
    quiesce(2000);

    // Two hosts on one device block
    shared_block = device_block_of(3, 5);
    push_event(1'b0, 2, slot_index(2, 20), shared_block, 1'b1, accepted);
    wait_acks(1000);
    channel_slow_block = shared_block;
    traffic(2, 64'h10_0000, 8'd50);
    traffic(3, 64'h20, 8'd50);
    wait_cycles(200);
    host_enable[2] = 1'b0;
    host_enable[3] = 1'b0;
    wait_cycles(2);
    release_watched(2, slot_index(2, 20), shared_block, 1000);
    quiesce(2000);
    channel_slow_enable = 1'b0;

    // Completions from four channels at once to one partition
    channel_ready_percent = 8'd0;
    host_pattern[4] = 2'd1;
    traffic(4, 64'h1, 8'd0);
    wait_cycles(40);
    channel_ready_percent = 8'd100;
    wait_cycles(300);
    quiesce(2000);
    host_pattern[4] = 2'd0;

    // Completion order after a hold
    run_pick_order(6);
    run_bypass_pick_order(2);

    // Drain compare on every block bit
    run_block_patterns();

    // Stale marks in a full P3 buffer
    run_stale_lookups(6);
    run_stale_steps(5);

    // Cases release_stale_behind_stopped_host, release_stale_neighbour_entry,
    // release_old_lookups_drain, release_drain_window_miss, release_stopped_host
    run_stopped_host_cases();

    // Case release_stopped_hosts_limit
    run_stopped_hosts_limit();

    // Case release_no_loss
    channel_ready_percent = 8'd40;
    channel_latency       = 16'd60;
    traffic(4, 64'hFF, 8'd30);
    for (int i = 0; i < 6; i++) begin
      release_slot(4, 6);
      release_slot(4, 7);
      wait_acks(1500);
      add_slot(4, 6);
      add_slot(4, 7);
      wait_acks(1500);
    end
    channel_ready_percent = 8'd100;
    quiesce(3000);

    // A host that takes no completions must not hold up events
    channel_latency = 16'd30;
    traffic(6, 64'h7, 8'd30);
    traffic(7, 64'hFF, 8'd30);
    wait_cycles(50);
    host_cpl_hold[6] = 1'b1;
    host_slot_mask[6][2] = 1'b0;
    wait_cycles(20);
    release_slot(6, 2);
    add_slot(7, 12);
    add_slot(7, 13);
    wait_acks(1500);
    host_cpl_hold[6] = 1'b0;
    quiesce(3000);

    // Drain compare of each of the first table entries, and of entries
    // across the upper half
    run_entry_drains();
    run_high_entry_drains(1);
  endtask

  // ---------------------------------------------------------------------------
  // SRAM write log
  // ---------------------------------------------------------------------------

  localparam logic [63:0] WORD_ONES = '1;

  task automatic trace_start();
    fakeram_256x64_trace::trace_clear();
    fakeram_256x64_trace::trace_on = 1'b1;
  endtask

  task automatic trace_stop();
    fakeram_256x64_trace::trace_on = 1'b0;
  endtask

  function automatic int trace_size();
    return fakeram_256x64_trace::write_time.size();
  endfunction

  // SRAM of a logged write, numbered 2 x partition + SRAM
  function automatic int trace_sram(input int i);
    return fakeram_256x64_trace::write_instance[i];
  endfunction

  // Core edge of a logged write, numbered as cycle counts them
  function automatic longint trace_edge(input int i);
    return longint'($floor(fakeram_256x64_trace::write_time[i] / period_ns + 1.0));
  endfunction

  function automatic logic [7:0] trace_address(input int i);
    return fakeram_256x64_trace::write_address[i];
  endfunction

  function automatic logic [63:0] trace_data(input int i);
    return fakeram_256x64_trace::write_data[i];
  endfunction

  // Edge of the first logged write of an entry value into partition p
  function automatic longint entry_write_edge(input int p, input logic [10:0] index, input logic [15:0] entry);
    for (int i = 0; i < trace_size(); i++)
      if (trace_sram(i) == 2 * p + int'(index[10]) && trace_address(i) == index[9:2] &&
          trace_data(i)[16 * index[1:0] +: 16] == entry)
        return trace_edge(i);
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Run: memory BIST through the TAP
  // ---------------------------------------------------------------------------

  localparam logic [7:0] BIST_PARTITIONS = 8'hA5;
  localparam int         MARCH_CYCLES    = 2560;

  // Five writes of March C- and one of the map clear for every word
  localparam int         BIST_WRITES     = 6 * 256;

  function automatic void clear_closed();
    for (int h = 0; h < NUM_HOSTS; h++)
      ready_low_most[h] = 0;
  endfunction

  // The port stays closed through March C- and the map clear after it
  function automatic void check_closed(input logic [7:0] partitions, input string phase);
    for (int h = 0; h < NUM_HOSTS; h++)
      if (partitions[h] && ready_low_most[h] < MARCH_CYCLES + MAP_CLEAR)
        fail($sformatf("%s: host %0d port closed for %0d cycles, fewer than March C- and the map clear take",
                       phase, h, ready_low_most[h]));
  endfunction

  task automatic run_mbist();
    logic [31:0] value;
    longint      start;

    start_up();
    configure('1, 64'hF);
    for (int h = 0; h < NUM_HOSTS; h++) begin
      host_issue_percent[h] = 8'd50;
      traffic(h, 64'hF, 8'd30);
    end
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h4);

    // Identification and bypass
    tap_reset();
    tap_dr('0, 32, value);
    if (value != IDCODE_VALUE)
      fail($sformatf("IDCODE after TAP reset reads %h", value));
    tap_ir(IR_IDCODE);
    tap_dr('0, 32, value);
    if (value != IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h", value));
    tap_ir(IR_BYPASS);
    tap_dr(32'hB2, 8, value);
    if (value[7:0] != 8'h64)
      fail($sformatf("BYPASS returns %h for %h", value[7:0], 8'hB2));
    tap_ir(4'b0101);
    tap_dr(32'h4D, 8, value);
    if (value[7:0] != 8'h9A)
      fail($sformatf("unused instruction returns %h for %h, not the bypass bit", value[7:0], 8'h4D));
    tap_ir(IR_MBIST_STATUS);
    tap_dr('0, 16, value);
    if (value[15:0] != '0)
      fail($sformatf("MBIST_STATUS reads %h before any BIST", value[15:0]));

    // Pause states and scans without a shift
    tap_ir_paused(IR_BYPASS);
    tap_dr(32'h3C, 8, value);
    if (value[7:0] != 8'h78)
      fail($sformatf("BYPASS loaded through Pause-IR returns %h for %h", value[7:0], 8'h3C));
    tap_ir_unshifted();
    tap_dr_paused('0, 32, 12, value);
    if (value != IDCODE_VALUE)
      fail($sformatf("IDCODE after an unshifted IR scan, read through Pause-DR, is %h", value));

    // Start in mid-traffic
    tap_ir(IR_MBIST_CTRL);
    clear_closed();
    tap_dr({24'd0, BIST_PARTITIONS}, 8, value);
    for (int h = 0; h < NUM_HOSTS; h++)
      mbist_armed[h] = BIST_PARTITIONS[h];
    tap_ir(IR_MBIST_STATUS);
    wait_cycles(4);
    if (fm_irq)
      fail("fm_irq high before any BIST has ended");
    start = cycle;
    value = '0;
    while (value[7:0] != BIST_PARTITIONS && cycle - start < 12000)
      tap_dr('0, 16, value);
    $display("MBIST_STATUS %h about %0d cycles after the start", value[15:0], cycle - start);
    if (value[7:0] != BIST_PARTITIONS)
      fail($sformatf("memory BIST done bits read %h", value[7:0]));
    if (value[15:8] != 8'h00)
      fail($sformatf("memory BIST fail bits read %h", value[15:8]));
    for (int h = 0; h < NUM_HOSTS; h++)
      if (mbist_armed[h])
        fail($sformatf("host %0d port never closed for memory BIST", h));
    check_closed(BIST_PARTITIONS, "first BIST");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, {8'h00, BIST_PARTITIONS, BIST_PARTITIONS, 8'hFF});
    reg_expect(REG_IRQ_STATUS, 32'h7, 32'h4);
    if (!fm_irq)
      fail("fm_irq low with BIST_DONE pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h4);
    wait_cycles(4);
    if (fm_irq)
      fail("fm_irq still high after BIST_DONE was cleared");

    // The control register holds its value until a TAP reset
    tap_ir(IR_MBIST_CTRL);
    tap_dr({24'd0, BIST_PARTITIONS}, 8, value);
    if (value[7:0] != BIST_PARTITIONS)
      fail($sformatf("MBIST_CTRL captures %h after it was written %h", value[7:0], BIST_PARTITIONS));

    // An update without a shift writes back what was captured and starts nothing
    tap_dr_unshifted();
    tap_dr({24'd0, BIST_PARTITIONS}, 8, value);
    if (value[7:0] != BIST_PARTITIONS)
      fail($sformatf("MBIST_CTRL captures %h after an unshifted DR scan, expected %h", value[7:0], BIST_PARTITIONS));
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'hFFFF_0000, {8'h00, BIST_PARTITIONS, 16'h0000});

    // trst_n with tck stopped clears it and selects IDCODE
    @(negedge tck);
    tck_run = 1'b0;
    #35;
    trst_n = 1'b0;
    #50;
    trst_n = 1'b1;
    #35;
    tck_run = 1'b1;
    tap_step(1'b0, 1'b0, value[0]);
    tap_dr('0, 32, value);
    if (value != IDCODE_VALUE)
      fail($sformatf("data register after trst_n reads %h, not IDCODE", value));
    tap_ir(IR_MBIST_CTRL);
    tap_dr('0, 8, value);
    if (value[7:0] != 8'h00)
      fail($sformatf("MBIST_CTRL captures %h after trst_n", value[7:0]));

    // Test-Logic-Reset through TMS clears it too. The written ones start BIST
    // in every partition, so the first set runs again and its done bits clear.
    tap_ir(IR_MBIST_CTRL);
    clear_closed();
    tap_dr(32'hFF, 8, value);
    for (int h = 0; h < NUM_HOSTS; h++)
      mbist_armed[h] = 1'b1;
    reg_expect(REG_STATUS, 32'h00FF_0000, 32'h0);
    tap_reset();
    tap_ir(IR_MBIST_CTRL);
    tap_dr('0, 8, value);
    if (value[7:0] != 8'h00)
      fail($sformatf("MBIST_CTRL captures %h after Test-Logic-Reset", value[7:0]));
    tap_ir(IR_MBIST_STATUS);
    start = cycle;
    value = '0;
    while (value[7:0] != 8'hFF && cycle - start < 12000)
      tap_dr('0, 16, value);
    if (value[15:0] != 16'h00FF)
      fail($sformatf("MBIST_STATUS %h after BIST in every partition", value[15:0]));
    for (int h = 0; h < NUM_HOSTS; h++)
      if (mbist_armed[h])
        fail($sformatf("host %0d port never closed for its BIST", h));
    check_closed(8'hFF, "second BIST");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h00FF_FFFF);
    wait_cycles(4);
    if (!fm_irq)
      fail("fm_irq low after the second BIST ended");
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    run_mbist_in_clear();
    reg_read(REG_STATUS, value);
    if (value != 32'h00FF_FFFF)
      fail($sformatf("STATUS %h after BIST started in the map clear, expected 00FFFFFF", value));
    check_closed(8'hFF, "BIST started in the map clear");

    // Requests miss the cleared windows and map until both are written again
    quiesce(3000);
    program_windows(0);
    traffic(0, 64'hF, 8'd30);
    wait_cycles(300);
    add_slots(0, 64'hF);
    wait_cycles(300);
    quiesce(3000);

    run_mbist_fault();
    run_mbist_drain_updates();
  endtask

  // Starts during the map clear after a core reset: partitions 0 to 5 by an
  // Update-DR that falls just after the first edge that samples core_rst_n
  // high, then partition 7 and partition 6 by one-bit scans later in the
  // clear. Each BIST must wait for the clear to write every word, and then
  // drain and run once.
  task automatic run_mbist_in_clear();
    logic [31:0] value;
    logic [31:0] status;
    longint      released;
    longint      updates [3];
    longint      clear_end;
    longint      engine_start;

    tap_ir(IR_MBIST_CTRL);
    core_rst_n = 1'b0;
    wait_cycles(RESET_EDGES + 4);
    tap_dr_hold(32'h3F, 8);
    clear_closed();
    fork
      tap_dr_update();
      begin
        @(negedge tck);
        released = longint'($floor(($realtime + 40.0) / period_ns + 0.5));
        while (cycle < released - 1)
          @(negedge core_clk);
        core_rst_n = 1'b1;
        trace_start();
      end
    join
    updates[0] = dr_update_edge;
    tap_dr(32'h1, 1, value);
    updates[1] = dr_update_edge;
    tap_dr(32'h0, 1, value);
    updates[2] = dr_update_edge;

    status = '0;
    while (status[23:16] != 8'hFF && cycle - released < 6000)
      reg_read(REG_STATUS, status);
    trace_stop();
    $display("STATUS %h about %0d cycles after the core reset ended, with starts in the map clear",
             status, cycle - released);

    // Every SRAM: the clear ascends through all 256 words, then March C-
    // ascends through them writing zero before its first write of ones
    clear_end    = -1;
    engine_start = -1;
    for (int sram = 0; sram < 2 * NUM_HOSTS; sram++) begin
      int     next_word;
      int     passes;
      longint first_pass_end;
      longint ones_edge;

      next_word      = 0;
      passes         = 0;
      first_pass_end = -1;
      ones_edge      = -1;
      for (int i = 0; i < trace_size() && ones_edge < 0; i++) begin
        if (trace_sram(i) != sram)
          continue;
        if (trace_data(i) == WORD_ONES) begin
          ones_edge = trace_edge(i);
        end else if (trace_data(i) != '0) begin
          fail($sformatf("partition %0d SRAM %0d written %h at edge %0d of the map clear",
                         sram / 2, sram % 2, trace_data(i), trace_edge(i) - released));
        end else begin
          next_word = int'(trace_address(i)) == next_word ? next_word + 1 : int'(trace_address(i) == 8'd0);
          if (next_word == 256) begin
            passes++;
            next_word = 0;
            if (passes == 1)
              first_pass_end = trace_edge(i);
          end
        end
      end
      if (ones_edge < 0) begin
        fail($sformatf("partition %0d SRAM %0d: March C- never wrote ones after a start in the map clear",
                       sram / 2, sram % 2));
      end else if (passes < 2) begin
        fail($sformatf("partition %0d SRAM %0d: March C- wrote ones at edge %0d after %0d ascending passes of zeros, not 2, so BIST took the SRAM before the map clear ended",
                       sram / 2, sram % 2, ones_edge - released, passes));
      end
      if (clear_end < 0 || first_pass_end > clear_end)
        clear_end = first_pass_end;
      if (engine_start < 0 || ones_edge < engine_start)
        engine_start = ones_edge;
    end
    fakeram_256x64_trace::trace_clear();

    $display("starts in the map clear: Update-DR after edges %0d, %0d and %0d of the reset release, clear ended at %0d, first write of ones at %0d",
             updates[0] - released, updates[1] - released, updates[2] - released, clear_end - released,
             engine_start - released);
    for (int u = 0; u < 3; u++)
      if (updates[u] < released || updates[u] >= clear_end)
        fail($sformatf("bench: Update-DR after edge %0d of the reset release, outside the map clear (edges 0 to %0d)",
                       updates[u] - released, clear_end - released));
  endtask

  // A stuck-at-1 cell planted in word FAULT_WORD of every SRAM fails BIST in
  // the partitions that run it and in no other. An add for one of them, pushed
  // while its port is closed, waits in the sequencer and is written after the
  // map clear. BIST in every partition then passes with the cell repaired.
  localparam logic [7:0] FAULT_PARTITIONS = 8'h12;
  localparam int         FAULT_HOST       = 4;
  localparam logic [7:0] FAULT_WORD       = 8'h5A;
  localparam int         FAULT_BIT        = 37;
  localparam int         RECOVER_CYCLES   = 2400;

  // The cell in FAULT_WORD fails the march of partition 0 and then recovers.
  // March C- writes the word for the last time about 2,150 cycles after the
  // start and the map clear reaches it about 2,650 cycles after, so the fault
  // is lifted halfway between the two. The clear must write zero over the
  // failed cell, and a lookup of its entry in either SRAM then completes
  // with STATUS_DECODE.
  task automatic run_mbist_recovery();
    logic [31:0] value;
    longint      start;

    tap_ir(IR_MBIST_CTRL);
    tap_dr('0, 8, value);
    clear_closed();
    tap_dr(32'h01, 8, value);
    mbist_armed[0] = 1'b1;
    start = cycle;
    wait_cycles(RECOVER_CYCLES);
    fakeram_256x64_fault::armed = 1'b0;
    value = '0;
    while (!value[16] && cycle - start < 6000)
      reg_read(REG_STATUS, value);
    $display("STATUS %h after BIST of partition 0 with a cell that recovers", value);
    if (value[24] != 1'b1 || value[16] != 1'b1 || value[8] != 1'b1 || value[0] != 1'b1)
      fail($sformatf("STATUS %h after BIST of partition 0 with a failing cell, expected fail, done, empty and ready",
                     value));
    check_closed(8'h01, "BIST with a cell that recovers");

    for (int sram = 0; sram < 2; sram++) begin
      write_window(0, 2, base_block_of(0) + 24'd36, 12'd4, 11'(1024 * sram + 4 * int'(FAULT_WORD)), 1'b1);
      status_seen[0][STATUS_DECODE] = 0;
      traffic(0, 64'hF << 36, 8'd0);
      wait_cycles(100);
      quiesce(2000);
      if (status_seen[0][STATUS_DECODE] == 0)
        fail($sformatf("bench: no lookup of word %h of SRAM %0d after the BIST", FAULT_WORD, sram));
    end
    write_window(0, 2, base_block_of(0) + 24'd36, 12'd4, 11'd0, 1'b0);
  endtask

  task automatic run_mbist_fault();
    logic [31:0] value;
    logic [31:0] queue;
    logic [31:0] status;
    int          waiting;
    longint      start;

    program_windows(FAULT_HOST);
    tap_ir(IR_MBIST_CTRL);
    tap_dr('0, 8, value);
    fakeram_256x64_fault::address   = FAULT_WORD;
    fakeram_256x64_fault::bit_index = FAULT_BIT;
    fakeram_256x64_fault::armed     = 1'b1;
    clear_closed();
    tap_dr({24'd0, FAULT_PARTITIONS}, 8, value);
    for (int h = 0; h < NUM_HOSTS; h++)
      mbist_armed[h] = FAULT_PARTITIONS[h];

    start = cycle;
    while (mbist_armed[FAULT_HOST] && cycle - start < 1000)
      wait_cycles(1);
    if (mbist_armed[FAULT_HOST])
      fail($sformatf("host %0d port never closed for BIST with a stuck cell", FAULT_HOST));
    add_slot(FAULT_HOST, 0);

    // The acknowledgment can't come before the partition's done bit
    start   = cycle;
    waiting = 0;
    status  = '0;
    while (!status[16 + FAULT_HOST] && cycle - start < 6000) begin
      reg_read(REG_QUEUE_STATUS, queue);
      reg_read(REG_STATUS, status);
      if (queue[12:8] != 5'd0 && !status[16 + FAULT_HOST])
        fail($sformatf("add for host %0d acknowledged before its BIST ended (QUEUE_STATUS %h, STATUS %h)",
                       FAULT_HOST, queue, status));
      if (!status[16 + FAULT_HOST] && queue[16])
        waiting++;
    end
    $display("sequencer held the add for %0d status polls during BIST", waiting);
    if (waiting == 0)
      fail("sequencer never seen busy with an add for a partition in BIST");
    wait_acks(1000);

    tap_ir(IR_MBIST_STATUS);
    tap_dr('0, 16, value);
    $display("MBIST_STATUS %h with a stuck cell in word %h", value[15:0], FAULT_WORD);
    if (value[15:0] != {FAULT_PARTITIONS, 8'hFF})
      fail($sformatf("MBIST_STATUS %h with a stuck cell, expected %h", value[15:0], {FAULT_PARTITIONS, 8'hFF}));
    check_closed(FAULT_PARTITIONS, "BIST with a stuck cell");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, {FAULT_PARTITIONS, 8'hFF, ~(8'h01 | 8'(1 << FAULT_HOST)), 8'hFF});

    // The entry added behind BIST is in use
    for (int i = 0; i < 4; i++)
      status_seen[FAULT_HOST][i] = 0;
    traffic(FAULT_HOST, 64'h1, 8'd30);
    wait_cycles(200);
    quiesce(2000);
    if (status_seen[FAULT_HOST][STATUS_OK] == 0)
      fail($sformatf("host %0d never completed OK on the entry added during BIST", FAULT_HOST));

    run_mbist_recovery();

    // Repaired: a start clears the fail bits and every partition passes
    fakeram_256x64_fault::armed = 1'b0;
    tap_ir(IR_MBIST_CTRL);
    tap_dr('0, 8, value);
    clear_closed();
    tap_dr(32'hFF, 8, value);
    for (int h = 0; h < NUM_HOSTS; h++)
      mbist_armed[h] = 1'b1;
    reg_expect(REG_STATUS, 32'hFFFF_0000, 32'h0);
    tap_ir(IR_MBIST_STATUS);
    start = cycle;
    value = '0;
    while (value[7:0] != 8'hFF && cycle - start < 12000)
      tap_dr('0, 16, value);
    if (value[15:0] != 16'h00FF)
      fail($sformatf("MBIST_STATUS %h after BIST with the cell repaired", value[15:0]));
    check_closed(8'hFF, "BIST with the cell repaired");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h00FF_FFFF);
  endtask

  // Host DRAIN_HOST holds three done completions, so BIST waits for it. Map
  // updates must go on meanwhile, for its own partition as for the others.
  // BIST then starts once the host takes its completions, and its map clear
  // loses the add made while it waited.
  localparam int DRAIN_HOST  = 2;
  localparam int DRAIN_OTHER = 5;

  // STATUS of a partition whose BIST start was taken and whose map clear has
  // not ended
  task automatic expect_bist_pending(input int h, input string phase);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value[h] || value[16 + h] || value[24 + h])
      fail($sformatf("STATUS %h %s: partition %0d map_ready %0d, mbist_done %0d, mbist_fail %0d, expected all low",
                     value, phase, h, value[h], value[16 + h], value[24 + h]));
  endtask

  task automatic run_mbist_drain_updates();
    logic [31:0] value;
    logic [31:0] queue;
    logic [7:0]  held_tag;
    logic [7:0]  other_tag;
    logic        seen;
    longint      start;
    longint      reached;
    longint      completed;
    longint      released;
    int          writes [2];

    core_rst_n = 1'b0;
    wait_cycles(12);
    core_rst_n = 1'b1;
    wait_map_ready();
    tap_ir(IR_MBIST_CTRL);
    tap_dr('0, 8, value);
    program_windows(DRAIN_HOST);
    program_windows(DRAIN_OTHER);
    add_slots(DRAIN_HOST, 64'h1);

    // Three reads through slot 0, completed at the channels and held
    reached   = host_channel_count[DRAIN_HOST];
    completed = host_completed[DRAIN_HOST];
    host_cpl_hold[DRAIN_HOST]    = 1'b1;
    host_issue_limit[DRAIN_HOST] = host_issued[DRAIN_HOST] + 3;
    traffic(DRAIN_HOST, 64'h1, 8'd0);
    start = cycle;
    while ((host_channel_count[DRAIN_HOST] - reached != 3 || device_accesses(DRAIN_HOST) != 0) &&
           cycle - start < 500)
      wait_cycles(1);
    if (host_channel_count[DRAIN_HOST] - reached != 3 || device_accesses(DRAIN_HOST) != 0)
      fail($sformatf("host %0d: %0d of 3 held reads reached a channel, %0d still there",
                     DRAIN_HOST, host_channel_count[DRAIN_HOST] - reached, device_accesses(DRAIN_HOST)));
    wait_cycles(100);

    // BIST start, then an add to each partition. STATUS is read throughout
    // the drain.
    trace_start();
    tap_dr(32'(1 << DRAIN_HOST), 8, value);
    start = cycle;
    while (cycle - start < 50)
      expect_bist_pending(DRAIN_HOST, "after the start, host holding completions");
    ack_log.delete();
    held_tag = next_event_tag;
    add_slot(DRAIN_HOST, 1);
    other_tag = next_event_tag;
    add_slot(DRAIN_OTHER, 0);
    wait_ack_of(other_tag, 200, seen);
    if (!seen) begin
      reg_read(REG_QUEUE_STATUS, queue);
      fail($sformatf("add for host %0d not acknowledged within 200 cycles while host %0d holds completions with BIST pending (QUEUE_STATUS %h)",
                     DRAIN_OTHER, DRAIN_HOST, queue));
    end
    wait_ack_of(held_tag, 200, seen);
    if (!seen)
      fail($sformatf("add for host %0d not acknowledged within 200 cycles while it holds completions with BIST pending",
                     DRAIN_HOST));
    if (host_completed[DRAIN_HOST] != completed)
      fail($sformatf("host %0d took completions while it held them", DRAIN_HOST));
    reg_read(REG_STATUS, value);
    $display("STATUS %h with BIST pending in partition %0d behind held completions", value, DRAIN_HOST);
    if (value[16 + DRAIN_HOST] || value[DRAIN_HOST])
      fail($sformatf("STATUS %h with BIST pending in partition %0d, expected done and map_ready clear",
                     value, DRAIN_HOST));

    // BIST once the host takes its completions. map_ready stays low until
    // mbist_done is set, and March C- and the map clear have written every
    // word by then.
    host_cpl_hold[DRAIN_HOST] = 1'b0;
    released = cycle;
    start = cycle;
    value = '0;
    while (!value[16 + DRAIN_HOST] && cycle - start < 6000) begin
      reg_read(REG_STATUS, value);
      if (!value[16 + DRAIN_HOST] && value[DRAIN_HOST])
        fail($sformatf("STATUS %h: partition %0d map_ready set before its BIST and map clear ended",
                       value, DRAIN_HOST));
    end
    trace_stop();
    $display("partition %0d BIST done %0d cycles after its host took its completions", DRAIN_HOST, cycle - start);
    if (value[16 + DRAIN_HOST] && (!value[DRAIN_HOST] || !value[8 + DRAIN_HOST]))
      fail($sformatf("STATUS %h: partition %0d mbist_done set without map_ready and map_empty", value, DRAIN_HOST));
    writes = '{0, 0};
    for (int i = 0; i < trace_size(); i++) begin
      if (trace_sram(i) / 2 != DRAIN_HOST)
        continue;
      if (trace_edge(i) <= released && trace_data(i) == WORD_ONES)
        fail($sformatf("partition %0d SRAM %0d written with ones at edge %0d, before its host took its completions at edge %0d",
                       DRAIN_HOST, trace_sram(i) % 2, trace_edge(i), released));
      if (trace_edge(i) > released)
        writes[trace_sram(i) % 2]++;
    end
    fakeram_256x64_trace::trace_clear();
    $display("partition %0d SRAM writes from the host's release to mbist_done: %0d and %0d",
             DRAIN_HOST, writes[0], writes[1]);
    for (int sram = 0; sram < 2; sram++)
      if (writes[sram] < BIST_WRITES)
        fail($sformatf("partition %0d SRAM %0d: mbist_done read after %0d writes, fewer than the %0d of March C- and the map clear",
                       DRAIN_HOST, sram, writes[sram], BIST_WRITES));
    if (!value[16 + DRAIN_HOST])
      fail($sformatf("BIST of partition %0d never done after its host took its completions (STATUS %h)",
                     DRAIN_HOST, value));
    else if (cycle - start < MARCH_CYCLES)
      fail($sformatf("BIST of partition %0d done %0d cycles after its host took its completions, too soon for March C-",
                     DRAIN_HOST, cycle - start));
    wait_acks(3000);
    clear_map(DRAIN_HOST);
    reg_read(REG_STATUS, value);
    $display("STATUS %h after BIST of partition %0d", value, DRAIN_HOST);
    if (value[8 + DRAIN_HOST] != 1'b1 || value[24 + DRAIN_HOST] != 1'b0 || value[7:0] != 8'hFF ||
        value[8 + DRAIN_OTHER] != 1'b0)
      fail($sformatf("STATUS %h after BIST of partition %0d, expected its map empty and %0d's in use",
                     value, DRAIN_HOST, DRAIN_OTHER));

    // Both slots of the emptied map fail, and the other partition's entry works
    for (int i = 0; i < 4; i++) begin
      status_seen[DRAIN_HOST][i]  = 0;
      status_seen[DRAIN_OTHER][i] = 0;
    end
    host_in_turn[DRAIN_HOST]      = 1'b1;
    host_issue_limit[DRAIN_HOST]  = host_issued[DRAIN_HOST] + 8;
    host_issue_limit[DRAIN_OTHER] = host_issued[DRAIN_OTHER] + 8;
    traffic(DRAIN_HOST, 64'h3, 8'd0);
    traffic(DRAIN_OTHER, 64'h1, 8'd0);
    wait_cycles(100);
    quiesce(2000);
    host_in_turn[DRAIN_HOST]      = 1'b0;
    host_issue_limit[DRAIN_HOST]  = '0;
    host_issue_limit[DRAIN_OTHER] = '0;
    $display("after BIST: host %0d completions OK %0d DECODE %0d, host %0d OK %0d",
             DRAIN_HOST, status_seen[DRAIN_HOST][STATUS_OK], status_seen[DRAIN_HOST][STATUS_DECODE],
             DRAIN_OTHER, status_seen[DRAIN_OTHER][STATUS_OK]);
    if (status_seen[DRAIN_HOST][STATUS_OK] != 0 || status_seen[DRAIN_HOST][STATUS_DECODE] == 0)
      fail($sformatf("host %0d: %0d OK completions through a map emptied by BIST", DRAIN_HOST,
                     status_seen[DRAIN_HOST][STATUS_OK]));
    if (status_seen[DRAIN_OTHER][STATUS_OK] == 0)
      fail($sformatf("host %0d: no OK completion through the entry added during another partition's BIST",
                     DRAIN_OTHER));
  endtask

  // ---------------------------------------------------------------------------
  // Run: TAP and BIST crossings
  // ---------------------------------------------------------------------------

  localparam logic [63:0] LENGTH_PATTERN = 64'hB5C3_9A6E_4F17_2D8B;
  localparam int          START_EDGES    = 4;

  int start_edges [NUM_HOSTS];

  function automatic int dr_length_of(input logic [3:0] code);
    case (code)
      IR_IDCODE:       return 32;
      IR_MBIST_CTRL:   return 8;
      IR_MBIST_STATUS: return 16;
      default:         return 1;
    endcase
  endfunction

  // Length of the selected data register, from the delay of a pattern through
  // it. The last eight bits shifted in are zero, so the update writes zero
  // when MBIST_CTRL is selected.
  task automatic tap_dr_length(input int bits, output int length, output logic [31:0] captured);
    logic        unused;
    logic        match;
    logic [63:0] shifted_in;
    logic [63:0] shifted_out;

    shifted_in  = LENGTH_PATTERN & ((64'd1 << (bits - 8)) - 64'd1);
    shifted_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < bits; i++)
      tap_step(i == bits - 1, shifted_in[i], shifted_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    captured = shifted_out[31:0];
    length   = -1;
    for (int delay = bits - 16; delay >= 1; delay--) begin
      match = 1'b1;
      for (int i = delay; i < bits; i++)
        if (shifted_out[i] !== shifted_in[i - delay])
          match = 1'b0;
      if (match)
        length = delay;
    end
  endtask

  task automatic expect_idcode(input string phase);
    logic [31:0] value;
    tap_dr('0, 32, value);
    if (value != IDCODE_VALUE)
      fail($sformatf("%s: data register reads %h, not IDCODE", phase, value));
  endtask

  // trst_n pulsed while tck is stopped at the given level, then one step from
  // Test-Logic-Reset to Run-Test/Idle
  task automatic tap_reset_stopped(input logic level);
    logic unused;
    if (level)
      @(posedge tck);
    else
      @(negedge tck);
    tck_stop_level = level;
    tck_run        = 1'b0;
    #35;
    trst_n = 1'b0;
    #50;
    trst_n = 1'b1;
    #35;
    tck_run = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    tck_stop_level = 1'b0;
  endtask

  // MBIST_CTRL written with control, counting core edges from the falling
  // tck edge in Update-DR until the port of each partition in started has
  // closed
  task automatic start_bist(input logic [7:0] control, input logic [7:0] started);
    logic [31:0] value;
    logic [7:0]  closed;

    for (int h = 0; h < NUM_HOSTS; h++) begin
      if (started[h] && !host_req_ready[h])
        fail($sformatf("host %0d port closed before its BIST start", h));
      if (started[h])
        mbist_armed[h] = 1'b1;
    end

    closed = '0;
    fork
      tap_dr({24'd0, control}, 8, value);
      begin
        @(dr_update_fall);
        for (int edges = 1; edges <= 6 * START_EDGES; edges++) begin
          @(posedge core_clk);
          #(period_ns / 4.0);
          for (int h = 0; h < NUM_HOSTS; h++) begin
            if (started[h] && !closed[h] && !host_req_ready[h]) begin
              closed[h]      = 1'b1;
              start_edges[h] = edges;
            end
          end
        end
      end
    join
    for (int h = 0; h < NUM_HOSTS; h++) begin
      if (started[h] && !closed[h])
        fail($sformatf("host %0d port still open %0d core edges after its BIST start", h, 6 * START_EDGES));
      else if (started[h] && start_edges[h] > START_EDGES)
        fail($sformatf("host %0d port closed %0d core edges after the falling tck edge in Update-DR, more than %0d",
                       h, start_edges[h], START_EDGES));
    end
  endtask

  // Bit p of MBIST_CTRL set from 0 while the core reset is held, with the
  // falling tck edge in Update-DR lead core edges before R, the first edge
  // that samples core_rst_n high. The control bit is then still set when the
  // reset ends, so BIST must not start. MBIST_CTRL must be selected.
  task automatic set_bist_before_release(input int p, input int lead);
    logic [31:0] value;
    logic [31:0] status;

    tap_dr('0, 8, value);
    tap_dr_hold(32'(1 << p), 8);
    core_rst_n = 1'b0;
    wait_cycles(150);
    @(posedge tck);
    fork
      tap_dr_update();
      begin
        @(dr_update_fall);
        repeat (lead - 1)
          @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    wait_cycles(MAP_CLEAR + 100);
    reg_read(REG_STATUS, status);
    $display("MBIST_CTRL bit %0d set %0d core edges before the core reset ended: host %0d ready %0d, STATUS %h",
             p, lead, p, host_req_ready[p], status);
    if (!host_req_ready[p] || status != 32'h0000_FFFF)
      fail($sformatf("MBIST_CTRL bit %0d set %0d core edges before the core reset ended started BIST (STATUS %h)",
                     p, lead, status));
  endtask

  // Waits for the ports of the running partitions to reopen, which happens at
  // the edge that sets mbist_done, and captures MBIST_STATUS at the third tck
  // edge after the last of them. The TAP must be in Run-Test/Idle with
  // MBIST_STATUS selected.
  task automatic capture_after_done(input logic [7:0] running, input int limit, output logic [15:0] status);
    logic [7:0]  reopened;
    logic [31:0] value;
    logic        unused;
    longint      start;

    start    = cycle;
    reopened = '0;
    status   = '0;
    while (reopened != running && cycle - start < longint'(limit)) begin
      @(posedge core_clk);
      #(period_ns / 4.0);
      for (int h = 0; h < NUM_HOSTS; h++) begin
        if (running[h] && !reopened[h] && host_req_ready[h]) begin
          if (mbist_armed[h])
            fail($sformatf("host %0d port open during its BIST", h));
          reopened[h] = 1'b1;
        end
      end
    end
    if (reopened != running) begin
      fail($sformatf("ports %h of %h reopened within %0d cycles of BIST", reopened, running, limit));
      return;
    end

    // Select-DR at the first tck edge, Capture-DR at the second, capture at the third
    tms = 1'b1;
    @(posedge tck);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 16; i++)
      tap_step(i == 15, 1'b0, value[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    status = value[15:0];
  endtask

  function automatic int longest_start();
    int longest;
    longest = 0;
    for (int h = 0; h < NUM_HOSTS; h++)
      if (start_edges[h] > longest)
        longest = start_edges[h];
    return longest;
  endfunction

  function automatic int longest_closed();
    int longest;
    longest = 0;
    for (int h = 0; h < NUM_HOSTS; h++)
      if (ready_low_most[h] > longest)
        longest = ready_low_most[h];
    return longest;
  endfunction

  task automatic run_tap();
    logic [31:0] value;
    logic [31:0] captured;
    logic [15:0] status;
    logic        unused;
    int          length;
    int          bypass_codes;

    start_up();

    // IDCODE selected by the reset alone
    tap_step(1'b0, 1'b0, unused);
    tap_dr('0, 32, value);
    $display("IDCODE %h after trst_n, with no instruction scan", value);
    if (value != IDCODE_VALUE)
      fail($sformatf("IDCODE after trst_n reads %h", value));

    // Data register of every instruction code
    bypass_codes = 0;
    for (int code = 0; code < 16; code++) begin
      tap_ir(4'(code));
      tap_dr_length(dr_length_of(4'(code)) + 16, length, captured);
      if (length > 0 && length < 32)
        captured &= (32'd1 << length) - 32'd1;
      $display("instruction %b: %0d-bit data register, captured %h", 4'(code), length, captured);
      if (length != dr_length_of(4'(code)))
        fail($sformatf("instruction %b selects a %0d-bit data register, not %0d bits",
                       4'(code), length, dr_length_of(4'(code))));
      else if (captured != (4'(code) == IR_IDCODE ? IDCODE_VALUE : 32'd0))
        fail($sformatf("instruction %b captures %h", 4'(code), captured));
      else if (length == 1)
        bypass_codes++;
    end
    $display("FIGURE tap_bypass_instructions %0d", bypass_codes);
    $display("FIGURE tap_bypass_bits %0d", dr_length_of(IR_BYPASS));

    // trst_n with tck stopped low in Shift-DR of BYPASS
    tap_ir(IR_BYPASS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    repeat (3)
      tap_step(1'b0, 1'b1, unused);
    tap_reset_stopped(1'b0);
    expect_idcode("trst_n in Shift-DR, tck stopped low");

    // trst_n with tck stopped high in Pause-IR, halfway through MBIST_CTRL
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, IR_MBIST_CTRL[0], unused);
    tap_step(1'b1, IR_MBIST_CTRL[1], unused);
    tap_step(1'b0, 1'b0, unused);
    tap_reset_stopped(1'b1);
    expect_idcode("trst_n in Pause-IR, tck stopped high");

    // Each partition started by its own Update-DR edge
    tap_ir(IR_MBIST_CTRL);
    clear_closed();
    for (int h = 0; h < NUM_HOSTS; h++)
      start_bist(8'((1 << (h + 1)) - 1), 8'(1 << h));
    for (int h = 0; h < NUM_HOSTS; h++)
      $display("host %0d port closed %0d core edges after the falling tck edge in Update-DR", h, start_edges[h]);

    // trst_n with tck stopped clears MBIST_CTRL and the runs go on to their end
    tap_reset_stopped(1'b0);
    expect_idcode("trst_n in Run-Test/Idle during BIST");
    tap_ir(IR_MBIST_CTRL);
    tap_dr('0, 8, value);
    if (value[7:0] != 8'h00)
      fail($sformatf("MBIST_CTRL captures %h after trst_n during BIST", value[7:0]));
    tap_ir(IR_MBIST_STATUS);
    capture_after_done(8'hFF, 6000, status);
    $display("MBIST_STATUS %h three tck edges after the last port reopened", status);
    if (status != 16'h00FF)
      fail($sformatf("MBIST_STATUS %h three tck edges after the last BIST ended, expected 00ff", status));
    for (int h = 0; h < NUM_HOSTS; h++)
      $display("host %0d port closed for %0d cycles", h, ready_low_most[h]);
    check_closed(8'hFF, "BIST started one partition at a time");
    if (longest_closed() >= 2 * (MARCH_CYCLES + MAP_CLEAR))
      fail($sformatf("a port stayed closed for %0d cycles, as if BIST ran twice", longest_closed()));
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h00FF_FFFF);

    // Control bits set shortly before a core reset ends
    tap_ir(IR_MBIST_CTRL);
    set_bist_before_release(1, 4);
    set_bist_before_release(4, 6);
    set_bist_before_release(6, 12);
    $display("FIGURE mbist_start_core_edges %0d", longest_start());
    $display("FIGURE mbist_port_closed_cycles %0d", longest_closed());

    run_update_race();
  endtask

  // Round r adds an entry to empty partition r + 1 so that it reaches the map
  // port RACE_FIRST + r edges from that partition's BIST start, the edge
  // after which its host port is closed. The entry lies in word 0 of SRAM 0,
  // which March C- writes first, so SRAM 1 sees only BIST and its map clear.
  localparam int          RACE_ROUNDS = 5;
  localparam int          RACE_FIRST  = -3;
  localparam logic [10:0] RACE_INDEX  = 11'd1;

  function automatic logic [12:0] race_block(input int p);
    return 13'h1A40 + 13'(p);
  endfunction

  task automatic run_update_race();
    logic [31:0] value;
    logic [7:0]  control;
    logic        accepted;
    longint      latency;
    longint      offered  [RACE_ROUNDS];
    longint      arrival  [RACE_ROUNDS];
    longint      start_at [RACE_ROUNDS];
    longint      start;

    tap_ir(IR_MBIST_CTRL);
    tap_dr('0, 8, value);
    trace_start();

    // Latency from the offer of EVENT_HI, on an axi_clk edge, to the
    // acceptance at the map port of an idle partition
    offered[0] = cycle + 20;
    if (!axi_edge_at(offered[0] + 1))
      offered[0]++;
    push_event(1'b0, 0, RACE_INDEX, race_block(0), 1'b1, accepted, offered[0]);
    wait_acks(200);
    latency = entry_write_edge(0, RACE_INDEX, entry_value(race_block(0), 1'b1, 1'b1, 1'b0)) - 2 - offered[0];
    $display("add accepted %0d edges after EVENT_HI was offered", latency);
    if (latency < 1 || latency > 20) begin
      fail($sformatf("bench: add accepted %0d edges after EVENT_HI was offered", latency));
      return;
    end

    // Each round parks its scan in Pause-DR, then offers the add against the
    // falling tck edge of Update-DR. That edge keeps its axi_clk phase, so
    // tck slips by a core cycle when the offer needs the other one.
    control = '0;
    for (int r = 0; r < RACE_ROUNDS; r++) begin
      control[r + 1] = 1'b1;
      tap_dr_hold({24'd0, control}, 8);
      fork
        tap_dr_update();
        begin
          longint first_edge;
          @(negedge tck);
          first_edge = longint'($floor(($realtime + 40.0) / period_ns + 0.5)) + 1;
          arrival[r] = first_edge + start_edges[r + 1] - 1 + RACE_FIRST + r;
          if (!axi_edge_at(arrival[r] - latency + 1)) begin
            tck_slip = period_ns;
            arrival[r]++;
          end
          offered[r] = arrival[r] - latency;
          push_event(1'b0, r + 1, RACE_INDEX, race_block(r + 1), 1'b1, accepted, offered[r]);
          if (!accepted)
            fail($sformatf("add for partition %0d refused", r + 1));
        end
        begin
          @(dr_update_fall);
          start_at[r] = -1;
          for (int edges = 1; edges <= 6 * START_EDGES && start_at[r] < 0; edges++) begin
            @(posedge core_clk);
            #(period_ns / 4.0);
            if (!host_req_ready[r + 1])
              start_at[r] = cycle;
          end
        end
      join
      if (start_at[r] < 0)
        fail($sformatf("host %0d port still open %0d core edges after its BIST start", r + 1, 6 * START_EDGES));
    end

    // The last add can wait for the end of its partition's BIST
    start = cycle;
    value = '0;
    while ((value[23:16] & control) != control && cycle - start < 6000)
      reg_read(REG_STATUS, value);
    wait_acks(1000);
    trace_stop();
    if ((value[23:16] & control) != control || (value[31:24] & control) != '0)
      fail($sformatf("STATUS %h after BIST with adds at its start, expected done and no fail in partitions %h",
                     value, control));

    for (int r = 0; r < RACE_ROUNDS; r++) begin
      int          p;
      int          engine_writes;
      logic        slot_taken;
      longint      written;
      longint      engine_first;
      longint      engine_last;
      longint      last_edge;
      logic [15:0] entry;
      logic [15:0] last_entry;

      p       = r + 1;
      entry   = entry_value(race_block(p), 1'b1, 1'b1, 1'b0);
      written = entry_write_edge(p, RACE_INDEX, entry);
      engine_writes = 0;
      engine_first  = -1;
      engine_last   = -1;
      slot_taken    = 1'b0;
      last_edge     = -1;
      last_entry    = '0;
      for (int i = 0; i < trace_size(); i++) begin
        if (trace_sram(i) == 2 * p + 1) begin
          engine_writes++;
          if (engine_first < 0)
            engine_first = trace_edge(i);
          engine_last = trace_edge(i);
          if (trace_edge(i) == written)
            slot_taken = 1'b1;
        end
        if (trace_sram(i) == 2 * p && trace_address(i) == RACE_INDEX[9:2]) begin
          last_edge  = trace_edge(i);
          last_entry = trace_data(i)[16 * RACE_INDEX[1:0] +: 16];
        end
      end
      if (arrival[r] - start_at[r] != RACE_FIRST + r)
        fail($sformatf("bench: add for partition %0d arrives at edge %0d of its BIST start, not %0d",
                       p, arrival[r] - start_at[r], RACE_FIRST + r));
      if (written < 0) begin
        fail($sformatf("partition %0d: add arriving at edge %0d of the BIST start never written, BIST and its clear wrote SRAM 1 at edges %0d to %0d",
                       p, arrival[r] - start_at[r], engine_first - start_at[r], engine_last - start_at[r]));
        continue;
      end
      $display("partition %0d: add arrives at edge %0d of the BIST start, written at %0d; BIST and its clear write SRAM 1 at %0d to %0d, %0d words",
               p, arrival[r] - start_at[r], written - start_at[r], engine_first - start_at[r],
               engine_last - start_at[r], engine_writes);
      if (written - 2 < arrival[r])
        fail($sformatf("bench: add for partition %0d written at edge %0d, before it could arrive",
                       p, written - start_at[r]));
      if (engine_writes != BIST_WRITES)
        fail($sformatf("partition %0d: BIST and its map clear wrote SRAM 1 %0d times, not %0d",
                       p, engine_writes, BIST_WRITES));
      if (slot_taken)
        fail($sformatf("partition %0d: SRAM 1 written at edge %0d of the BIST start, the write slot of the add",
                       p, written - start_at[r]));
      if (written >= engine_first && written <= engine_last)
        fail($sformatf("partition %0d: add written at edge %0d of the BIST start, while BIST or its map clear wrote the SRAMs",
                       p, written - start_at[r]));
      else if (written < engine_first && (last_edge <= written || last_entry != '0))
        fail($sformatf("partition %0d: add written at edge %0d before BIST, entry %h after the map clear",
                       p, written - start_at[r], last_entry));
      else if (written > engine_last && (last_edge != written || last_entry != entry))
        fail($sformatf("partition %0d: add written at edge %0d after the map clear, entry %h at the end",
                       p, written - start_at[r], last_entry));
    end
    fakeram_256x64_trace::trace_clear();
  endtask

  // ---------------------------------------------------------------------------
  // Run: memory BIST of each SRAM
  // ---------------------------------------------------------------------------

  // Each partition holds a stuck-at-1 cell in its SRAM 0 in one round of BIST
  // and in its SRAM 1 in another. No two partitions share both rounds, so
  // the fail bits of the rounds tell every partition apart. The cell stays
  // stuck through the map clear, so a lookup of its entry completes with
  // STATUS_PARITY in the SRAM that holds it and STATUS_DECODE in the other.
  localparam int CELL_ROUNDS = 5;

  function automatic int cell_round(input int p, input int sram);
    case (p)
      0:       return sram == 0 ? 0 : 1;
      1:       return sram == 0 ? 0 : 2;
      2:       return sram == 0 ? 0 : 3;
      3:       return sram == 0 ? 0 : 4;
      4:       return sram == 0 ? 1 : 2;
      5:       return sram == 0 ? 1 : 3;
      6:       return sram == 0 ? 1 : 4;
      default: return sram == 0 ? 2 : 3;
    endcase
  endfunction

  // First and last words are among the eight, and the bits cover every
  // entry and bit position
  function automatic logic [7:0] cell_word(input int p);
    return p == NUM_HOSTS - 1 ? 8'hFF : 8'(37 * p);
  endfunction

  function automatic int cell_bit(input int p, input int sram);
    return (9 * p + 37 * sram) % 64;
  endfunction

  function automatic logic [10:0] cell_index(input int p, input int sram);
    return 11'(1024 * sram + 4 * int'(cell_word(p)) + cell_bit(p, sram) / 16);
  endfunction

  // Window 0 of host p reaches the cell's word in SRAM 0 (slots 0 to 3), and
  // window 1 the same word in SRAM 1 (slots 4 to 7)
  logic [HPA_W-1:0] lookup_addr  [NUM_HOSTS][256];
  int               parity_slot  [NUM_HOSTS];
  int               parity_count [NUM_HOSTS];

  always @(posedge core_clk) begin
    for (int h = 0; h < NUM_HOSTS; h++) begin
      if (host_req_valid[h] && host_req_ready[h])
        lookup_addr[h][host_req_tag[h][7:0]] = host_req_addr[h];
      if (checks_on && host_cpl_valid[h] && host_cpl_ready[h] && host_cpl_status[h] == STATUS_PARITY) begin
        parity_slot[h] = int'(lookup_addr[h][host_cpl_tag[h][7:0]][51:28] - base_block_of(h));
        parity_count[h]++;
      end
    end
  end

  // One lookup of each slot, in turn, from every host
  task automatic look_up_cell_words();
    int     target    [NUM_HOSTS];
    int     completed [NUM_HOSTS];
    logic   waiting;
    longint start;

    for (int h = 0; h < NUM_HOSTS; h++) begin
      completed[h]        = int'(host_completed[h]);
      parity_slot[h]      = -1;
      parity_count[h]     = 0;
      target[h]           = int'(host_issued[h]) + 8;
      host_in_turn[h]     = 1'b1;
      host_issue_limit[h] = 32'(target[h]);
      traffic(h, 64'hFF, 8'd0);
    end
    start   = cycle;
    waiting = 1'b1;
    while (waiting && cycle - start < 1000) begin
      wait_cycles(1);
      waiting = 1'b0;
      for (int h = 0; h < NUM_HOSTS; h++)
        if (int'(host_issued[h]) < target[h])
          waiting = 1'b1;
    end
    quiesce(1000);
    for (int h = 0; h < NUM_HOSTS; h++) begin
      host_in_turn[h]     = 1'b0;
      host_issue_limit[h] = '0;
      if (int'(host_completed[h]) - completed[h] != 8)
        fail($sformatf("host %0d: %0d of 8 lookups of the cell words completed", h,
                       int'(host_completed[h]) - completed[h]));
    end
  endtask

  task automatic run_mbist_sram();
    logic [31:0] value;
    logic [15:0] status;
    logic [7:0]  planted;
    logic [7:0]  passed;
    logic [15:0] srams_failed;
    logic [15:0] srams_passed;
    int          cell_number;
    int          sram_found;
    int          cells_found;

    start_up();
    tap_reset();
    for (int h = 0; h < NUM_HOSTS; h++) begin
      write_window(h, 0, base_block_of(h), 12'd4, 11'(4 * int'(cell_word(h))), 1'b1);
      write_window(h, 1, base_block_of(h) + 24'd4, 12'd4, 11'(1024 + 4 * int'(cell_word(h))), 1'b1);
    end

    srams_failed = '0;
    srams_passed = '0;
    cells_found  = 0;
    for (int round = 0; round < CELL_ROUNDS; round++) begin

      // Cells of this round
      fakeram_256x64_fault::planted = '0;
      planted = '0;
      for (int h = 0; h < NUM_HOSTS; h++) begin
        for (int sram = 0; sram < 2; sram++) begin
          if (cell_round(h, sram) == round) begin
            cell_number = 2 * h + sram;
            fakeram_256x64_fault::planted_address[cell_number] = cell_word(h);
            fakeram_256x64_fault::planted_bit[cell_number]     = cell_bit(h, sram);
            fakeram_256x64_fault::planted[cell_number]         = 1'b1;
            planted[h] = 1'b1;
          end
        end
      end

      // BIST in every partition
      tap_ir(IR_MBIST_CTRL);
      tap_dr('0, 8, value);
      clear_closed();
      start_bist(8'hFF, 8'hFF);
      tap_ir(IR_MBIST_STATUS);
      capture_after_done(8'hFF, 6000, status);
      $display("round %0d: cells in partitions %h, MBIST_STATUS %h, ports closed for %0d cycles at most",
               round, planted, status, longest_closed());
      if (status != {planted, 8'hFF})
        fail($sformatf("round %0d: MBIST_STATUS %h, expected %h", round, status, {planted, 8'hFF}));
      check_closed(8'hFF, $sformatf("round %0d", round));
      reg_expect(REG_STATUS, 32'hFFFF_FFFF, {planted, 24'hFF_FFFF});
      passed = ~status[15:8];
      for (int h = 0; h < NUM_HOSTS; h++) begin
        srams_passed[2 * h +: 2] |= {2{passed[h]}};
        srams_failed[2 * h +: 2] |= {2{status[8 + h]}} & fakeram_256x64_fault::planted[2 * h +: 2];
      end

      // SRAM of each cell, from the lookups of its word in both SRAMs
      for (int h = 0; h < NUM_HOSTS; h++)
        for (int sram = 0; sram < 2; sram++)
          if (fakeram_256x64_fault::planted[2 * h + sram])
            map_entry[h][cell_index(h, sram)] = 16'(1) << (cell_bit(h, sram) % 16);
      look_up_cell_words();
      for (int h = 0; h < NUM_HOSTS; h++) begin
        if (!planted[h]) begin
          if (parity_count[h] != 0)
            fail($sformatf("round %0d: %0d parity errors in partition %0d without a cell", round, parity_count[h], h));
          continue;
        end
        sram_found = parity_slot[h] / 4;
        $display("round %0d: partition %0d fails, STATUS_PARITY from SRAM %0d entry %h (cell planted in SRAM %0d bit %0d)",
                 round, h, sram_found, 11'(1024 * sram_found + 4 * int'(cell_word(h)) + parity_slot[h] % 4),
                 cell_round(h, 0) == round ? 0 : 1, cell_bit(h, cell_round(h, 0) == round ? 0 : 1));
        if (parity_count[h] != 1 || parity_slot[h] < 0 ||
            !fakeram_256x64_fault::planted[2 * h + sram_found] ||
            parity_slot[h] % 4 != cell_bit(h, sram_found) / 16)
          fail($sformatf("round %0d: partition %0d gave %0d parity errors, the last at slot %0d",
                         round, h, parity_count[h], parity_slot[h]));
        else
          cells_found++;
      end
    end
    fakeram_256x64_fault::planted = '0;

    $display("FIGURE mbist_cells_found %0d", cells_found);
    $display("FIGURE mbist_srams_failed %0d", $countones(srams_failed));
    $display("FIGURE mbist_srams_passed %0d", $countones(srams_passed));
    if (cells_found != 2 * NUM_HOSTS || srams_failed != '1 || srams_passed != '1)
      fail($sformatf("%0d cells found, SRAMs failed %h and passed %h", cells_found, srams_failed, srams_passed));
  endtask

  // ---------------------------------------------------------------------------
  // Runs: shift and capture
  // ---------------------------------------------------------------------------

  localparam int ENTRY_FILL_CYCLES = 200;

  function automatic logic on_frame(input longint edge_number, input longint frame, input int group);
    return (edge_number - frame - 1 - longint'(group)) % 5 == 0;
  endfunction

  function automatic logic same_edges(input longint seen[$], input longint expected[$]);
    if (seen.size() != expected.size())
      return 1'b0;
    foreach (seen[i])
      if (seen[i] != expected[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string edge_list(input longint edges[$], input longint origin);
    string text;
    text = "";
    foreach (edges[i])
      text = {text, $sformatf(" %0d", edges[i] - origin)};
    return text;
  endfunction

  // scan_en is raised exactly two edges ahead of T, the least the entry
  // allows.
  // An empty output stage keeps its port at an edge that clocks it, and random
  // traffic can leave a stage empty at T. The entry therefore waits for an edge
  // after which every stage holds a request, holds the channels not ready for
  // the next two edges and makes them ready at T alone, so each port changes at
  // T exactly when its group gate is clocked there. Ready is set a quarter
  // period after a rising edge, because the channel agents draw it at the
  // falling edge.
  // Scan shifts test data through every flop of a netlist, so the design's
  // own assertions rest with the bench's checks until the reset that
  // start_up gives on leaving test mode
  task automatic enter_test_mode(input logic axi_at_entry, output longint frame);
    longint start;
    logic   found;

    checks_on = 1'b0;
    $assertoff;
    for (int h = 0; h < NUM_HOSTS; h++)
      host_ready_percent[h] = 8'd0;
    channel_ready_percent = 8'd100;
    channel_latency       = 16'hFFFF;
    wait_cycles(4);

    // Edge T-3 on the axi phase, every stage holding a request
    start = cycle;
    found = 1'b0;
    while (!found) begin
      @(posedge core_clk);
      #(period_ns / 4.0);
      found = (axi_clk != axi_at_entry);
      for (int m = 0; m < NUM_CHANNELS; m++)
        if (channel_req_valid[m] !== 1'b1)
          found = 1'b0;
      if (!found && cycle - start >= ENTRY_FILL_CYCLES) begin
        fail($sformatf("bench: no edge with a request in every channel output stage in %0d cycles",
                       ENTRY_FILL_CYCLES));
        while (axi_clk == axi_at_entry) begin
          @(posedge core_clk);
          #(period_ns / 4.0);
        end
        found = 1'b1;
      end
    end

    channel_ready_percent = 8'd0;
    wait_cycles(1);
    scan_en = 1'b1;
    wait_cycles(1);
    @(posedge core_clk);
    #(period_ns / 4.0);
    channel_ready_percent = 8'd100;
    wait_cycles(1);
    clear_edge_logs();
    edge_log_on = 1'b1;
    test_mode = 1'b1;
    frame = cycle + 1;
    @(posedge core_clk);
    #(period_ns / 4.0);
    channel_ready_percent = 8'd0;
    wait_cycles(1);
  endtask

  // Edge T runs as in func: every group gate is clocked, and the axi gate if
  // T falls on its func phase
  task automatic check_entry_edge(input longint frame, input logic axi_at_entry, input string phase);
    logic seen;
    seen = 1'b0;
    foreach (axi_pulse_log[i])
      if (axi_pulse_log[i] == frame)
        seen = 1'b1;
    $display("%s: test_mode first sampled at edge %0d, axi_clk pulse there %0d, expected %0d",
             phase, frame, seen, axi_at_entry);
    if (seen != axi_at_entry)
      fail($sformatf("%s: axi_clk pulse at edge T %0d, expected %0d from its func phase", phase, seen, axi_at_entry));
    for (int m = 0; m < NUM_CHANNELS; m++) begin
      seen = 1'b0;
      foreach (channel_move_log[m][i])
        if (channel_move_log[m][i] == frame)
          seen = 1'b1;
      if (!seen)
        fail($sformatf("%s: channel %0d port did not change at edge T, so group %0d was not clocked there",
                       phase, m, m));
    end
  endtask

  task automatic leave_test_mode();
    edge_log_on = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    for (int h = 0; h < NUM_HOSTS; h++) begin
      host_enable[h]        = 1'b0;
      host_ready_percent[h] = 8'd100;
    end
    channel_ready_percent = 8'd100;
    channel_latency       = 16'd20;
    start_up();
    quiesce(1000);
    configure(8'h01, 64'h3);
    traffic(0, 64'h3, 8'd30);
    wait_cycles(200);
    quiesce(1000);
  endtask

  task automatic shift_cycles(input int count);
    repeat (count) begin
      @(negedge core_clk);
      scan_in = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    end
  endtask

  // Every axi_clk pulse and port change from first_edge to last_edge lies on
  // the shift frame, and every frame edge of group 0 has its axi_clk pulse
  task automatic check_shift_frame(input longint frame, input longint first_edge, input longint last_edge,
                                   input string phase);
    longint extra [$];
    longint missing [$];
    logic   seen;
    foreach (axi_pulse_log[i])
      if (axi_pulse_log[i] >= first_edge && axi_pulse_log[i] <= last_edge && !on_frame(axi_pulse_log[i], frame, 0))
        extra.push_back(axi_pulse_log[i]);
    for (longint k = first_edge; k <= last_edge; k++)
      if (on_frame(k, frame, 0)) begin
        seen = 1'b0;
        foreach (axi_pulse_log[i])
          if (axi_pulse_log[i] == k)
            seen = 1'b1;
        if (!seen)
          missing.push_back(k);
      end
    if (extra.size() != 0)
      fail($sformatf("%s: axi_clk pulses off the shift frame at T+%s", phase, edge_list(extra, frame)));
    if (missing.size() != 0)
      fail($sformatf("%s: no axi_clk pulse at frame edges T+%s", phase, edge_list(missing, frame)));
    for (int m = 0; m < NUM_CHANNELS; m++)
      foreach (channel_move_log[m][i])
        if (channel_move_log[m][i] >= first_edge && channel_move_log[m][i] <= last_edge &&
            !on_frame(channel_move_log[m][i], frame, m))
          fail($sformatf("%s: channel %0d port changed at edge T+%0d, off the frame of group %0d",
                         phase, m, channel_move_log[m][i] - frame, m));
    for (int h = 0; h < NUM_HOSTS; h++)
      foreach (host_move_log[h][i])
        if (host_move_log[h][i] >= first_edge && host_move_log[h][i] <= last_edge &&
            !on_frame(host_move_log[h][i], frame, h / 2))
          fail($sformatf("%s: host %0d port changed at edge T+%0d, off the frame of group %0d",
                         phase, h, host_move_log[h][i] - frame, h / 2));
  endtask

  task automatic fill_test_traffic();
    start_up();
    configure('1, SLOTS_LOW);
    for (int h = 0; h < NUM_HOSTS; h++)
      traffic(h, SLOTS_LOW, 8'd0);
    wait_cycles(100);
  endtask

  task automatic run_shift();
    longint frame;
    longint open_edge;
    int     moves;
    int     length;

    // The power workload shifts 2000 cycles (+shift_cycles=2000), so that
    // every chain holds random data
    if (!$value$plusargs("shift_cycles=%d", length))
      length = 600;
    fill_test_traffic();
    enter_test_mode(1'b1, frame);
    shift_cycles(300);
    channel_ready_percent = 8'd100;
    open_edge = cycle + 2;
    shift_cycles(length - 300);
    edge_log_on = 1'b0;
    check_entry_edge(frame, 1'b1, "shift");
    check_shift_frame(frame, frame + 1, cycle, "shift");
    for (int m = 0; m < NUM_CHANNELS; m++) begin
      moves = 0;
      foreach (channel_move_log[m][i])
        if (channel_move_log[m][i] >= open_edge)
          moves++;
      $display("shift: channel %0d port moved at %0d edges of group %0d", m, moves, m);
      if (moves < 20)
        fail($sformatf("shift: channel %0d port moved at only %0d edges with ready high", m, moves));
    end
    leave_test_mode();
  endtask

  // One capture, with scan_en falling so that its first sampling edge has
  // the given frame phase and staying low for low_cycles.
  // A port moves at a capture edge only if its output stage holds a request
  // that the channel then takes. The channels stay not ready through the
  // shift, and scan_en falls only after a last shift edge that leaves every
  // port holding a request, so each port must move at S+11. Ready rises with
  // the fall, when no shift edge can follow.
  task automatic capture_round(input longint frame, input int phase, input int low_cycles, input int round);
    longint fall;
    longint fall_sync;
    longint rise_sync;
    longint last_edge;
    longint start;
    logic   found;
    longint expected [$];
    longint moves [$];

    // Last shift edge with a request at every port
    start = cycle;
    found = 1'b0;
    while (!found) begin
      while ((cycle + 2 - frame) % 5 != phase)
        shift_cycles(1);
      @(posedge core_clk);
      #(period_ns / 4.0);
      found = 1'b1;
      for (int m = 0; m < NUM_CHANNELS; m++)
        if (channel_req_valid[m] !== 1'b1)
          found = 1'b0;
      if (!found && cycle - start >= ENTRY_FILL_CYCLES) begin
        fail($sformatf("capture %0d: no shift edge left a request at every channel port in %0d cycles",
                       round, ENTRY_FILL_CYCLES));
        found = 1'b1;
      end
      shift_cycles(1);
    end

    clear_edge_logs();
    channel_ready_percent = 8'd100;
    scan_en   = 1'b0;
    fall      = cycle + 1;
    fall_sync = fall + 1;
    wait_cycles(low_cycles);
    scan_en   = 1'b1;
    channel_ready_percent = 8'd0;
    rise_sync = cycle + 2;
    shift_cycles(40);
    last_edge = cycle;

    // axi gate pulses
    expected = {fall_sync + 11, fall_sync + 13};
    for (longint k = rise_sync + 11; k <= last_edge; k++)
      if (on_frame(k, frame, 0))
        expected.push_back(k);
    $display("capture %0d: axi_clk pulses at S+ %s", round, edge_list(axi_pulse_log, fall_sync));
    if (!same_edges(axi_pulse_log, expected))
      fail($sformatf("capture %0d: axi_clk pulses at S+%s, expected S+11 and S+13 and the shift frame from S+%0d",
                     round, edge_list(axi_pulse_log, fall_sync), rise_sync + 11 - fall_sync));

    // Group gate pulses
    for (int m = 0; m < NUM_CHANNELS; m++) begin
      moves.delete();
      foreach (channel_move_log[m][i])
        if (channel_move_log[m][i] <= rise_sync + 10)
          moves.push_back(channel_move_log[m][i]);
      $display("capture %0d: channel %0d port moved at S+ %s", round, m, edge_list(moves, fall_sync));
      expected = {fall_sync + 11, fall_sync + 12};
      if (!same_edges(moves, expected))
        fail($sformatf("capture %0d: channel %0d port moved at S+%s, expected S+11 and S+12",
                       round, m, edge_list(moves, fall_sync)));
    end
    for (int h = 0; h < NUM_HOSTS; h++)
      foreach (host_move_log[h][i])
        if (host_move_log[h][i] <= rise_sync + 10 &&
            host_move_log[h][i] != fall_sync + 11 && host_move_log[h][i] != fall_sync + 12)
          fail($sformatf("capture %0d: host %0d port changed at S+%0d", round, h, host_move_log[h][i] - fall_sync));
  endtask

  task automatic run_capture();
    longint frame;

    fill_test_traffic();
    enter_test_mode(1'b0, frame);
    shift_cycles(300);
    check_entry_edge(frame, 1'b0, "shift before capture");
    check_shift_frame(frame, frame + 1, cycle, "shift before capture");
    capture_round(frame, 1, 60, 0);
    shift_cycles(20);
    capture_round(frame, 3, 16, 1);
    edge_log_on = 1'b0;
    leave_test_mode();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    wait_cycles(1);
    $display("run %s", test_name);
    case (test_name)
      "workload":    run_workload();
      "latency":     run_latency();
      "single_host": run_single_host();
      "errors":      run_errors();
      "resets":      run_resets();
      "map_update":  run_map_update();
      "mbist":       run_mbist();
      "tap":         run_tap();
      "mbist_sram":  run_mbist_sram();
      "shift":       run_shift();
      "capture":     run_capture();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
