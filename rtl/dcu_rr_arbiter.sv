// -----------------------------------------------------------------------------
// dcu_rr_arbiter.sv : round-robin arbiter with one-hot grant
// -----------------------------------------------------------------------------

module dcu_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  // Requests above the last grant come first
  logic [N-1:0] mask;
  logic [N-1:0] masked_request;
  logic [N-1:0] masked_grant;
  logic [N-1:0] plain_grant;

  assign masked_request = request & mask;
  assign masked_grant   = masked_request & (~masked_request + 1'b1);
  assign plain_grant    = request & (~request + 1'b1);
  assign grant          = (masked_request != '0) ? masked_grant : plain_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (advance && request != '0) begin
      mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
