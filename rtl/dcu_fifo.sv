// -----------------------------------------------------------------------------
// dcu_fifo.sv : first-in first-out queue in flops
// -----------------------------------------------------------------------------

module dcu_fifo #(
  parameter  int WIDTH     = 8,
  parameter  int DEPTH     = 4,
  localparam int POINTER_W = $clog2(DEPTH),
  localparam int LEVEL_W   = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head_data,
  output logic               empty,
  output logic               full,
  output logic [LEVEL_W-1:0] level
);

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  // ---------------------------------------------------------------------------
  // Pointers and level
  // ---------------------------------------------------------------------------

  // DEPTH must be a power of two, because the pointers wrap by overflow

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        level <= level + 1'b1;
      end else if (pop && !push) begin
        level <= level - 1'b1;
      end
    end
  end

  assign empty = (level == '0);
  assign full  = (level == LEVEL_W'(DEPTH));

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // Each entry has its own clock gate in place of a load enable on every bit,
  // which saves about two cells per stored bit. test_enable opens every gate
  // for scan shift.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    dcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_W'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  assign head_data = entries[read_pointer];

  // Callers guard push with full and pop with empty
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full && !pop));
      assert (!(pop && empty));
    end
  end

endmodule
