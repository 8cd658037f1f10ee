// -----------------------------------------------------------------------------
// dcu_clk_rst.sv : clock gates, scan clock pulses and reset synchronizers
// -----------------------------------------------------------------------------

module dcu_clk_rst
  import dcu_pkg::*;
#(
  localparam int GROUPS = NUM_CHANNELS
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              axi_rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  output logic [GROUPS-1:0] group_clk,
  output logic              axi_clk,
  output logic              axi_midpoint,
  output logic              core_rst_n_sync,
  output logic              top_rst_n,
  output logic              axi_rst_n_sync
);

  localparam int CAPTURE_SETTLE = 8;
  localparam int CAPTURE_PULSES = 2;
  localparam int CAPTURE_WINDOW = 2 * CAPTURE_PULSES - 1;
  localparam int SHIFT_PERIOD   = 5;

  typedef enum logic [2:0] {
    TEST_SHIFT,
    TEST_CAPTURE_SETTLE,
    TEST_CAPTURE_PULSE,
    TEST_CAPTURE_HOLD,
    TEST_SHIFT_SETTLE
  } test_state_t;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  dcu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // Clocked by core_clk although its loads are on axi_clk, a gated core_clk
  logic axi_rst_n_stage;

  dcu_reset_sync u_axi_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n_stage)
  );

  // Both resets held
  logic       both_held;
  logic [2:0] held_q;
  logic       phase_set;

  assign both_held = !core_rst_n_sync && !axi_rst_n_stage;
  assign phase_set = held_q[0] && !both_held;

  always_ff @(posedge core_clk) begin
    held_q <= {held_q[1:0], both_held};
  end

  // After both resets were held, the AXI logic stays in reset for three more
  // cycles, so that it sees an axi_clk edge from the phase set below
  assign axi_rst_n_sync = axi_rst_n_stage && (test_mode || !(|held_q));

  // Top logic takes the reset one stage later, in step with the partitions
  logic top_rst_stage;

  always_ff @(posedge core_clk) begin
    top_rst_stage <= core_rst_n_sync;
  end

  assign top_rst_n = test_mode ? core_rst_n_sync : top_rst_stage;

  // ---------------------------------------------------------------------------
  // Shift pulse counter
  // ---------------------------------------------------------------------------

  logic [2:0] shift_count;

  always_ff @(posedge core_clk) begin
    if (!test_mode || shift_count >= 3'(SHIFT_PERIOD - 1)) begin
      shift_count <= '0;
    end else begin
      shift_count <= shift_count + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture controller
  // ---------------------------------------------------------------------------

  logic        scan_en_sync;
  test_state_t test_state;
  logic [2:0]  test_timer;

  dcu_sync #(
    .WIDTH (1)
  ) u_scan_en_sync (
    .clk (core_clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!test_mode) begin
      test_state <= TEST_SHIFT;
      test_timer <= '0;
    end else begin
      case (test_state)
        TEST_SHIFT: begin
          test_timer <= '0;
          if (!scan_en_sync) begin
            test_state <= TEST_CAPTURE_SETTLE;
          end
        end
        TEST_CAPTURE_SETTLE: begin
          test_timer <= test_timer + 1'b1;
          if (test_timer == 3'(CAPTURE_SETTLE - 1)) begin
            test_state <= TEST_CAPTURE_PULSE;
            test_timer <= '0;
          end
        end
        TEST_CAPTURE_PULSE: begin
          test_timer <= test_timer + 1'b1;
          if (test_timer == 3'(CAPTURE_WINDOW - 1)) begin
            test_state <= TEST_CAPTURE_HOLD;
            test_timer <= '0;
          end
        end
        TEST_CAPTURE_HOLD: begin
          if (scan_en_sync) begin
            test_state <= TEST_SHIFT_SETTLE;
          end
        end
        TEST_SHIFT_SETTLE: begin
          test_timer <= test_timer + 1'b1;
          if (test_timer == 3'(CAPTURE_SETTLE - 1)) begin
            test_state <= TEST_SHIFT;
            test_timer <= '0;
          end
        end
        default: begin
          test_state <= TEST_SHIFT;
          test_timer <= '0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Gate enables
  // ---------------------------------------------------------------------------

  logic              shifting;
  logic              group_capturing;
  logic              axi_capturing;
  logic              func_clocks;
  logic [GROUPS-1:0] shift_pulse;
  logic              group_capture_pulse;
  logic              axi_capture_pulse;
  logic              axi_toggle;
  logic [GROUPS-1:0] group_enable;
  logic              axi_enable;

  assign shifting        = test_mode && (test_state == TEST_SHIFT) && scan_en_sync;
  assign group_capturing = (test_state == TEST_CAPTURE_PULSE) && (test_timer < 3'(CAPTURE_PULSES));

  // The axi gate pulses on every second cycle of the capture window, because
  // the AXI logic is timed for a 2.0 ns period in capture as well
  assign axi_capturing = (test_state == TEST_CAPTURE_PULSE) && !test_timer[0];

  always_ff @(posedge core_clk) begin
    func_clocks         <= !test_mode;
    group_capture_pulse <= group_capturing;
    axi_capture_pulse   <= axi_capturing;
    for (int g = 0; g < GROUPS; g++) begin
      shift_pulse[g] <= shifting && (shift_count == 3'(g));
    end
  end

  // The divider has no reset of its own, because a reset that stops it would
  // stop the AXI clock. Its phase is set in the cycle after both resets were
  // held, by holding it low once, which can only lengthen one period.
  always_ff @(posedge core_clk) begin
    if (test_mode) begin
      axi_toggle <= 1'b0;
    end else begin
      axi_toggle <= !axi_toggle && !phase_set;
    end
  end

  // Every scan flop sees the scan_en pin at once but the controller sees it
  // two cycles late, so each test pulse is qualified with the raw pin to keep
  // a shift pulse from capturing out of turn after the pin falls.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_enable[g] = func_clocks
                     || (shift_pulse[g] && scan_en)
                     || (group_capture_pulse && !scan_en);
    end
  end

  assign axi_enable = axi_toggle
                   || (shift_pulse[0] && scan_en)
                   || (axi_capture_pulse && !scan_en);

  // Core logic acts on AXI requests only at the edge between two axi_clk
  // edges, and not while the AXI logic is held in reset after both resets
  assign axi_midpoint = !axi_toggle && !axi_capture_pulse && !(|held_q);

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // Test enables are tied low, because shift and capture pulses come from the
  // enables themselves
  dcu_clock_gate u_axi_gate (
    .clk         (core_clk),
    .enable      (axi_enable),
    .test_enable (1'b0),
    .gated_clk   (axi_clk)
  );

  dcu_clock_gate u_group_gate0 (
    .clk         (core_clk),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[0])
  );

  dcu_clock_gate u_group_gate1 (
    .clk         (core_clk),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[1])
  );

  dcu_clock_gate u_group_gate2 (
    .clk         (core_clk),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[2])
  );

  dcu_clock_gate u_group_gate3 (
    .clk         (core_clk),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (group_clk[3])
  );

endmodule
