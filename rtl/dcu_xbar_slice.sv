// -----------------------------------------------------------------------------
// dcu_xbar_slice.sv : request queues and completion FIFOs of one channel
// -----------------------------------------------------------------------------

module dcu_xbar_slice
  import dcu_pkg::*;
#(
  parameter  int CHANNEL  = 0,
  localparam int HOST_W   = $clog2(NUM_HOSTS),
  localparam int CPL_W    = OT_INDEX_W + STATUS_W
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [NUM_HOSTS-1:0]                  part_req_valid,
  input  logic [NUM_HOSTS-1:0][1:0]             part_req_channel,
  input  logic [NUM_HOSTS-1:0][DEV_ADDR_W-1:0]  part_req_addr,
  input  logic [NUM_HOSTS-1:0][OT_INDEX_W-1:0]  part_req_tag,
  input  logic [NUM_HOSTS-1:0][OPCODE_W-1:0]    part_req_opcode,
  output logic [NUM_HOSTS-1:0]                  part_credit,

  output logic                                  ch_req_valid,
  input  logic                                  ch_req_ready,
  output logic [DEV_ADDR_W-1:0]                 ch_req_addr,
  output logic [OT_INDEX_W-1:0]                 ch_req_tag,
  output logic [HOST_W-1:0]                     ch_req_host,
  output logic [OPCODE_W-1:0]                   ch_req_opcode,

  input  logic                                  ch_cpl_valid,
  output logic                                  ch_cpl_ready,
  input  logic [OT_INDEX_W-1:0]                 ch_cpl_tag,
  input  logic [HOST_W-1:0]                     ch_cpl_host,
  input  logic [STATUS_W-1:0]                   ch_cpl_status,

  output logic [NUM_HOSTS-1:0]                  cpl_empty,
  output logic [NUM_HOSTS-1:0][CPL_W-1:0]       cpl_head,
  input  logic [NUM_HOSTS-1:0]                  cpl_pop
);

  // Address bits 9:8 equal the channel number and are not stored
  localparam int ADDR_STORED_W = DEV_ADDR_W - 2;
  localparam int QUEUE_W       = ADDR_STORED_W + OT_INDEX_W + OPCODE_W;
  localparam int STAGE_W       = QUEUE_W + HOST_W;

  // ---------------------------------------------------------------------------
  // Request queues
  // ---------------------------------------------------------------------------

  logic [NUM_HOSTS-1:0]              queue_push;
  logic [NUM_HOSTS-1:0]              queue_empty;
  logic [NUM_HOSTS-1:0][QUEUE_W-1:0] queue_head;
  logic [NUM_HOSTS-1:0]              grant;

  // A push never finds its queue full, because credits bound every queue to
  // CREDITS_PER_CHANNEL entries
  for (genvar p = 0; p < NUM_HOSTS; p++) begin : g_queue
    logic [QUEUE_W-1:0] push_word;

    assign queue_push[p] = part_req_valid[p] && (part_req_channel[p] == 2'(CHANNEL));
    assign push_word     = {part_req_addr[p][DEV_ADDR_W-1:10],
                            part_req_addr[p][7:0],
                            part_req_tag[p],
                            part_req_opcode[p]};

    dcu_fifo #(
      .WIDTH       (QUEUE_W),
      .DEPTH       (XBAR_QUEUE_DEPTH)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .push        (queue_push[p]),
      .push_data   (push_word),
      .pop         (grant[p]),
      .head_data   (queue_head[p]),
      .empty       (queue_empty[p]),
      .full        (),
      .level       ()
    );
  end

  // ---------------------------------------------------------------------------
  // Channel arbiter
  // ---------------------------------------------------------------------------

  logic                 stage_room;
  logic [STAGE_W-1:0]   winner;
  logic [QUEUE_W-1:0]   winner_entry;
  logic [HOST_W-1:0]    winner_host;

  dcu_rr_arbiter #(
    .N (NUM_HOSTS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (stage_room ? ~queue_empty : '0),
    .advance (1'b1),
    .grant   (grant)
  );

  always_comb begin
    winner_entry = '0;
    winner_host  = '0;
    for (int p = 0; p < NUM_HOSTS; p++) begin
      winner_entry = winner_entry | (grant[p] ? queue_head[p] : '0);
      winner_host  = winner_host | (grant[p] ? HOST_W'(p) : '0);
    end
  end

  assign winner = {winner_entry, winner_host};

  // The credit is returned at the edge at which the entry leaves its queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_credit <= '0;
    end else begin
      part_credit <= grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Channel output stage
  // ---------------------------------------------------------------------------

  // With two entries the arbiter loads on registered state alone, and
  // ch_req_ready only steers registers
  logic               head_valid;
  logic               tail_valid;
  logic [STAGE_W-1:0] head_entry;
  logic [STAGE_W-1:0] tail_entry;
  logic               stage_push;
  logic               stage_pop;
  logic               head_load;

  assign stage_room = !tail_valid;
  assign stage_push = (grant != '0);
  assign stage_pop  = head_valid && ch_req_ready;
  assign head_load  = stage_pop || !head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= tail_valid || stage_push;
      tail_valid <= 1'b0;
    end else if (stage_push) begin
      tail_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_entry <= tail_valid ? tail_entry : winner;
    end
    if (!head_load && stage_push) begin
      tail_entry <= winner;
    end
  end

  assign ch_req_valid = head_valid;
  assign {ch_req_addr[DEV_ADDR_W-1:10],
          ch_req_addr[7:0],
          ch_req_tag,
          ch_req_opcode,
          ch_req_host} = head_entry;
  assign ch_req_addr[9:8] = 2'(CHANNEL);

  // ---------------------------------------------------------------------------
  // Completion FIFOs
  // ---------------------------------------------------------------------------

  logic                 cpl_accept;
  logic [NUM_HOSTS-1:0] cpl_push;
  logic [NUM_HOSTS-1:0] cpl_full_next;
  logic                 cpl_ready_q;

  assign cpl_accept   = ch_cpl_valid && ch_cpl_ready;
  assign ch_cpl_ready = cpl_ready_q && rst_n;

  for (genvar h = 0; h < NUM_HOSTS; h++) begin : g_completion
    localparam int LEVEL_W = $clog2(XBAR_QUEUE_DEPTH + 1);

    logic [LEVEL_W-1:0] level;

    assign cpl_push[h] = cpl_accept && (ch_cpl_host == HOST_W'(h));

    dcu_fifo #(
      .WIDTH       (CPL_W),
      .DEPTH       (XBAR_QUEUE_DEPTH)
    ) u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .push        (cpl_push[h]),
      .push_data   ({ch_cpl_tag, ch_cpl_status}),
      .pop         (cpl_pop[h]),
      .head_data   (cpl_head[h]),
      .empty       (cpl_empty[h]),
      .full        (),
      .level       (level)
    );

    assign cpl_full_next[h] = !cpl_pop[h]
                           && ((level == LEVEL_W'(XBAR_QUEUE_DEPTH))
                            || (level == LEVEL_W'(XBAR_QUEUE_DEPTH - 1) && cpl_push[h]));
  end

  // Ready for the next cycle only if every FIFO keeps a free entry after
  // this edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_ready_q <= 1'b0;
    end else begin
      cpl_ready_q <= (cpl_full_next == '0);
    end
  end

endmodule
