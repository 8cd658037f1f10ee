// -----------------------------------------------------------------------------
// dcu_axi_slave.sv : AXI4-Lite slave and register file
// -----------------------------------------------------------------------------

module dcu_axi_slave
  import dcu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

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

  input  logic                   core_in_reset,
  input  logic [NUM_HOSTS-1:0]   map_ready,
  input  logic [NUM_HOSTS-1:0]   map_empty,
  input  logic [NUM_HOSTS-1:0]   mbist_done,
  input  logic [NUM_HOSTS-1:0]   mbist_fail,
  input  logic [4:0]             event_level,
  input  logic [4:0]             ack_level,
  input  logic                   sequencer_busy,
  input  logic [3:0]             releases_pending,
  input  logic                   err_inject_arm,
  input  logic                   ack_pushed,

  output logic                   request_event,
  output logic                   request_ack,
  output logic                   request_err,
  output logic                   request_window,
  output logic                   request_write,
  output logic [5:0]             request_window_addr,
  output logic                   request_id,
  output logic [31:0]            request_wdata,
  output logic                   ack_commit,
  output logic [MAP_INDEX_W-1:0] event_index,
  output logic [2:0]             event_host,
  output logic                   event_kind,
  output logic                   event_writable,
  output logic [BLOCK_W-1:0]     event_block,
  output logic [7:0]             event_tag,

  input  logic                   response_valid,
  input  logic                   response_id,
  input  logic                   response_error,
  input  logic [31:0]            response_data
);

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [1:0]  RESP_DECERR = 2'b11;

  localparam logic [31:0] ID_VALUE    = 32'h4443_5501;

  // Word addresses (byte address bits 11:2)
  localparam logic [9:0]  REG_ID           = 10'h000;
  localparam logic [9:0]  REG_STATUS       = 10'h001;
  localparam logic [9:0]  REG_IRQ_STATUS   = 10'h002;
  localparam logic [9:0]  REG_IRQ_ENABLE   = 10'h003;
  localparam logic [9:0]  REG_EVENT_LO     = 10'h004;
  localparam logic [9:0]  REG_EVENT_HI     = 10'h005;
  localparam logic [9:0]  REG_ACK          = 10'h006;
  localparam logic [9:0]  REG_QUEUE_STATUS = 10'h007;
  localparam logic [9:0]  REG_ERR_INJECT   = 10'h008;
  localparam logic [3:0]  WINDOW_PAGE      = 4'h1;

  localparam int IRQ_ACK_READY      = 0;
  localparam int IRQ_EVENT_OVERFLOW = 1;
  localparam int IRQ_BIST_DONE      = 2;

  // ---------------------------------------------------------------------------
  // Reset stage
  // ---------------------------------------------------------------------------

  logic rst_stage;
  logic reset_n;
  logic register_reset_n;

  always_ff @(posedge clk) begin
    rst_stage <= rst_n;
  end

  // The registers also take the synchronized reset itself, so that they are
  // reset at the first axi_clk edge of known phase after both resets were
  // held. The outputs take the reset stage alone, because a core_clk
  // register between two axi_clk edges leaves no time for the port budget.
  assign reset_n          = test_mode ? rst_n : rst_stage;
  assign register_reset_n = test_mode ? rst_n : rst_stage && rst_n;

  // ---------------------------------------------------------------------------
  // Channel handshakes
  // ---------------------------------------------------------------------------

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  bresp_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  logic        aw_handshake;
  logic        w_handshake;
  logic        b_handshake;
  logic        ar_handshake;
  logic        r_handshake;

  // Every output is gated with the reset stage. The registers themselves
  // reset one axi_clk edge later, too late for the reset output timing.
  assign s_axi_awready = awready_q && reset_n;
  assign s_axi_wready  = wready_q && reset_n;
  assign s_axi_arready = arready_q && reset_n;
  assign s_axi_bvalid  = bvalid_q && reset_n;
  assign s_axi_bresp   = reset_n ? bresp_q : '0;
  assign s_axi_rvalid  = rvalid_q && reset_n;
  assign s_axi_rresp   = reset_n ? rresp_q : '0;
  assign s_axi_rdata   = reset_n ? rdata_q : '0;

  assign aw_handshake = s_axi_awvalid && s_axi_awready;
  assign w_handshake  = s_axi_wvalid && s_axi_wready;
  assign b_handshake  = s_axi_bvalid && s_axi_bready;
  assign ar_handshake = s_axi_arvalid && s_axi_arready;
  assign r_handshake  = s_axi_rvalid && s_axi_rready;

  // ---------------------------------------------------------------------------
  // Held transfers
  // ---------------------------------------------------------------------------

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [9:0]  aw_index;
  logic [9:0]  ar_index;
  logic [31:0] w_data;

  logic        complete_write;
  logic        complete_read;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        bvalid_next;
  logic        rvalid_next;

  assign aw_held_next = aw_handshake || (aw_held && !complete_write);
  assign w_held_next  = w_handshake || (w_held && !complete_write);
  assign ar_held_next = ar_handshake || (ar_held && !complete_read);
  assign bvalid_next  = complete_write || (bvalid_q && !b_handshake);
  assign rvalid_next  = complete_read || (rvalid_q && !r_handshake);

  always_ff @(posedge clk) begin
    if (!register_reset_n) begin
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
      ar_held   <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      aw_held   <= aw_held_next;
      w_held    <= w_held_next;
      ar_held   <= ar_held_next;
      awready_q <= !core_in_reset && !aw_held_next && !bvalid_next;
      wready_q  <= !core_in_reset && !w_held_next && !bvalid_next;
      arready_q <= !core_in_reset && !ar_held_next && !rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_handshake) begin
      aw_index <= s_axi_awaddr[11:2];
    end
    if (w_handshake) begin
      w_data <= s_axi_wdata;
    end
    if (ar_handshake) begin
      ar_index <= s_axi_araddr[11:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer selection and decode
  // ---------------------------------------------------------------------------

  logic       request_pending;
  logic       serving_write;
  logic       last_write;
  logic       start_write;
  logic       start_read;
  logic [9:0] index;

  logic       hit_window;
  logic       to_core;
  logic       local_write;
  logic       local_read;

  assign request_pending = request_event || request_ack || request_err || request_window;

  assign start_write = !request_pending && aw_held && w_held && (!ar_held || !last_write);
  assign start_read  = !request_pending && ar_held && !start_write;
  assign index       = start_write ? aw_index : ar_index;

  assign hit_window  = (index[9:6] == WINDOW_PAGE);
  assign to_core     = !core_in_reset
                    && (hit_window
                     || (start_write && (index == REG_EVENT_HI || index == REG_ERR_INJECT))
                     || (start_read && index == REG_ACK));
  assign local_write = start_write && !to_core;
  assign local_read  = start_read && !to_core;

  // ---------------------------------------------------------------------------
  // Core requests
  // ---------------------------------------------------------------------------

  // Core logic samples these registers once, at the core edge between two
  // axi_clk edges, and its response registers change only at such edges
  logic response_match;
  logic response_usable;
  logic core_done;

  assign response_match  = response_valid && (response_id == request_id);
  assign core_done       = request_pending && (response_match || core_in_reset);

  // A response that arrives once the core reset has begun is discarded,
  // because the reset clears whatever the request changed
  assign response_usable = response_match && !core_in_reset;

  always_ff @(posedge clk) begin
    if (!register_reset_n) begin
      request_event  <= 1'b0;
      request_ack    <= 1'b0;
      request_err    <= 1'b0;
      request_window <= 1'b0;
      request_id     <= 1'b0;
      serving_write  <= 1'b0;
      last_write     <= 1'b0;
    end else begin
      if ((start_write || start_read) && to_core) begin
        request_event  <= start_write && index == REG_EVENT_HI;
        request_ack    <= start_read && index == REG_ACK;
        request_err    <= start_write && index == REG_ERR_INJECT;
        request_window <= hit_window;
        request_id     <= !request_id;
        serving_write  <= start_write;
      end else if (core_done) begin
        request_event  <= 1'b0;
        request_ack    <= 1'b0;
        request_err    <= 1'b0;
        request_window <= 1'b0;
      end
      if (start_write) begin
        last_write <= 1'b1;
      end else if (start_read) begin
        last_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((start_write || start_read) && to_core) begin
      request_write       <= start_write;
      request_window_addr <= index[5:0];
    end
  end

  assign request_wdata = w_data;
  assign event_block   = w_data[BLOCK_W-1:0];
  assign event_tag     = w_data[23:16];

  // ---------------------------------------------------------------------------
  // Local registers
  // ---------------------------------------------------------------------------

  logic [2:0]             irq_status;
  logic [2:0]             irq_enable;
  logic [2:0]             irq_set;
  logic [2:0]             irq_clear;
  logic [NUM_HOSTS-1:0]   bist_done_seen;
  logic                   local_error;
  logic                   irq_line;

  assign local_error = core_in_reset;

  assign irq_set[IRQ_ACK_READY]      = ack_pushed;
  assign irq_set[IRQ_EVENT_OVERFLOW] = core_done && request_event && response_match && response_error;
  assign irq_set[IRQ_BIST_DONE]      = |(mbist_done & ~bist_done_seen);
  assign irq_clear = (local_write && !local_error && index == REG_IRQ_STATUS) ? w_data[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!register_reset_n) begin
      irq_status     <= '0;
      irq_enable     <= '0;
      event_index    <= '0;
      event_host     <= '0;
      event_kind     <= 1'b0;
      event_writable <= 1'b0;
      irq_line       <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_line   <= |(irq_status & irq_enable);
      if (local_write && !local_error && index == REG_IRQ_ENABLE) begin
        irq_enable <= w_data[2:0];
      end
      if (local_write && !local_error && index == REG_EVENT_LO) begin
        event_index    <= w_data[MAP_INDEX_W-1:0];
        event_host     <= w_data[18:16];
        event_kind     <= w_data[24];
        event_writable <= w_data[25];
      end
    end
  end

  assign fm_irq = irq_line && reset_n;

  // Loaded in reset too, so a partition that finished before the reset
  // raises no new interrupt
  always_ff @(posedge clk) begin
    bist_done_seen <= mbist_done;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] local_rdata;
  logic [1:0]  local_resp;
  logic        local_known;

  always_comb begin
    local_rdata = '0;
    local_known = 1'b1;
    case (index)
      REG_ID: begin
        local_rdata = ID_VALUE;
      end
      REG_STATUS: begin
        local_rdata = {mbist_fail, mbist_done, map_empty, map_ready};
      end
      REG_IRQ_STATUS: begin
        local_rdata[2:0] = irq_status;
      end
      REG_IRQ_ENABLE: begin
        local_rdata[2:0] = irq_enable;
      end
      REG_EVENT_LO: begin
        local_rdata[MAP_INDEX_W-1:0] = event_index;
        local_rdata[18:16]           = event_host;
        local_rdata[24]              = event_kind;
        local_rdata[25]              = event_writable;
      end
      REG_EVENT_HI, REG_ACK: begin
        local_rdata = '0;
      end
      REG_QUEUE_STATUS: begin
        local_rdata[4:0]   = event_level;
        local_rdata[12:8]  = ack_level;
        local_rdata[16]    = sequencer_busy;
        local_rdata[27:24] = releases_pending;
      end
      REG_ERR_INJECT: begin
        local_rdata[0] = err_inject_arm;
      end
      default: begin
        local_known = hit_window;
      end
    endcase
  end

  assign local_resp = local_error ? RESP_SLVERR : (local_known ? RESP_OKAY : RESP_DECERR);

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  logic [1:0] core_resp;

  assign core_resp      = (response_usable && !response_error) ? RESP_OKAY : RESP_SLVERR;
  assign complete_write = local_write || (core_done && serving_write);
  assign complete_read  = local_read || (core_done && !serving_write);

  always_ff @(posedge clk) begin
    if (!register_reset_n) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      bresp_q  <= RESP_OKAY;
      rresp_q  <= RESP_OKAY;
    end else begin
      bvalid_q <= bvalid_next;
      rvalid_q <= rvalid_next;
      if (local_write) begin
        bresp_q <= local_resp;
      end else if (complete_write) begin
        bresp_q <= core_resp;
      end
      if (local_read) begin
        rresp_q <= local_resp;
      end else if (complete_read) begin
        rresp_q <= core_resp;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_read) begin
      rdata_q <= (local_error || !local_known) ? '0 : local_rdata;
    end else if (complete_read) begin
      rdata_q <= response_usable ? response_data : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledgment commit
  // ---------------------------------------------------------------------------

  // The entry is removed at the R handshake rather than when the core side
  // serves the read, so an AXI reset before the handshake loses no
  // acknowledgment. The commit is high for one axi_clk cycle, so exactly one
  // midpoint edge pops.
  logic ack_returned;

  always_ff @(posedge clk) begin
    if (!register_reset_n) begin
      ack_returned <= 1'b0;
      ack_commit   <= 1'b0;
    end else begin
      if (complete_read) begin
        ack_returned <= !local_read && request_ack && response_usable && response_data[31];
      end
      ack_commit <= r_handshake && ack_returned;
    end
  end

endmodule
