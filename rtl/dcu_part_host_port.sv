// -----------------------------------------------------------------------------
// dcu_part_host_port.sv : host request skid buffer
// -----------------------------------------------------------------------------

module dcu_part_host_port
  import dcu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  open_next,

  input  logic                  host_req_valid,
  output logic                  host_req_ready,
  input  logic [HPA_W-1:0]      host_req_addr,
  input  logic [HOST_TAG_W-1:0] host_req_tag,
  input  logic [OPCODE_W-1:0]   host_req_opcode,

  input  logic                  take,
  output logic                  head_valid,
  output logic [HPA_W-1:0]      head_addr,
  output logic [HOST_TAG_W-1:0] head_tag,
  output logic [OPCODE_W-1:0]   head_opcode,
  output logic                  empty
);

  logic [1:0]            slot_valid;
  logic [1:0]            valid_next;
  logic                  write_ptr;
  logic                  read_ptr;
  logic                  ready_q;
  logic                  push;
  logic                  pop;
  logic [HPA_W-1:0]      slot_addr   [2];
  logic [HOST_TAG_W-1:0] slot_tag    [2];
  logic [OPCODE_W-1:0]   slot_opcode [2];

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  assign host_req_ready = ready_q & rst_n;
  assign push           = host_req_valid & host_req_ready;
  assign head_valid     = slot_valid[read_ptr];
  assign pop            = take & head_valid;
  assign empty          = ~|slot_valid;

  always_comb begin
    valid_next = slot_valid;
    if (push)
      valid_next[write_ptr] = 1'b1;
    if (pop)
      valid_next[read_ptr] = 1'b0;
  end

  // Ready is registered, so it looks at the occupancy after this edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      write_ptr  <= 1'b0;
      read_ptr   <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      ready_q    <= open_next & ~&valid_next;
      if (push)
        write_ptr <= ~write_ptr;
      if (pop)
        read_ptr <= ~read_ptr;
    end
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (push) begin
      slot_addr[write_ptr]   <= host_req_addr;
      slot_tag[write_ptr]    <= host_req_tag;
      slot_opcode[write_ptr] <= host_req_opcode;
    end
  end

  assign head_addr   = slot_addr[read_ptr];
  assign head_tag    = slot_tag[read_ptr];
  assign head_opcode = slot_opcode[read_ptr];

endmodule
