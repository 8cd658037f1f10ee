// -----------------------------------------------------------------------------
// dcu_mbist.sv : map clear and March C- memory BIST
// -----------------------------------------------------------------------------

module dcu_mbist
  import dcu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic                   mbist_fail,
  output logic                   map_ready,
  output logic                   map_empty,

  input  logic                   idle,
  input  logic                   update_accept,
  input  logic                   update_ready,
  output logic                   open_next,
  output logic                   map_open_next,

  output logic                   test_active,
  output logic                   test_write,
  output logic [WORD_ADDR_W-1:0] test_address,
  output logic                   test_pattern,
  output logic                   test_capture,
  input  logic [WORD_W-1:0]      test_word0,
  input  logic [WORD_W-1:0]      test_word1
);

  typedef enum logic [1:0] {
    MAP_CLEAR,
    MAP_READY,
    MAP_DRAIN,
    MAP_MARCH
  } map_state_t;

  // March C- elements, in order
  localparam logic [2:0] UP_W0      = 3'd0;
  localparam logic [2:0] UP_R0_W1   = 3'd1;
  localparam logic [2:0] UP_R1_W0   = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] DOWN_R0    = 3'd5;

  localparam logic [WORD_ADDR_W-1:0] FIRST_ADDRESS = '0;
  localparam logic [WORD_ADDR_W-1:0] LAST_ADDRESS  = '1;

  map_state_t             state_q;
  map_state_t             state_next;
  logic [2:0]             element_q;
  logic                   second_q;
  logic [WORD_ADDR_W-1:0] address_q;
  logic                   after_test_q;
  logic                   pending_q;
  logic                   ready_q;
  logic                   empty_q;
  logic                   done_q;
  logic                   fail_q;
  logic                   read_q;
  logic                   read_expect_q;
  logic                   check_q;
  logic                   check_expect_q;

  // ---------------------------------------------------------------------------
  // March operation
  // ---------------------------------------------------------------------------

  logic descending;
  logic march_read;
  logic expect_ones;
  logic write_ones;
  logic last_operation;
  logic last_address;
  logic clear_end;
  logic march_end;
  logic start_taken;

  assign descending     = element_q >= DOWN_R0_W1;
  assign march_read     = (element_q != UP_W0) & ~second_q;
  assign expect_ones    = (element_q == UP_R1_W0) | (element_q == DOWN_R1_W0);
  assign write_ones     = (element_q == UP_R0_W1) | (element_q == DOWN_R0_W1);
  assign last_operation = (element_q == UP_W0) | (element_q == DOWN_R0) | second_q;
  assign last_address   = address_q == (descending ? FIRST_ADDRESS : LAST_ADDRESS);
  assign clear_end      = (state_q == MAP_CLEAR) & (address_q == LAST_ADDRESS);
  assign march_end      = (state_q == MAP_MARCH) & (element_q == DOWN_R0) & last_address;

  // A start is taken in clear or ready; one during a drain or a run is ignored
  assign start_taken = mbist_start & ((state_q == MAP_CLEAR) | (state_q == MAP_READY));

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next = state_q;
    case (state_q)
      MAP_CLEAR: begin
        if (address_q == LAST_ADDRESS && (pending_q || mbist_start))
          state_next = MAP_DRAIN;
        else if (address_q == LAST_ADDRESS)
          state_next = MAP_READY;
      end
      MAP_READY: begin
        if (mbist_start)
          state_next = MAP_DRAIN;
      end
      MAP_DRAIN: begin
        if (idle && !update_ready)
          state_next = MAP_MARCH;
      end
      default: begin
        if (march_end)
          state_next = MAP_CLEAR;
      end
    endcase
  end

  assign open_next = state_next == MAP_READY;

  // Map updates are taken while the partition drains, so that a host that
  // keeps its completions waiting never holds up the sequencer. The update
  // port closes once the drain is complete, and the march starts a cycle
  // later, when no update can have been accepted in the meantime.
  assign map_open_next = (state_next == MAP_READY) | ((state_next == MAP_DRAIN) & ~idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= MAP_CLEAR;
      element_q    <= UP_W0;
      second_q     <= 1'b0;
      address_q    <= FIRST_ADDRESS;
      after_test_q <= 1'b0;
      pending_q    <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      state_q <= state_next;
      ready_q <= open_next;

      if (state_next == MAP_DRAIN)
        pending_q <= 1'b0;
      else if (state_q == MAP_CLEAR && mbist_start)
        pending_q <= 1'b1;

      if (clear_end)
        after_test_q <= 1'b0;
      else if (march_end)
        after_test_q <= 1'b1;

      case (state_q)
        MAP_CLEAR: begin
          address_q <= address_q + 1'b1;
        end
        MAP_DRAIN: begin
          element_q <= UP_W0;
          second_q  <= 1'b0;
          address_q <= FIRST_ADDRESS;
        end
        MAP_MARCH: begin
          if (!last_operation) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (march_end)
              address_q <= FIRST_ADDRESS;
            else if (last_address) begin
              element_q <= element_q + 1'b1;
              address_q <= (element_q >= UP_R1_W0) ? LAST_ADDRESS : FIRST_ADDRESS;
            end else if (descending)
              address_q <= address_q - 1'b1;
            else
              address_q <= address_q + 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM controls
  // ---------------------------------------------------------------------------

  // The clear writes zero with the same address counter
  assign test_active  = (state_q == MAP_CLEAR) | (state_q == MAP_MARCH);
  assign test_write   = (state_q == MAP_CLEAR) | ~march_read;
  assign test_address = address_q;
  assign test_pattern = (state_q == MAP_MARCH) & write_ones;

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  // Read words land in the P3 buffer on the next edge and are compared from
  // there, to keep the SRAM outputs lightly loaded
  logic mismatch;

  assign test_capture = read_q;
  assign mismatch     = (test_word0 != {WORD_W{check_expect_q}}) | (test_word1 != {WORD_W{check_expect_q}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q         <= 1'b0;
      read_expect_q  <= 1'b0;
      check_q        <= 1'b0;
      check_expect_q <= 1'b0;
    end else begin
      read_q         <= (state_q == MAP_MARCH) & march_read;
      read_expect_q  <= expect_ones;
      check_q        <= read_q;
      check_expect_q <= read_expect_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q  <= 1'b0;
      fail_q  <= 1'b0;
      empty_q <= 1'b0;
    end else begin
      if (start_taken) begin
        done_q <= 1'b0;
        fail_q <= 1'b0;
      end else begin
        if (clear_end && after_test_q)
          done_q <= 1'b1;
        if (check_q && mismatch)
          fail_q <= 1'b1;
      end

      if (clear_end)
        empty_q <= 1'b1;
      else if (update_accept)
        empty_q <= 1'b0;
    end
  end

  assign mbist_done = done_q;
  assign mbist_fail = fail_q;
  assign map_ready  = ready_q;
  assign map_empty  = empty_q;

endmodule
