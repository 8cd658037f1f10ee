// -----------------------------------------------------------------------------
// dcu_sequencer.sv : event issue onto the partition map write bus
// -----------------------------------------------------------------------------

module dcu_sequencer
  import dcu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   event_empty,
  input  logic [MAP_INDEX_W-1:0] event_index,
  input  logic [2:0]             event_host,
  input  logic                   event_kind,
  input  logic                   event_writable,
  input  logic [BLOCK_W-1:0]     event_block,
  input  logic [7:0]             event_tag,
  output logic                   event_pop,

  output logic [NUM_HOSTS-1:0]   map_wr_valid,
  input  logic [NUM_HOSTS-1:0]   map_wr_ready,
  output logic [MAP_INDEX_W-1:0] map_wr_index,
  output logic [BLOCK_W-1:0]     map_wr_block,
  output logic                   map_wr_enable,
  output logic                   map_wr_writable,
  output logic                   map_wr_bad_parity,
  input  logic [NUM_HOSTS-1:0]   map_wr_done,

  input  logic                   ack_full,
  output logic                   ack_push,
  output logic [7:0]             handoff_tag,
  output logic [BLOCK_W-1:0]     handoff_block,

  input  logic                   releases_full,
  output logic                   release_push,

  input  logic                   err_inject_write,
  input  logic                   err_inject_value,
  output logic                   err_inject_arm,
  output logic                   busy
);

  localparam logic KIND_ADD     = 1'b0;
  localparam logic KIND_RELEASE = 1'b1;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_REQUEST,
    SEQ_WAIT_DONE,
    SEQ_WAIT_ACK
  } seq_state_t;

  seq_state_t state;
  logic [2:0] host;
  logic       kind;
  logic       issue;
  logic       ready;
  logic       done;

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  // Both checks are made before issue, so the hand-off at the end never finds
  // the scoreboard full. The acknowledgment FIFO can still fill from released
  // blocks meanwhile, which SEQ_WAIT_ACK covers.
  assign issue     = (state == SEQ_IDLE) && !event_empty && !releases_full && !ack_full;
  assign event_pop = issue;
  assign ready     = map_wr_ready[host];
  assign done      = map_wr_done[host];

  always_ff @(posedge clk) begin
    if (issue) begin
      host              <= event_host;
      kind              <= event_kind;
      handoff_tag       <= event_tag;
      handoff_block     <= event_block;
      map_wr_index      <= event_index;
      map_wr_enable     <= (event_kind == KIND_ADD);
      map_wr_block      <= (event_kind == KIND_ADD) ? event_block : '0;
      map_wr_writable   <= (event_kind == KIND_ADD) && event_writable;
      map_wr_bad_parity <= err_inject_arm;
    end
  end

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= SEQ_IDLE;
      map_wr_valid <= '0;
    end else begin
      case (state)
        SEQ_IDLE: begin
          if (issue) begin
            state                    <= SEQ_REQUEST;
            map_wr_valid[event_host] <= 1'b1;
          end
        end
        SEQ_REQUEST: begin
          if (ready) begin
            state        <= SEQ_WAIT_DONE;
            map_wr_valid <= '0;
          end
        end
        SEQ_WAIT_DONE: begin
          if (done) begin
            if (kind == KIND_RELEASE || !ack_full) begin
              state <= SEQ_IDLE;
            end else begin
              state <= SEQ_WAIT_ACK;
            end
          end
        end
        SEQ_WAIT_ACK: begin
          if (!ack_full) begin
            state <= SEQ_IDLE;
          end
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  assign release_push = (state == SEQ_WAIT_DONE) && done && (kind == KIND_RELEASE);
  assign ack_push     = ((state == SEQ_WAIT_DONE) && done && (kind == KIND_ADD) && !ack_full)
                     || ((state == SEQ_WAIT_ACK) && !ack_full);
  assign busy         = (state != SEQ_IDLE);

  // ---------------------------------------------------------------------------
  // Error injection
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_inject_arm <= 1'b0;
    end else if (err_inject_write) begin
      err_inject_arm <= err_inject_value;
    end else if (issue) begin
      err_inject_arm <= 1'b0;
    end
  end

endmodule
