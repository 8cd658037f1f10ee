// -----------------------------------------------------------------------------
// dcu_part_issue.sv : table allocation, credits and crossbar request
// -----------------------------------------------------------------------------

module dcu_part_issue
  import dcu_pkg::*;
#(
  localparam int OFFSET_W  = 28,
  localparam int CHANNEL_W = $clog2(NUM_CHANNELS),
  localparam int CREDIT_W  = $clog2(CREDITS_PER_CHANNEL + 1)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    check_valid,
  input  logic [STATUS_W-1:0]     check_status,
  input  logic [OPCODE_W-1:0]     check_opcode,
  input  logic [BLOCK_W-1:0]      check_block,
  input  logic [OFFSET_W-1:0]     check_offset,
  output logic                    issue,
  output logic                    issue_error,

  input  logic                    table_free,
  input  logic [OT_INDEX_W-1:0]   alloc_index,

  output logic                    xbar_req_valid,
  output logic [CHANNEL_W-1:0]    xbar_req_channel,
  output logic [DEV_ADDR_W-1:0]   xbar_req_addr,
  output logic [OT_INDEX_W-1:0]   xbar_req_tag,
  output logic [OPCODE_W-1:0]     xbar_req_opcode,
  input  logic [NUM_CHANNELS-1:0] xbar_credit
);

  // Device address bits 9:8 pick the channel, so 256-byte granules rotate
  localparam int CHANNEL_LSB = 8;

  logic [CHANNEL_W-1:0]    channel;
  logic [NUM_CHANNELS-1:0] credit_ready;
  logic                    send;
  logic                    valid_q;

  // ---------------------------------------------------------------------------
  // Issue decision
  // ---------------------------------------------------------------------------

  // An error needs a table entry but no credit
  assign channel     = check_offset[CHANNEL_LSB +: CHANNEL_W];
  assign issue_error = check_status != STATUS_OK;
  assign issue       = check_valid & table_free & (issue_error | credit_ready[channel]);
  assign send        = issue & ~issue_error;

  // ---------------------------------------------------------------------------
  // Credit counters
  // ---------------------------------------------------------------------------

  for (genvar ch = 0; ch < NUM_CHANNELS; ch++) begin : g_credit
    logic [CREDIT_W-1:0] count;
    logic                spend;

    assign spend            = send & (channel == CHANNEL_W'(ch));
    assign credit_ready[ch] = count != '0;

    always_ff @(posedge clk) begin
      if (!rst_n)
        count <= CREDIT_W'(CREDITS_PER_CHANNEL);
      else if (xbar_credit[ch] && !spend)
        count <= count + 1'b1;
      else if (spend && !xbar_credit[ch])
        count <= count - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossbar request
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= send;
  end

  always_ff @(posedge clk) begin
    if (send) begin
      xbar_req_channel <= channel;
      xbar_req_addr    <= {check_block, check_offset};
      xbar_req_tag     <= alloc_index;
      xbar_req_opcode  <= check_opcode;
    end
  end

  assign xbar_req_valid = valid_q;

endmodule
