// -----------------------------------------------------------------------------
// dcu_ot_cpl_buffer.sv : two-entry host completion buffer
// -----------------------------------------------------------------------------

module dcu_ot_cpl_buffer
  import dcu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  push,
  input  logic [HOST_TAG_W-1:0] push_tag,
  input  logic [STATUS_W-1:0]   push_status,
  output logic                  space,
  output logic                  empty,

  output logic                  host_cpl_valid,
  input  logic                  host_cpl_ready,
  output logic [HOST_TAG_W-1:0] host_cpl_tag,
  output logic [STATUS_W-1:0]   host_cpl_status
);

  logic [1:0]            slot_valid;
  logic [1:0]            valid_next;
  logic                  write_ptr;
  logic                  read_ptr;
  logic                  valid_q;
  logic                  pop;
  logic [HOST_TAG_W-1:0] slot_tag    [2];
  logic [STATUS_W-1:0]   slot_status [2];

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // Space ignores a pop in this cycle, so the host's ready reaches only this
  // buffer and never the table
  assign pop   = valid_q & host_cpl_ready;
  assign space = ~&slot_valid;
  assign empty = ~|slot_valid;

  always_comb begin
    valid_next = slot_valid;
    if (push)
      valid_next[write_ptr] = 1'b1;
    if (pop)
      valid_next[read_ptr] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      write_ptr  <= 1'b0;
      read_ptr   <= 1'b0;
      valid_q    <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      valid_q    <= |valid_next;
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
      slot_tag[write_ptr]    <= push_tag;
      slot_status[write_ptr] <= push_status;
    end
  end

  assign host_cpl_valid  = valid_q;
  assign host_cpl_tag    = slot_tag[read_ptr];
  assign host_cpl_status = slot_status[read_ptr];

endmodule
