// -----------------------------------------------------------------------------
// dcu_event_queue.sv : add and release events awaiting the sequencer
// -----------------------------------------------------------------------------

module dcu_event_queue
  import dcu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   push,
  input  logic [MAP_INDEX_W-1:0] push_index,
  input  logic [2:0]             push_host,
  input  logic                   push_kind,
  input  logic                   push_writable,
  input  logic [BLOCK_W-1:0]     push_block,
  input  logic [7:0]             push_tag,

  input  logic                   pop,
  output logic [MAP_INDEX_W-1:0] head_index,
  output logic [2:0]             head_host,
  output logic                   head_kind,
  output logic                   head_writable,
  output logic [BLOCK_W-1:0]     head_block,
  output logic [7:0]             head_tag,

  output logic                   empty,
  output logic                   full,
  output logic [4:0]             level
);

  localparam int DEPTH = 16;
  localparam int WIDTH = MAP_INDEX_W + 3 + 1 + 1 + BLOCK_W + 8;

  logic [WIDTH-1:0] push_word;
  logic [WIDTH-1:0] head_word;

  assign push_word = {push_index, push_host, push_kind, push_writable, push_block, push_tag};
  assign {head_index, head_host, head_kind, head_writable, head_block, head_tag} = head_word;

  dcu_fifo #(
    .WIDTH       (WIDTH),
    .DEPTH       (DEPTH)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push        (push),
    .push_data   (push_word),
    .pop         (pop),
    .head_data   (head_word),
    .empty       (empty),
    .full        (full),
    .level       (level)
  );

endmodule
