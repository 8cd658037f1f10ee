// -----------------------------------------------------------------------------
// dcu_scoreboard.sv : pending releases, drain queries and acknowledgments
// -----------------------------------------------------------------------------

module dcu_scoreboard
  import dcu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 axi_midpoint,

  input  logic                 release_push,
  input  logic                 add_ack_push,
  input  logic [7:0]           handoff_tag,
  input  logic [BLOCK_W-1:0]   handoff_block,
  output logic                 releases_full,
  output logic [3:0]           releases_pending,

  output logic                 drain_valid,
  output logic [BLOCK_W-1:0]   drain_block,
  input  logic [NUM_HOSTS-1:0] drain_busy,

  input  logic                 ack_pop,
  output logic                 ack_empty,
  output logic                 ack_full,
  output logic                 ack_head_kind,
  output logic [7:0]           ack_head_tag,
  output logic [BLOCK_W-1:0]   ack_head_block,
  output logic [4:0]           ack_level,
  output logic                 ack_pushed
);

  localparam int SLOTS     = 8;
  localparam int ACK_DEPTH = 16;
  localparam int ACK_WIDTH = 1 + 8 + BLOCK_W;

  localparam logic KIND_ADD     = 1'b0;
  localparam logic KIND_RELEASE = 1'b1;

  logic [SLOTS-1:0]               slot_valid;
  logic [SLOTS-1:0][7:0]          slot_tag;
  logic [SLOTS-1:0][BLOCK_W-1:0]  slot_block;

  // ---------------------------------------------------------------------------
  // Slot allocation
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_allocate;
  logic [SLOTS-1:0] slot_release;

  assign slot_free     = ~slot_valid;
  assign slot_allocate = release_push ? (slot_free & (~slot_free + 1'b1)) : '0;
  assign releases_full = &slot_valid;

  always_comb begin
    releases_pending = '0;
    for (int s = 0; s < SLOTS; s++) begin
      releases_pending = releases_pending + 4'(slot_valid[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_release) | slot_allocate;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_allocate[s]) begin
        slot_tag[s]   <= handoff_tag;
        slot_block[s] <= handoff_block;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain queries
  // ---------------------------------------------------------------------------

  // A slot is not queried again while its last query is in flight, so a
  // result always belongs to the release that the slot held at query time
  logic [SLOTS-1:0]   query_slot;
  logic [SLOTS-1:0]   result_slot;
  logic               result_valid;
  logic [SLOTS-1:0]   in_flight;
  logic [SLOTS-1:0]   query_request;
  logic [SLOTS-1:0]   query_grant;
  logic [BLOCK_W-1:0] query_block;

  assign in_flight     = (drain_valid ? query_slot : '0) | (result_valid ? result_slot : '0);
  assign query_request = slot_valid & ~in_flight;

  dcu_rr_arbiter #(
    .N (SLOTS)
  ) u_query_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (query_request),
    .advance (1'b1),
    .grant   (query_grant)
  );

  always_comb begin
    query_block = '0;
    for (int s = 0; s < SLOTS; s++) begin
      query_block = query_block | (query_grant[s] ? slot_block[s] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid  <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      drain_valid  <= (query_request != '0);
      result_valid <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (query_request != '0) begin
      query_slot  <= query_grant;
      drain_block <= query_block;
    end
    result_slot <= query_slot;
  end

  // ---------------------------------------------------------------------------
  // Acknowledgment FIFO
  // ---------------------------------------------------------------------------

  logic                 release_ack_push;
  logic [7:0]           result_tag;
  logic [BLOCK_W-1:0]   result_block;
  logic                 ack_push;
  logic [ACK_WIDTH-1:0] ack_word;
  logic [ACK_WIDTH-1:0] ack_head;

  always_comb begin
    result_tag   = '0;
    result_block = '0;
    for (int s = 0; s < SLOTS; s++) begin
      result_tag   = result_tag | (result_slot[s] ? slot_tag[s] : '0);
      result_block = result_block | (result_slot[s] ? slot_block[s] : '0);
    end
  end

  // Acknowledgments of added blocks go first, and a release that cannot push
  // stays pending for a later query
  assign release_ack_push = result_valid && (drain_busy == '0) && !ack_full && !add_ack_push;
  assign slot_release     = release_ack_push ? result_slot : '0;
  assign ack_push         = add_ack_push || release_ack_push;
  assign ack_word         = add_ack_push ? {KIND_ADD, handoff_tag, handoff_block}
                                         : {KIND_RELEASE, result_tag, result_block};

  dcu_fifo #(
    .WIDTH       (ACK_WIDTH),
    .DEPTH       (ACK_DEPTH)
  ) u_ack_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push        (ack_push),
    .push_data   (ack_word),
    .pop         (ack_pop),
    .head_data   (ack_head),
    .empty       (ack_empty),
    .full        (ack_full),
    .level       (ack_level)
  );

  assign {ack_head_kind, ack_head_tag, ack_head_block} = ack_head;

  // Held until the next axi_clk edge has seen it, because a push at the edge
  // between two axi_clk edges would otherwise be missed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pushed <= 1'b0;
    end else begin
      ack_pushed <= ack_push || (ack_pushed && axi_midpoint);
    end
  end

endmodule
