// -----------------------------------------------------------------------------
// dcu_tb_channel.sv : memory channel controller model
// -----------------------------------------------------------------------------

module dcu_tb_channel
  import dcu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0]            ready_percent,
  input  logic [15:0]           latency,
  input  logic [15:0]           slow_latency,
  input  logic                  slow_enable,
  input  logic [BLOCK_W-1:0]    slow_block,
  input  logic [BLOCK_W-1:0]    slow_span,
  input  logic [7:0]            error_percent,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [DEV_ADDR_W-1:0] req_addr,
  input  logic [OT_INDEX_W-1:0] req_tag,
  input  logic [2:0]            req_host,
  input  logic [OPCODE_W-1:0]   req_opcode,
  output logic                  cpl_valid,
  input  logic                  cpl_ready,
  output logic [OT_INDEX_W-1:0] cpl_tag,
  output logic [2:0]            cpl_host,
  output logic [STATUS_W-1:0]   cpl_status,

  output logic [31:0]           accepted,
  output logic [15:0]           pending
);

  typedef struct packed {
    longint                due;
    logic [OT_INDEX_W-1:0] tag;
    logic [2:0]            host;
    logic [STATUS_W-1:0]   status;
  } access_t;

  access_t normal_queue[$];
  access_t slow_queue[$];
  longint  cycle;
  logic    from_slow;
  logic    completion_fired;

  initial begin
    req_ready        = 1'b0;
    cpl_valid        = 1'b0;
    cpl_tag          = '0;
    cpl_host         = '0;
    cpl_status       = '0;
    accepted         = '0;
    pending          = '0;
    cycle            = 0;
    from_slow        = 1'b0;
    completion_fired = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Accept and retire at the edge
  // ---------------------------------------------------------------------------

  // Everything accepted is dropped while core_rst_n is low, as the controller
  // must do before the block leaves reset
  always @(posedge clk) begin
    access_t access;

    cycle = cycle + 1;
    completion_fired = 1'b0;
    if (!rst_n) begin
      normal_queue.delete();
      slow_queue.delete();
    end else begin
      if (cpl_valid && cpl_ready) begin
        completion_fired = 1'b1;
        if (from_slow)
          void'(slow_queue.pop_front());
        else
          void'(normal_queue.pop_front());
      end
      if (req_valid && req_ready) begin
        access.tag    = req_tag;
        access.host   = req_host;
        access.status = $urandom_range(1, 100) <= error_percent ? 2'($urandom_range(1, 3)) : 2'd0;
        if (slow_enable && 13'(req_addr[40:28] - slow_block) < slow_span) begin
          access.due = cycle + longint'(slow_latency);
          slow_queue.push_back(access);
        end else begin
          access.due = cycle + longint'(latency);
          normal_queue.push_back(access);
        end
        accepted <= accepted + 1;
      end
    end
    pending <= 16'(normal_queue.size() + slow_queue.size());
  end

  // ---------------------------------------------------------------------------
  // Drive for the next edge
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    logic normal_due;
    logic slow_due;

    if (!rst_n) begin
      cpl_valid = 1'b0;
      req_ready = 1'b0;
    end else begin
      if (completion_fired)
        cpl_valid = 1'b0;
      if (!cpl_valid) begin
        normal_due = normal_queue.size() != 0 && normal_queue[0].due <= cycle + 1;
        slow_due   = slow_queue.size() != 0 && slow_queue[0].due <= cycle + 1;
        if (normal_due && slow_due)
          from_slow = slow_queue[0].due < normal_queue[0].due;
        else
          from_slow = slow_due;
        if (normal_due || slow_due) begin
          cpl_valid  = 1'b1;
          cpl_tag    = from_slow ? slow_queue[0].tag : normal_queue[0].tag;
          cpl_host   = from_slow ? slow_queue[0].host : normal_queue[0].host;
          cpl_status = from_slow ? slow_queue[0].status : normal_queue[0].status;
        end
      end
      req_ready = $urandom_range(1, 100) <= ready_percent;
    end
  end

endmodule
