// -----------------------------------------------------------------------------
// dcu_xbar.sv : crossbar between partitions and memory channels
// -----------------------------------------------------------------------------

module dcu_xbar
  import dcu_pkg::*;
#(
  localparam int HOST_W = $clog2(NUM_HOSTS),
  localparam int CPL_W  = OT_INDEX_W + STATUS_W
) (
  input  logic [NUM_CHANNELS-1:0]                    group_clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  input  logic [NUM_HOSTS-1:0]                       part_req_valid,
  input  logic [NUM_HOSTS-1:0][1:0]                  part_req_channel,
  input  logic [NUM_HOSTS-1:0][DEV_ADDR_W-1:0]       part_req_addr,
  input  logic [NUM_HOSTS-1:0][OT_INDEX_W-1:0]       part_req_tag,
  input  logic [NUM_HOSTS-1:0][OPCODE_W-1:0]         part_req_opcode,
  output logic [NUM_HOSTS-1:0][NUM_CHANNELS-1:0]     part_credit,
  output logic [NUM_HOSTS-1:0]                       part_cpl_valid,
  output logic [NUM_HOSTS-1:0][OT_INDEX_W-1:0]       part_cpl_tag,
  output logic [NUM_HOSTS-1:0][STATUS_W-1:0]         part_cpl_status,

  output logic [NUM_CHANNELS-1:0]                    ch_req_valid,
  input  logic [NUM_CHANNELS-1:0]                    ch_req_ready,
  output logic [NUM_CHANNELS-1:0][DEV_ADDR_W-1:0]    ch_req_addr,
  output logic [NUM_CHANNELS-1:0][OT_INDEX_W-1:0]    ch_req_tag,
  output logic [NUM_CHANNELS-1:0][HOST_W-1:0]        ch_req_host,
  output logic [NUM_CHANNELS-1:0][OPCODE_W-1:0]      ch_req_opcode,
  input  logic [NUM_CHANNELS-1:0]                    ch_cpl_valid,
  output logic [NUM_CHANNELS-1:0]                    ch_cpl_ready,
  input  logic [NUM_CHANNELS-1:0][OT_INDEX_W-1:0]    ch_cpl_tag,
  input  logic [NUM_CHANNELS-1:0][HOST_W-1:0]        ch_cpl_host,
  input  logic [NUM_CHANNELS-1:0][STATUS_W-1:0]      ch_cpl_status
);

  // Completion FIFOs by channel and host, and the same seen by host
  logic [NUM_CHANNELS-1:0][NUM_HOSTS-1:0]            slice_cpl_empty;
  logic [NUM_CHANNELS-1:0][NUM_HOSTS-1:0][CPL_W-1:0] slice_cpl_head;
  logic [NUM_CHANNELS-1:0][NUM_HOSTS-1:0]            slice_cpl_pop;
  logic [NUM_CHANNELS-1:0][NUM_HOSTS-1:0]            slice_credit;
  logic [NUM_HOSTS-1:0][NUM_CHANNELS-1:0]            host_cpl_empty;
  logic [NUM_HOSTS-1:0][NUM_CHANNELS-1:0][CPL_W-1:0] host_cpl_head;
  logic [NUM_HOSTS-1:0][NUM_CHANNELS-1:0]            host_cpl_pop;

  always_comb begin
    for (int m = 0; m < NUM_CHANNELS; m++) begin
      for (int p = 0; p < NUM_HOSTS; p++) begin
        host_cpl_empty[p][m] = slice_cpl_empty[m][p];
        host_cpl_head[p][m]  = slice_cpl_head[m][p];
        slice_cpl_pop[m][p]  = host_cpl_pop[p][m];
        part_credit[p][m]    = slice_credit[m][p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Channel slices
  // ---------------------------------------------------------------------------

  // Slice m runs on clock group m
  for (genvar m = 0; m < NUM_CHANNELS; m++) begin : g_slice
    dcu_xbar_slice #(
      .CHANNEL (m)
    ) u_slice (
      .clk              (group_clk[m]),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .part_req_valid   (part_req_valid),
      .part_req_channel (part_req_channel),
      .part_req_addr    (part_req_addr),
      .part_req_tag     (part_req_tag),
      .part_req_opcode  (part_req_opcode),
      .part_credit      (slice_credit[m]),
      .ch_req_valid     (ch_req_valid[m]),
      .ch_req_ready     (ch_req_ready[m]),
      .ch_req_addr      (ch_req_addr[m]),
      .ch_req_tag       (ch_req_tag[m]),
      .ch_req_host      (ch_req_host[m]),
      .ch_req_opcode    (ch_req_opcode[m]),
      .ch_cpl_valid     (ch_cpl_valid[m]),
      .ch_cpl_ready     (ch_cpl_ready[m]),
      .ch_cpl_tag       (ch_cpl_tag[m]),
      .ch_cpl_host      (ch_cpl_host[m]),
      .ch_cpl_status    (ch_cpl_status[m]),
      .cpl_empty        (slice_cpl_empty[m]),
      .cpl_head         (slice_cpl_head[m]),
      .cpl_pop          (slice_cpl_pop[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Completion arbiters
  // ---------------------------------------------------------------------------

  // The arbiter of partition p runs on that partition's clock group
  for (genvar p = 0; p < NUM_HOSTS; p++) begin : g_completion
    dcu_xbar_cpl_arbiter u_arbiter (
      .clk        (group_clk[p / 2]),
      .rst_n      (rst_n),
      .fifo_empty (host_cpl_empty[p]),
      .fifo_head  (host_cpl_head[p]),
      .fifo_pop   (host_cpl_pop[p]),
      .cpl_valid  (part_cpl_valid[p]),
      .cpl_tag    (part_cpl_tag[p]),
      .cpl_status (part_cpl_status[p])
    );
  end

endmodule
