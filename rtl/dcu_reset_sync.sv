// -----------------------------------------------------------------------------
// dcu_reset_sync.sv : reset synchronizer with test bypass
// -----------------------------------------------------------------------------

module dcu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Assertion is synchronized as well as release, so a reset that falls close
  // to an edge cannot leave a ready output disagreeing with the logic behind it
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
