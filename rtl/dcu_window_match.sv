// -----------------------------------------------------------------------------
// dcu_window_match.sv : window hit and block map index
// -----------------------------------------------------------------------------

module dcu_window_match
  import dcu_pkg::*;
#(
  localparam int WINDOWS = 4,
  localparam int BASE_W  = HPA_W - 28,
  localparam int SIZE_W  = 12
) (
  input  logic [BASE_W-1:0]                   block,
  input  logic [WINDOWS-1:0][BASE_W-1:0]      window_base,
  input  logic [WINDOWS-1:0][SIZE_W-1:0]      window_size,
  input  logic [WINDOWS-1:0][MAP_INDEX_W-1:0] window_first,
  input  logic [WINDOWS-1:0]                  window_enable,
  output logic                                hit,
  output logic [MAP_INDEX_W-1:0]              index
);

  logic [WINDOWS-1:0]                  window_hit;
  logic [WINDOWS-1:0][MAP_INDEX_W-1:0] window_index;

  // ---------------------------------------------------------------------------
  // Per window
  // ---------------------------------------------------------------------------

  // The limit depends on the registers alone, so the request only meets two
  // comparators and the index adder in parallel
  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    logic [BASE_W:0] limit;

    assign limit           = {1'b0, window_base[w]} + (BASE_W + 1)'(window_size[w]);
    assign window_hit[w]   = window_enable[w] & (block >= window_base[w]) & ({1'b0, block} < limit);
    assign window_index[w] = window_first[w] + block[MAP_INDEX_W-1:0] - window_base[w][MAP_INDEX_W-1:0];
  end

  // ---------------------------------------------------------------------------
  // Lowest window wins
  // ---------------------------------------------------------------------------

  always_comb begin
    hit   = 1'b0;
    index = '0;
    for (int w = WINDOWS - 1; w >= 0; w--) begin
      if (window_hit[w]) begin
        hit   = 1'b1;
        index = window_index[w];
      end
    end
  end

endmodule
