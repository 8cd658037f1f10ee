// -----------------------------------------------------------------------------
// dcu_cfg_bus.sv : core side of the register port
// -----------------------------------------------------------------------------

module dcu_cfg_bus
  import dcu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       core_rst_n_sync,
  input  logic                       axi_midpoint,

  input  logic                       request_event,
  input  logic                       request_ack,
  input  logic                       request_err,
  input  logic                       request_window,
  input  logic                       request_write,
  input  logic [5:0]                 request_window_addr,
  input  logic                       request_id,
  input  logic [31:0]                request_wdata,
  input  logic                       ack_commit,

  input  logic                       event_full,
  output logic                       event_push,
  input  logic                       ack_empty,
  input  logic                       ack_head_kind,
  input  logic [7:0]                 ack_head_tag,
  input  logic [BLOCK_W-1:0]         ack_head_block,
  output logic                       ack_pop,
  output logic                       err_inject_write,

  output logic [NUM_HOSTS-1:0]       cfg_valid,
  output logic                       cfg_write,
  output logic [2:0]                 cfg_addr,
  output logic [31:0]                cfg_wdata,
  input  logic [NUM_HOSTS-1:0][31:0] cfg_rdata,

  output logic                       response_valid,
  output logic                       response_id,
  output logic                       response_error,
  output logic [31:0]                response_data,
  output logic                       core_in_reset
);

  // ---------------------------------------------------------------------------
  // Request start
  // ---------------------------------------------------------------------------

  // The request registers are on axi_clk and hold for two core cycles. Every
  // action below is qualified with axi_midpoint to take them exactly once.
  logic                 request_pending;
  logic                 served;
  logic                 window_read_wait;
  logic                 start;
  logic [2:0]           partition;
  logic [31:0]          ack_word;
  logic                 ack_peeked;

  assign request_pending = request_event || request_ack || request_err || request_window;
  assign served          = response_valid && (response_id == request_id);
  assign partition       = request_window_addr[5:3];

  // An ACK read is not served at the midpoint that pops the previous one, so
  // it never returns the head that is being removed
  assign start = axi_midpoint && request_pending && !served && !window_read_wait
              && !(request_ack && ack_commit);

  assign event_push       = start && request_event && !event_full;
  assign err_inject_write = start && request_err;

  // ---------------------------------------------------------------------------
  // Acknowledgment pop
  // ---------------------------------------------------------------------------

  // An ACK read leaves the head in place, and the pop waits for the commit
  // from the R handshake. ack_peeked is cleared by a core reset, so a commit
  // for a head read before the reset cannot pop a later acknowledgment.
  assign ack_pop = axi_midpoint && ack_commit && ack_peeked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_peeked <= 1'b0;
    end else if (start && request_ack && !ack_empty) begin
      ack_peeked <= 1'b1;
    end else if (ack_pop) begin
      ack_peeked <= 1'b0;
    end
  end

  always_comb begin
    ack_word = '0;
    if (!ack_empty) begin
      ack_word[31]          = 1'b1;
      ack_word[30]          = ack_head_kind;
      ack_word[23:16]       = ack_head_tag;
      ack_word[BLOCK_W-1:0] = ack_head_block;
    end
  end

  // ---------------------------------------------------------------------------
  // Window registers
  // ---------------------------------------------------------------------------

  // Address, direction and data are taken straight from the request
  // registers, which hold until the response has been seen
  assign cfg_write = request_write;
  assign cfg_addr  = request_window_addr[2:0];
  assign cfg_wdata = request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid        <= '0;
      window_read_wait <= 1'b0;
    end else begin
      for (int p = 0; p < NUM_HOSTS; p++) begin
        cfg_valid[p] <= start && request_window && (partition == 3'(p));
      end
      if (start && request_window && !request_write) begin
        window_read_wait <= 1'b1;
      end else if (axi_midpoint) begin
        window_read_wait <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_id    <= 1'b0;
      response_error <= 1'b0;
    end else if (axi_midpoint) begin
      if (!request_pending) begin
        response_valid <= 1'b0;
      end else if (window_read_wait || (start && !(request_window && !request_write))) begin
        response_valid <= 1'b1;
        response_id    <= request_id;
        response_error <= request_event && event_full;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_midpoint && window_read_wait) begin
      response_data <= cfg_rdata[partition];
    end else if (start && request_ack) begin
      response_data <= ack_word;
    end else if (start) begin
      response_data <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Core reset flag
  // ---------------------------------------------------------------------------

  // The flag rises straight from the synchronizer output, one stage ahead of
  // rst_n, so the slave drops its readies in time. The register keeps it high
  // after the release until the first midpoint at which this logic runs.
  logic core_reset_hold;

  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n_sync) begin
      core_reset_hold <= 1'b1;
    end else if (axi_midpoint) begin
      core_reset_hold <= 1'b0;
    end
  end

  assign core_in_reset = !core_rst_n_sync || core_reset_hold;

endmodule
