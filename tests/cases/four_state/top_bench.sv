// -----------------------------------------------------------------------------
// top_bench.sv : four-state reset stimulus of the dcu_top netlist
// -----------------------------------------------------------------------------

`timescale 1ns/10ps

module four_state_top_bench;

  localparam int HOSTS        = 8;
  localparam int CHANNELS     = 4;
  localparam int RESET_CYCLES = 48;
  localparam int WAIT_LIMIT   = 2000;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  wire          axi_clk;
  logic         axi_rst_n = 1'b0;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  logic         trst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [164:0] scan_in = '0;
  wire  [164:0] scan_out;

  logic         host_req_valid     [HOSTS];
  wire          host_req_ready     [HOSTS];
  logic [51:0]  host_req_addr      [HOSTS];
  logic [15:0]  host_req_tag       [HOSTS];
  logic [3:0]   host_req_opcode    [HOSTS];
  wire          host_cpl_valid     [HOSTS];
  logic         host_cpl_ready     [HOSTS];
  wire  [15:0]  host_cpl_tag       [HOSTS];
  wire  [1:0]   host_cpl_status    [HOSTS];

  wire          channel_req_valid  [CHANNELS];
  logic         channel_req_ready  [CHANNELS];
  wire  [40:0]  channel_req_addr   [CHANNELS];
  wire  [6:0]   channel_req_tag    [CHANNELS];
  wire  [2:0]   channel_req_host   [CHANNELS];
  wire  [3:0]   channel_req_opcode [CHANNELS];
  logic         channel_cpl_valid  [CHANNELS];
  wire          channel_cpl_ready  [CHANNELS];
  logic [6:0]   channel_cpl_tag    [CHANNELS];
  logic [2:0]   channel_cpl_host   [CHANNELS];
  logic [1:0]   channel_cpl_status [CHANNELS];

  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          fm_irq;

  initial begin
    for (int h = 0; h < HOSTS; h++) begin
      host_req_valid[h]  = 1'b0;
      host_req_addr[h]   = '0;
      host_req_tag[h]    = '0;
      host_req_opcode[h] = '0;
      host_cpl_ready[h]  = 1'b1;
    end
    for (int m = 0; m < CHANNELS; m++) begin
      channel_req_ready[m]  = 1'b1;
      channel_cpl_valid[m]  = 1'b0;
      channel_cpl_tag[m]    = '0;
      channel_cpl_host[m]   = '0;
      channel_cpl_status[m] = '0;
    end
  end

  always #0.5 core_clk = ~core_clk;

  // TCK at 50 MHz, its edges away from core_clk edges
  initial begin
    #0.25;
    forever #10 tck = ~tck;
  end

  dcu_top dut (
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
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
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
  // Control outputs
  // ---------------------------------------------------------------------------

  localparam int CONTROLS = 2 * HOSTS + 2 * CHANNELS + 12;

  string names [CONTROLS];
  wire [CONTROLS-1:0] controls;

  for (genvar h = 0; h < HOSTS; h++) begin : host_controls
    assign controls[h]         = host_req_ready[h];
    assign controls[HOSTS + h] = host_cpl_valid[h];
    initial begin
      names[h]         = $sformatf("host%0d_req_ready", h);
      names[HOSTS + h] = $sformatf("host%0d_cpl_valid", h);
    end
  end

  for (genvar m = 0; m < CHANNELS; m++) begin : channel_controls
    assign controls[2 * HOSTS + m]            = channel_req_valid[m];
    assign controls[2 * HOSTS + CHANNELS + m] = channel_cpl_ready[m];
    initial begin
      names[2 * HOSTS + m]            = $sformatf("ch%0d_req_valid", m);
      names[2 * HOSTS + CHANNELS + m] = $sformatf("ch%0d_cpl_ready", m);
    end
  end

  localparam int OTHERS = 2 * HOSTS + 2 * CHANNELS;

  assign controls[CONTROLS-1:OTHERS] = {axi_clk, tdo, fm_irq, s_axi_rresp, s_axi_rvalid, s_axi_arready,
                                        s_axi_bresp, s_axi_bvalid, s_axi_wready, s_axi_awready};

  initial begin
    names[OTHERS]      = "s_axi_awready";
    names[OTHERS + 1]  = "s_axi_wready";
    names[OTHERS + 2]  = "s_axi_bvalid";
    names[OTHERS + 3]  = "s_axi_bresp[0]";
    names[OTHERS + 4]  = "s_axi_bresp[1]";
    names[OTHERS + 5]  = "s_axi_arready";
    names[OTHERS + 6]  = "s_axi_rvalid";
    names[OTHERS + 7]  = "s_axi_rresp[0]";
    names[OTHERS + 8]  = "s_axi_rresp[1]";
    names[OTHERS + 9]  = "fm_irq";
    names[OTHERS + 10] = "tdo";
    names[OTHERS + 11] = "axi_clk";
  end

  // ---------------------------------------------------------------------------
  // Unknown watch
  // ---------------------------------------------------------------------------

  logic   watching = 1'b0;
  longint cycle = 0;
  int     unknown_cycles [CONTROLS];
  longint first_unknown  [CONTROLS];
  int     errors = 0;

  initial
    foreach (unknown_cycles[i]) begin
      unknown_cycles[i] = 0;
      first_unknown[i]  = -1;
    end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // The axi_clk divider has no reset and takes its phase in the cycle after
  // the release of both resets, so axi_clk and the AXI4-Lite outputs, which
  // need an axi_clk edge of known phase, are watched from the sixth edge
  localparam int AXI_PHASE_EDGES = 6;

  int axi_phase_wait = AXI_PHASE_EDGES;

  always @(negedge core_clk) begin
    if (watching)
      for (int i = 0; i < CONTROLS; i++)
        if ($isunknown(controls[i]) && !(i >= OTHERS && i != OTHERS + 10 && axi_phase_wait > 0)) begin
          if (unknown_cycles[i] == 0)
            first_unknown[i] = cycle;
          unknown_cycles[i]++;
        end
    if (watching && axi_phase_wait > 0)
      axi_phase_wait--;
  end

  // Outputs unknown before the first edge, while every flop is
  initial begin
    int unknown = 0;
    #0.25;
    for (int i = 0; i < CONTROLS; i++)
      unknown += $isunknown(controls[i]);
    $display("%0d of %0d control outputs unknown before the first clock edge", unknown, CONTROLS);
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  // Ready is taken from the last core_clk falling edge, because an output
  // that the axi_clk edge changes must not decide that edge's handshake
  logic awready_seen;
  logic wready_seen;
  logic arready_seen;
  logic address_fired;
  logic data_fired;
  logic read_fired;

  always @(negedge core_clk) begin
    awready_seen = s_axi_awready;
    wready_seen  = s_axi_wready;
    arready_seen = s_axi_arready;
  end

  always @(posedge axi_clk) begin
    if (s_axi_awvalid && awready_seen === 1'b1)
      address_fired = 1'b1;
    if (s_axi_wvalid && wready_seen === 1'b1)
      data_fired = 1'b1;
    if (s_axi_arvalid && arready_seen === 1'b1)
      read_fired = 1'b1;
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge core_clk);
    address_fired = 1'b0;
    data_fired    = 1'b0;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid || s_axi_bvalid !== 1'b1) begin
      @(negedge core_clk);
      if (address_fired)
        s_axi_awvalid = 1'b0;
      if (data_fired)
        s_axi_wvalid = 1'b0;
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("AXI4-Lite write of %h never completed", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
    end
    if (s_axi_bresp !== 2'b00)
      fail($sformatf("AXI4-Lite write of %h answered %b", address, s_axi_bresp));
    @(posedge axi_clk);
    @(negedge core_clk);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge core_clk);
    read_fired    = 1'b0;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    while (s_axi_arvalid || s_axi_rvalid !== 1'b1) begin
      @(negedge core_clk);
      if (read_fired)
        s_axi_arvalid = 1'b0;
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("AXI4-Lite read of %h never completed", address));
        s_axi_arvalid = 1'b0;
        data = 'x;
        return;
      end
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00)
      fail($sformatf("AXI4-Lite read of %h answered %b", address, s_axi_rresp));
    @(posedge axi_clk);
    @(negedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Host, channel and TAP steps
  // ---------------------------------------------------------------------------

  task automatic host_request(input int h, input logic [51:0] address, input logic [15:0] tag);
    int waited = 0;
    @(negedge core_clk);
    host_req_valid[h]  = 1'b1;
    host_req_addr[h]   = address;
    host_req_tag[h]    = tag;
    host_req_opcode[h] = 4'h0;
    while (host_req_ready[h] !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("host %0d never ready", h));
        break;
      end
    end
    @(negedge core_clk);
    host_req_valid[h] = 1'b0;
  endtask

  task automatic serve_channel(input int m);
    int         waited = 0;
    logic [6:0] tag;
    logic [2:0] host;
    while (channel_req_valid[m] !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("no request at channel %0d", m));
        return;
      end
    end
    tag  = channel_req_tag[m];
    host = channel_req_host[m];
    repeat (4)
      @(negedge core_clk);
    channel_cpl_valid[m]  = 1'b1;
    channel_cpl_tag[m]    = tag;
    channel_cpl_host[m]   = host;
    channel_cpl_status[m] = 2'd0;
    @(negedge core_clk);
    while (channel_cpl_ready[m] !== 1'b1)
      @(negedge core_clk);
    channel_cpl_valid[m] = 1'b0;
  endtask

  task automatic expect_completion(input int h, input logic [15:0] tag, input logic [1:0] status);
    int waited = 0;
    while (host_cpl_valid[h] !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("no completion at host %0d", h));
        return;
      end
    end
    if (host_cpl_tag[h] !== tag || host_cpl_status[h] !== status)
      fail($sformatf("host %0d completion tag %h status %0d, expected tag %h status %0d",
                     h, host_cpl_tag[h], host_cpl_status[h], tag, status));
    @(negedge core_clk);
  endtask

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic read_idcode(output logic [31:0] code);
    logic unused;
    logic bit_out;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, bit_out);
      code[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  localparam logic [23:0] BASE  = 24'h000100;
  localparam logic [12:0] BLOCK = 13'h0005;

  logic [31:0] data;
  int          waited;

  initial begin
    repeat (RESET_CYCLES)
      @(negedge core_clk);
    trst_n     = 1'b1;
    axi_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    watching   = 1'b1;
    $display("resets released at cycle %0d", cycle);

    axi_read(12'h000, data);
    if (data !== 32'h4443_5501)
      fail($sformatf("ID reads %h", data));
    data   = '0;
    waited = 0;
    while (data[7:0] !== 8'hFF && waited++ < 100)
      axi_read(12'h004, data);
    $display("map clear ended at cycle %0d, STATUS %h", cycle, data);
    if (data[7:0] !== 8'hFF)
      fail("map_ready never set in every partition");

    // Window 0 of host 0 and an add event for its first entry
    axi_write(12'h00C, 32'h1);
    axi_write(12'h100, 32'(BASE));
    axi_write(12'h104, {1'b1, 4'd0, 11'd0, 4'd0, 12'd16});
    axi_write(12'h010, {6'd0, 1'b1, 1'b0, 5'd0, 3'd0, 5'd0, 11'd0});
    axi_write(12'h014, {8'd0, 8'h11, 3'd0, BLOCK});
    waited = 0;
    while (fm_irq !== 1'b1 && waited++ < WAIT_LIMIT)
      @(negedge core_clk);
    if (fm_irq !== 1'b1)
      fail("no interrupt for the add acknowledgment");
    axi_read(12'h018, data);
    if (data[31] !== 1'b1 || data[23:16] !== 8'h11)
      fail($sformatf("ACK reads %h", data));
    axi_write(12'h008, 32'h1);

    // One forwarded request on channel 0 and one window miss
    fork
      host_request(0, {BASE, 28'h0000040}, 16'h1234);
      serve_channel(0);
    join
    expect_completion(0, 16'h1234, 2'd0);
    host_request(1, {24'h000999, 28'h0}, 16'h0bad);
    expect_completion(1, 16'h0bad, 2'd1);

    read_idcode(data);
    if (data !== 32'h1DC0_1001)
      fail($sformatf("IDCODE reads %h", data));
    repeat (20)
      @(negedge core_clk);

    // Verdict
    for (int i = 0; i < CONTROLS; i++)
      if (unknown_cycles[i] != 0)
        fail($sformatf("%s unknown in %0d cycles after reset, first at cycle %0d",
                       names[i], unknown_cycles[i], first_unknown[i]));
    $display("checked %0d control outputs for %0d cycles after reset", CONTROLS, cycle - RESET_CYCLES);
    if (errors == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

  initial begin
    #20000;
    fail("time-out");
    $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
