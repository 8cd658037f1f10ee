// -----------------------------------------------------------------------------
// dcu_ot_picker.sv : round-robin choice of completed table entries
// -----------------------------------------------------------------------------

module dcu_ot_picker
  import dcu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [OT_DEPTH-1:0]   done,
  input  logic                  cpl_valid,
  input  logic [OT_INDEX_W-1:0] cpl_tag,
  input  logic [OT_DEPTH-1:0]   cpl_onehot,

  output logic                  take,
  output logic [OT_DEPTH-1:0]   take_onehot,

  input  logic                  space,
  output logic                  release_valid,
  output logic [OT_INDEX_W-1:0] release_index
);

  logic                  pick_valid_q;
  logic [OT_INDEX_W-1:0] pick_index_q;
  logic [OT_INDEX_W-1:0] last_q;
  logic [OT_DEPTH-1:0]   after_last;
  logic [OT_DEPTH-1:0]   upper_onehot;
  logic [OT_INDEX_W-1:0] upper_index;
  logic                  upper_found;
  logic [OT_DEPTH-1:0]   lower_onehot;
  logic [OT_INDEX_W-1:0] lower_index;
  logic                  any_done;
  logic                  can_pick;
  logic [OT_INDEX_W-1:0] take_index;

  // ---------------------------------------------------------------------------
  // Round robin over done entries
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < OT_DEPTH; i++)
      after_last[i] = OT_INDEX_W'(i) > last_q;
  end

  dcu_ot_find_first #(.WIDTH(OT_DEPTH)) u_upper (
    .request (done & after_last),
    .onehot  (upper_onehot),
    .index   (upper_index),
    .found   (upper_found)
  );

  dcu_ot_find_first #(.WIDTH(OT_DEPTH)) u_lower (
    .request (done),
    .onehot  (lower_onehot),
    .index   (lower_index),
    .found   (any_done)
  );

  // ---------------------------------------------------------------------------
  // Pick stage
  // ---------------------------------------------------------------------------

  // With no done entry waiting, the completion arriving in this cycle is
  // taken directly, so an entry is freed three edges after its channel
  // completion and the table round trip stays at the device time plus six
  assign release_valid = pick_valid_q & space;
  assign release_index = pick_index_q;
  assign can_pick      = ~pick_valid_q | release_valid;
  assign take          = can_pick & (any_done | cpl_valid);

  always_comb begin
    if (upper_found) begin
      take_onehot = upper_onehot;
      take_index  = upper_index;
    end else if (any_done) begin
      take_onehot = lower_onehot;
      take_index  = lower_index;
    end else begin
      take_onehot = cpl_onehot;
      take_index  = cpl_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      last_q       <= '0;
    end else begin
      pick_valid_q <= take | (pick_valid_q & ~release_valid);
      if (take)
        last_q <= take_index;
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      pick_index_q <= take_index;
  end

endmodule
