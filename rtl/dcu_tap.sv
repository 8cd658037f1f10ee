// -----------------------------------------------------------------------------
// dcu_tap.sv : IEEE 1149.1 test access port with BIST registers
// -----------------------------------------------------------------------------

module dcu_tap
  import dcu_pkg::*;
(
  input  logic                 tck,
  input  logic                 trst_n,
  input  logic                 tms,
  input  logic                 tdi,
  output logic                 tdo,

  input  logic                 core_clk,
  output logic [NUM_HOSTS-1:0] mbist_start,
  input  logic [NUM_HOSTS-1:0] mbist_done,
  input  logic [NUM_HOSTS-1:0] mbist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1DC0_1001;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  // ---------------------------------------------------------------------------
  // TAP controller
  // ---------------------------------------------------------------------------

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update-IR and Update-DR latch on the falling edge of TCK in that state
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  // One shift register serves every data register, with tdi entering at the
  // top bit of the selected length
  logic [31:0]                  dr_shift;
  logic [NUM_HOSTS-1:0]         mbist_ctrl;
  logic [2*NUM_HOSTS-1:0]       status_sync;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_CTRL:   dr_shift <= 32'(mbist_ctrl);
        IR_MBIST_STATUS: dr_shift <= 32'(status_sync);
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_CTRL:   dr_shift[NUM_HOSTS-1:0] <= {tdi, dr_shift[NUM_HOSTS-1:1]};
        IR_MBIST_STATUS: dr_shift[2*NUM_HOSTS-1:0] <= {tdi, dr_shift[2*NUM_HOSTS-1:1]};
        default:         dr_shift[0] <= tdi;
      endcase
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_ctrl <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_ctrl <= '0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      mbist_ctrl <= dr_shift[NUM_HOSTS-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------

  always_ff @(negedge tck) begin
    if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------

  logic [NUM_HOSTS-1:0] ctrl_sync;
  logic [NUM_HOSTS-1:0] ctrl_seen;

  dcu_sync #(
    .WIDTH (NUM_HOSTS)
  ) u_ctrl_sync (
    .clk (core_clk),
    .d   (mbist_ctrl),
    .q   (ctrl_sync)
  );

  // Without a reset, a control bit left set starts nothing after a core reset
  always_ff @(posedge core_clk) begin
    ctrl_seen   <= ctrl_sync;
    mbist_start <= ctrl_sync & ~ctrl_seen;
  end

  dcu_sync #(
    .WIDTH (2 * NUM_HOSTS)
  ) u_status_sync (
    .clk (tck),
    .d   ({mbist_fail, mbist_done}),
    .q   (status_sync)
  );

endmodule
