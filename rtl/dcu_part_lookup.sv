// -----------------------------------------------------------------------------
// dcu_part_lookup.sv : window check, map read and entry check
// -----------------------------------------------------------------------------

module dcu_part_lookup
  import dcu_pkg::*;
#(
  localparam int WINDOWS  = 4,
  localparam int BASE_W   = HPA_W - 28,
  localparam int SIZE_W   = 12,
  localparam int OFFSET_W = 28
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                head_valid,
  input  logic [HPA_W-1:0]                    head_addr,
  input  logic [HOST_TAG_W-1:0]               head_tag,
  input  logic [OPCODE_W-1:0]                 head_opcode,
  output logic                                head_take,

  input  logic [WINDOWS-1:0][BASE_W-1:0]      window_base,
  input  logic [WINDOWS-1:0][SIZE_W-1:0]      window_size,
  input  logic [WINDOWS-1:0][MAP_INDEX_W-1:0] window_first,
  input  logic [WINDOWS-1:0]                  window_enable,

  input  logic                                slot_busy,
  output logic                                read_valid,
  output logic                                read_sram,
  output logic [WORD_ADDR_W-1:0]              read_address,
  input  logic [WORD_W-1:0]                   sram0_data,
  input  logic [WORD_W-1:0]                   sram1_data,
  input  logic                                update_write,
  input  logic [MAP_INDEX_W-1:0]              update_index,

  input  logic                                test_capture,
  output logic [WORD_W-1:0]                   test_word0,
  output logic [WORD_W-1:0]                   test_word1,

  output logic                                check_valid,
  output logic [STATUS_W-1:0]                 check_status,
  output logic [HOST_TAG_W-1:0]               check_tag,
  output logic [OPCODE_W-1:0]                 check_opcode,
  output logic [BLOCK_W-1:0]                  check_block,
  output logic [OFFSET_W-1:0]                 check_offset,
  input  logic                                issue,

  output logic                                empty
);

  localparam int ENTRIES_PER_WORD = WORD_W / ENTRY_W;
  localparam int SELECT_W         = $clog2(ENTRIES_PER_WORD);
  localparam int VALID_BIT        = BLOCK_W;
  localparam int WRITABLE_BIT     = BLOCK_W + 1;

  // ---------------------------------------------------------------------------
  // P1 window check
  // ---------------------------------------------------------------------------

  logic                   window_hit;
  logic [MAP_INDEX_W-1:0] window_index;
  logic                   p1_valid;
  logic                   p1_load;
  logic                   p1_advance;
  logic                   p1_hit;
  logic [MAP_INDEX_W-1:0] p1_index;
  logic [HOST_TAG_W-1:0]  p1_tag;
  logic [OPCODE_W-1:0]    p1_opcode;
  logic [OFFSET_W-1:0]    p1_offset;

  dcu_window_match u_window_match (
    .block         (head_addr[HPA_W-1:OFFSET_W]),
    .window_base   (window_base),
    .window_size   (window_size),
    .window_first  (window_first),
    .window_enable (window_enable),
    .hit           (window_hit),
    .index         (window_index)
  );

  assign p1_load   = ~p1_valid | p1_advance;
  assign head_take = p1_load & head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      p1_valid <= 1'b0;
    else if (p1_load)
      p1_valid <= head_valid;
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      p1_hit    <= window_hit;
      p1_index  <= window_index;
      p1_tag    <= head_tag;
      p1_opcode <= head_opcode;
      p1_offset <= head_addr[OFFSET_W-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // P2 read issue
  // ---------------------------------------------------------------------------

  logic                   p2_valid;
  logic                   p2_hit;
  logic [MAP_INDEX_W-1:0] p2_index;
  logic [HOST_TAG_W-1:0]  p2_tag;
  logic [OPCODE_W-1:0]    p2_opcode;
  logic [OFFSET_W-1:0]    p2_offset;
  logic [1:0]             p3_valid;
  logic                   pop;
  logic [1:0]             occupancy;
  logic                   room;

  // P3 has two slots and P2 reads on registered state, so a read issues only
  // if the slot stays free once the read in flight and this one have landed
  assign occupancy    = 2'(p3_valid[0]) + 2'(p3_valid[1]) + 2'(p2_valid);
  assign room         = (occupancy <= 2'd1) | ((occupancy == 2'd2) & pop);
  assign p1_advance   = p1_valid & ~slot_busy & room;
  assign read_valid   = p1_advance & p1_hit;
  assign read_sram    = p1_index[MAP_INDEX_W-1];
  assign read_address = p1_index[SELECT_W +: WORD_ADDR_W];

  always_ff @(posedge clk) begin
    if (!rst_n)
      p2_valid <= 1'b0;
    else
      p2_valid <= p1_advance;
  end

  always_ff @(posedge clk) begin
    if (p1_advance) begin
      p2_hit    <= p1_hit;
      p2_index  <= p1_index;
      p2_tag    <= p1_tag;
      p2_opcode <= p1_opcode;
      p2_offset <= p1_offset;
    end
  end

  // ---------------------------------------------------------------------------
  // P3 word buffer
  // ---------------------------------------------------------------------------

  logic                   p3_write_ptr;
  logic                   p3_read_ptr;
  logic [1:0]             p3_hit;
  logic [MAP_INDEX_W-1:0] p3_index  [2];
  logic [HOST_TAG_W-1:0]  p3_tag    [2];
  logic [OPCODE_W-1:0]    p3_opcode [2];
  logic [OFFSET_W-1:0]    p3_offset [2];
  logic [WORD_W-1:0]      p3_word   [2];
  logic [SELECT_W-1:0]    p3_select;
  logic                   p4_valid;

  assign pop = p3_valid[p3_read_ptr] & (~p4_valid | issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid     <= '0;
      p3_write_ptr <= 1'b0;
      p3_read_ptr  <= 1'b0;
    end else begin
      if (p2_valid) begin
        p3_valid[p3_write_ptr] <= 1'b1;
        p3_write_ptr           <= ~p3_write_ptr;
      end
      if (pop) begin
        p3_valid[p3_read_ptr] <= 1'b0;
        p3_read_ptr           <= ~p3_read_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      p3_hit[p3_write_ptr]    <= p2_hit;
      p3_index[p3_write_ptr]  <= p2_index;
      p3_tag[p3_write_ptr]    <= p2_tag;
      p3_opcode[p3_write_ptr] <= p2_opcode;
      p3_offset[p3_write_ptr] <= p2_offset;
    end
  end

  // Only the SRAM select mux may sit in front of these flops, because the
  // macro's clock-to-output takes most of the cycle. Memory BIST loads both
  // slots at once, one from each SRAM.
  for (genvar slot = 0; slot < 2; slot++) begin : g_word
    logic load;
    logic source;

    assign load   = test_capture | (p2_valid & p2_hit & (p3_write_ptr == 1'(slot)));
    assign source = test_capture ? 1'(slot) : p2_index[MAP_INDEX_W-1];

    always_ff @(posedge clk) begin
      if (load)
        p3_word[slot] <= source ? sram1_data : sram0_data;
    end
  end

  assign test_word0 = p3_word[0];
  assign test_word1 = p3_word[1];

  // ---------------------------------------------------------------------------
  // P4 entry check
  // ---------------------------------------------------------------------------

  logic [WORD_W-1:0]      head_word;
  logic [ENTRY_W-1:0]     entry;
  logic                   parity_error;
  logic [STATUS_W-1:0]    status;
  logic                   p4_hit;
  logic [MAP_INDEX_W-1:0] p4_index;
  logic [1:0]             p3_stale;
  logic [1:0]             p3_stale_hit;
  logic                   p4_stale_hit;

  assign head_word    = p3_word[p3_read_ptr];
  assign p3_select    = p3_index[p3_read_ptr][SELECT_W-1:0];
  assign entry        = head_word[ENTRY_W * p3_select +: ENTRY_W];
  assign parity_error = ^entry;

  always_comb begin
    if (!p3_hit[p3_read_ptr])
      status = STATUS_DECODE;
    else if (parity_error)
      status = STATUS_PARITY;
    else if (!entry[VALID_BIT])
      status = STATUS_DECODE;
    else if (p3_opcode[p3_read_ptr][OPCODE_W-1] && !entry[WRITABLE_BIT])
      status = STATUS_PROTECT;
    else
      status = STATUS_OK;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      p4_valid <= 1'b0;
    else if (pop)
      p4_valid <= 1'b1;
    else if (issue)
      p4_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      p4_hit       <= p3_hit[p3_read_ptr];
      p4_index     <= p3_index[p3_read_ptr];
      check_tag    <= p3_tag[p3_read_ptr];
      check_opcode <= p3_opcode[p3_read_ptr];
      check_block  <= entry[BLOCK_W-1:0];
      check_offset <= p3_offset[p3_read_ptr];
    end
  end

  // The status register takes the stale mark, so the issue decision still
  // starts from a flop
  always_ff @(posedge clk) begin
    if (pop)
      check_status <= (p3_stale[p3_read_ptr] | p3_stale_hit[p3_read_ptr]) ? STATUS_DECODE : status;
    else if (p4_stale_hit)
      check_status <= STATUS_DECODE;
  end

  assign check_valid = p4_valid;

  // ---------------------------------------------------------------------------
  // Stale lookups
  // ---------------------------------------------------------------------------

  // A lookup that has read the word but not yet allocated its table entry when
  // a map update writes its entry is completed DECODE, so the drain query only
  // has to look at the table. No read is in flight at the write edge, because
  // the update holds both slots.
  always_comb begin
    for (int slot = 0; slot < 2; slot++)
      p3_stale_hit[slot] = update_write & p3_valid[slot] & p3_hit[slot] & (p3_index[slot] == update_index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_stale <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (p2_valid && p3_write_ptr == 1'(slot))
          p3_stale[slot] <= 1'b0;
        else if (p3_stale_hit[slot])
          p3_stale[slot] <= 1'b1;
      end
    end
  end

  assign p4_stale_hit = update_write & p4_valid & p4_hit & (p4_index == update_index);

  assign empty = ~p1_valid & ~p2_valid & ~|p3_valid & ~p4_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  word_buffer_room : assert property (@(posedge clk) disable iff (!rst_n)
    ~p2_valid | ~&p3_valid | pop);

  no_read_at_update_write : assert property (@(posedge clk) disable iff (!rst_n)
    ~(update_write & p2_valid));

endmodule
