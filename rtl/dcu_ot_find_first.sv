// -----------------------------------------------------------------------------
// dcu_ot_find_first.sv : lowest set bit of a vector
// -----------------------------------------------------------------------------

module dcu_ot_find_first #(
  parameter  int WIDTH   = 64,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   request,
  output logic [WIDTH-1:0]   onehot,
  output logic [WIDTH-1:0]   past_first,
  output logic [INDEX_W-1:0] index,
  output logic               found
);

  logic [WIDTH-1:0] below;

  // Log-depth prefix OR: bit i is set when any request bit under i is set
  always_comb begin
    below = request << 1;
    for (int stage = 0; stage < INDEX_W; stage++)
      below = below | (below << (1 << stage));
  end

  assign onehot     = request & ~below;
  assign past_first = below;
  assign found      = |request;

  // ---------------------------------------------------------------------------
  // Encode
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < INDEX_W; b++) begin : g_index
    logic [WIDTH-1:0] with_bit;

    for (genvar i = 0; i < WIDTH; i++) begin : g_position
      if (((i >> b) & 1) == 1) begin : g_set
        assign with_bit[i] = onehot[i];
      end else begin : g_clear
        assign with_bit[i] = 1'b0;
      end
    end

    assign index[b] = |with_bit;
  end

endmodule
