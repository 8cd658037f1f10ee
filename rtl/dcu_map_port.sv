// -----------------------------------------------------------------------------
// dcu_map_port.sv : block map SRAM ports and map update
// -----------------------------------------------------------------------------

module dcu_map_port
  import dcu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   open_next,

  input  logic                   read_valid,
  input  logic                   read_sram,
  input  logic [WORD_ADDR_W-1:0] read_address,
  output logic                   slot_busy,

  input  logic                   test_active,
  input  logic                   test_write,
  input  logic [WORD_ADDR_W-1:0] test_address,
  input  logic                   test_pattern,

  input  logic                   map_wr_valid,
  output logic                   map_wr_ready,
  input  logic [MAP_INDEX_W-1:0] map_wr_index,
  input  logic [BLOCK_W-1:0]     map_wr_block,
  input  logic                   map_wr_enable,
  input  logic                   map_wr_writable,
  input  logic                   map_wr_bad_parity,
  output logic                   map_wr_done,
  output logic                   update_accept,
  output logic                   update_idle,
  output logic                   update_write,
  output logic [MAP_INDEX_W-1:0] update_index,

  output logic [1:0]             sram_enable,
  output logic [1:0]             sram_write,
  output logic [WORD_ADDR_W-1:0] sram_address,
  output logic [WORD_W-1:0]      sram0_write_data,
  output logic [WORD_W-1:0]      sram1_write_data,
  input  logic [WORD_W-1:0]      sram0_read_data,
  input  logic [WORD_W-1:0]      sram1_read_data
);

  localparam int ENTRIES_PER_WORD = WORD_W / ENTRY_W;
  localparam int SELECT_W         = $clog2(ENTRIES_PER_WORD);

  typedef enum logic [1:0] {
    UPDATE_IDLE,
    UPDATE_READ,
    UPDATE_WRITE
  } update_state_t;

  update_state_t          state_q;
  update_state_t          state_next;
  logic                   ready_q;
  logic                   done_q;
  logic [MAP_INDEX_W-1:0] index_q;
  logic [ENTRY_W-1:0]     entry_q;
  logic                   parity;

  // ---------------------------------------------------------------------------
  // Update handshake
  // ---------------------------------------------------------------------------

  assign map_wr_ready  = ready_q & rst_n;
  assign update_accept = map_wr_valid & map_wr_ready;
  assign update_idle   = state_q == UPDATE_IDLE;
  assign update_write  = state_q == UPDATE_WRITE;
  assign update_index  = index_q;
  assign map_wr_done   = done_q;

  always_comb begin
    state_next = UPDATE_IDLE;
    case (state_q)
      UPDATE_IDLE: begin
        if (update_accept)
          state_next = UPDATE_READ;
      end
      UPDATE_READ: begin
        state_next = UPDATE_WRITE;
      end
      default: begin
        state_next = UPDATE_IDLE;
      end
    endcase
  end

  // Ready rises again with the done pulse, once the write slot has passed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= UPDATE_IDLE;
      ready_q <= 1'b0;
      done_q  <= 1'b0;
    end else begin
      state_q <= state_next;
      ready_q <= open_next & (state_next == UPDATE_IDLE);
      done_q  <= state_q == UPDATE_WRITE;
    end
  end

  // Parity is formed here so that the write slot only merges
  assign parity = ^{map_wr_writable, map_wr_enable, map_wr_block} ^ map_wr_bad_parity;

  always_ff @(posedge clk) begin
    if (update_accept) begin
      index_q <= map_wr_index;
      entry_q <= {parity, map_wr_writable, map_wr_enable, map_wr_block};
    end
  end

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------

  logic [WORD_W-1:0] merged0;
  logic [WORD_W-1:0] merged1;

  // Each entry is written through a constant part-select. Yosys writes out a
  // variable base on the left as a select at a negative offset, and the
  // simulator then reads zero for every entry but the first.
  always_comb begin
    merged0 = sram0_read_data;
    merged1 = sram1_read_data;
    for (int e = 0; e < ENTRIES_PER_WORD; e++) begin
      if (index_q[SELECT_W-1:0] == SELECT_W'(e)) begin
        merged0[ENTRY_W * e +: ENTRY_W] = entry_q;
        merged1[ENTRY_W * e +: ENTRY_W] = entry_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM pins
  // ---------------------------------------------------------------------------

  // Lookups stay out of both update slots. The enables are held off in scan
  // shift, where the SRAM inputs toggle at random.
  logic       updating;
  logic [1:0] update_select;
  logic [1:0] read_select;

  assign updating      = state_q != UPDATE_IDLE;
  assign slot_busy     = updating | test_active;
  assign update_select = index_q[MAP_INDEX_W-1] ? 2'b10 : 2'b01;
  assign read_select   = read_sram ? 2'b10 : 2'b01;

  always_comb begin
    if (test_active) begin
      sram_enable      = 2'b11;
      sram_write       = {2{test_write}};
      sram_address     = test_address;
      sram0_write_data = {WORD_W{test_pattern}};
      sram1_write_data = {WORD_W{test_pattern}};
    end else if (updating) begin
      sram_enable      = update_select;
      sram_write       = {2{state_q == UPDATE_WRITE}};
      sram_address     = index_q[SELECT_W +: WORD_ADDR_W];
      sram0_write_data = merged0;
      sram1_write_data = merged1;
    end else begin
      sram_enable      = read_valid ? read_select : 2'b00;
      sram_write       = 2'b00;
      sram_address     = read_address;
      sram0_write_data = merged0;
      sram1_write_data = merged1;
    end
    if (scan_en)
      sram_enable = 2'b00;
  end

endmodule
