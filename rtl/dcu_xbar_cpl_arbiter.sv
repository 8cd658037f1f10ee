// -----------------------------------------------------------------------------
// dcu_xbar_cpl_arbiter.sv : completion arbiter of one partition
// -----------------------------------------------------------------------------

module dcu_xbar_cpl_arbiter
  import dcu_pkg::*;
#(
  localparam int CPL_W = OT_INDEX_W + STATUS_W
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [NUM_CHANNELS-1:0]             fifo_empty,
  input  logic [NUM_CHANNELS-1:0][CPL_W-1:0]  fifo_head,
  output logic [NUM_CHANNELS-1:0]             fifo_pop,

  output logic                                cpl_valid,
  output logic [OT_INDEX_W-1:0]               cpl_tag,
  output logic [STATUS_W-1:0]                 cpl_status
);

  logic [CPL_W-1:0] winner;

  dcu_rr_arbiter #(
    .N (NUM_CHANNELS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (~fifo_empty),
    .advance (1'b1),
    .grant   (fifo_pop)
  );

  always_comb begin
    winner = '0;
    for (int m = 0; m < NUM_CHANNELS; m++) begin
      winner = winner | (fifo_pop[m] ? fifo_head[m] : '0);
    end
  end

  // No ready, because the partition takes a completion in every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= (fifo_pop != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop != '0) begin
      {cpl_tag, cpl_status} <= winner;
    end
  end

endmodule
