// -----------------------------------------------------------------------------
// dcu_window_regs.sv : host address window registers
// -----------------------------------------------------------------------------

module dcu_window_regs
  import dcu_pkg::*;
#(
  localparam int WINDOWS = 4,
  localparam int BASE_W  = HPA_W - 28,
  localparam int SIZE_W  = 12
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   cfg_valid,
  input  logic                                   cfg_write,
  input  logic [2:0]                             cfg_addr,
  input  logic [31:0]                            cfg_wdata,
  output logic [31:0]                            cfg_rdata,

  output logic [WINDOWS-1:0][BASE_W-1:0]         window_base,
  output logic [WINDOWS-1:0][SIZE_W-1:0]         window_size,
  output logic [WINDOWS-1:0][MAP_INDEX_W-1:0]    window_first,
  output logic [WINDOWS-1:0]                     window_enable
);

  // ---------------------------------------------------------------------------
  // Field layout
  // ---------------------------------------------------------------------------

  localparam int FIRST_LSB  = 16;
  localparam int ENABLE_BIT = 31;

  logic [1:0]  window;
  logic        ctrl_field;
  logic [31:0] base_word;
  logic [31:0] ctrl_word;
  logic [31:0] rdata_q;

  assign window     = cfg_addr[2:1];
  assign ctrl_field = cfg_addr[0];

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_base   <= '0;
      window_size   <= '0;
      window_first  <= '0;
      window_enable <= '0;
    end else if (cfg_valid && cfg_write) begin
      if (ctrl_field) begin
        window_size[window]   <= cfg_wdata[SIZE_W-1:0];
        window_first[window]  <= cfg_wdata[FIRST_LSB +: MAP_INDEX_W];
        window_enable[window] <= cfg_wdata[ENABLE_BIT];
      end else begin
        window_base[window] <= cfg_wdata[BASE_W-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    base_word = '0;
    ctrl_word = '0;
    base_word[BASE_W-1:0]                 = window_base[window];
    ctrl_word[SIZE_W-1:0]                 = window_size[window];
    ctrl_word[FIRST_LSB +: MAP_INDEX_W]   = window_first[window];
    ctrl_word[ENABLE_BIT]                 = window_enable[window];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rdata_q <= '0;
    else if (cfg_valid && !cfg_write)
      rdata_q <= ctrl_field ? ctrl_word : base_word;
  end

  assign cfg_rdata = rdata_q;

endmodule
