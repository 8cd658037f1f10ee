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
  logic [OT_DEPTH-1:0]   after_last_q;
  logic [OT_DEPTH-1:0]   upper_onehot;
  logic [OT_DEPTH-1:0]   upper_past;
  logic [OT_INDEX_W-1:0] upper_index;
  logic                  upper_found;
  logic [OT_DEPTH-1:0]   lower_onehot;
  logic [OT_DEPTH-1:0]   lower_past;
  logic [OT_INDEX_W-1:0] lower_index;
  logic [OT_DEPTH-1:0]   cpl_past;
  logic                  any_done;
  logic                  can_pick;
  logic [OT_INDEX_W-1:0] take_index;
  logic [OT_DEPTH-1:0]   take_past;

  // ---------------------------------------------------------------------------
  // Round robin over done entries
  // ---------------------------------------------------------------------------

  // The entries after the last one taken are kept as a mask. Its next value
  // is the search's own prefix OR, so the mask costs no decoder in the loop.
  dcu_ot_find_first #(.WIDTH(OT_DEPTH)) u_upper (
    .request    (done & after_last_q),
    .onehot     (upper_onehot),
    .past_first (upper_past),
    .index      (upper_index),
    .found      (upper_found)
  );

  dcu_ot_find_first #(.WIDTH(OT_DEPTH)) u_lower (
    .request    (done),
    .onehot     (lower_onehot),
    .past_first (lower_past),
    .index      (lower_index),
    .found      (any_done)
  );

  always_comb begin
    for (int i = 0; i < OT_DEPTH; i++)
      cpl_past[i] = OT_INDEX_W'(i) > cpl_tag;
  end

  // ---------------------------------------------------------------------------
  // Pick stage
  // ---------------------------------------------------------------------------

  // With no done entry waiting, a completion arriving in this cycle is taken
  // at once. This keeps the release three edges after the channel completion.
  assign release_valid = pick_valid_q & space;
  assign release_index = pick_index_q;
  assign can_pick      = ~pick_valid_q | release_valid;
  assign take          = can_pick & (any_done | cpl_valid);

  always_comb begin
    if (upper_found) begin
      take_onehot = upper_onehot;
      take_index  = upper_index;
      take_past   = upper_past;
    end else if (any_done) begin
      take_onehot = lower_onehot;
      take_index  = lower_index;
      take_past   = lower_past;
    end else begin
      take_onehot = cpl_onehot;
      take_index  = cpl_tag;
      take_past   = cpl_past;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      after_last_q <= '0;
    end else begin
      pick_valid_q <= take | (pick_valid_q & ~release_valid);
      if (take)
        after_last_q <= take_past;
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      pick_index_q <= take_index;
  end

endmodule
