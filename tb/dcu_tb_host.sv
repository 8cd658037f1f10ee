// -----------------------------------------------------------------------------
// dcu_tb_host.sv : host port agent for the top testbench
// -----------------------------------------------------------------------------

module dcu_tb_host (
  input  logic        clk,
  input  logic        enable,
  input  logic [7:0]  issue_percent,
  input  logic [23:0] base_block,
  input  logic [63:0] slot_mask,
  input  logic [63:0] write_mask,
  input  logic [7:0]  write_percent,
  input  logic [1:0]  pattern,
  input  logic        in_turn,
  input  logic [15:0] error_period,
  input  logic [31:0] issue_limit,
  input  logic [5:0]  error_slot,
  input  logic [7:0]  ready_percent,
  input  logic        cpl_hold,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [51:0] req_addr,
  output logic [15:0] req_tag,
  output logic [3:0]  req_opcode,
  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [15:0] cpl_tag,
  input  logic [1:0]  cpl_status,

  output logic [31:0] issued,
  output logic [31:0] accepted,
  output logic [31:0] completed
);

  // ---------------------------------------------------------------------------
  // Address patterns
  // ---------------------------------------------------------------------------

  localparam logic [1:0] PATTERN_RANDOM     = 2'd0;
  localparam logic [1:0] PATTERN_SEQUENTIAL = 2'd1;
  localparam logic [1:0] PATTERN_STRIDE     = 2'd2;

  logic [15:0] next_tag;
  logic [27:0] offset;
  logic [15:0] since_error;
  logic [5:0]  last_slot;
  logic        request_fired;

  initial begin
    req_valid        = 1'b0;
    req_addr         = '0;
    req_tag          = '0;
    req_opcode       = '0;
    cpl_ready        = 1'b0;
    issued           = '0;
    accepted         = '0;
    completed        = '0;
    next_tag         = '0;
    offset           = '0;
    since_error      = '0;
    last_slot        = 6'd63;
    request_fired    = 1'b0;
  end

  // Uniform over the slots of the mask
  function automatic logic [5:0] pick_slot(input logic [63:0] mask);
    int choice;
    choice = $urandom_range(0, $countones(mask) - 1);
    for (int slot = 0; slot < 64; slot++) begin
      if (mask[slot]) begin
        if (choice == 0)
          return 6'(slot);
        choice--;
      end
    end
    return 6'd0;
  endfunction

  // Next slot of the mask above the last one taken, wrapping to the lowest
  function automatic logic [5:0] next_slot(input logic [63:0] mask, input logic [5:0] last);
    for (int step = 1; step <= 64; step++)
      if (mask[6'(int'(last) + step)])
        return 6'(int'(last) + step);
    return 6'd0;
  endfunction

  // ---------------------------------------------------------------------------
  // Handshakes seen at the edge
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    request_fired    <= req_valid && req_ready;
    if (req_valid && req_ready)
      accepted <= accepted + 1;
    if (cpl_valid && cpl_ready)
      completed <= completed + 1;
  end

  // ---------------------------------------------------------------------------
  // Request and completion drive
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    logic [5:0]  slot;
    logic        write;
    logic        forced;

    if (request_fired)
      req_valid = 1'b0;

    if (!req_valid && enable && slot_mask != '0 && (issue_limit == 0 || issued < issue_limit) &&
        $urandom_range(1, 100) <= issue_percent) begin
      forced = error_period != 0 && since_error + 16'd1 >= error_period;
      since_error = forced ? 16'd0 : since_error + 16'd1;
      if (forced)
        slot = error_slot;
      else if (in_turn)
        slot = next_slot(slot_mask, last_slot);
      else
        slot = pick_slot(slot_mask);
      last_slot = slot;
      write = forced || (write_mask[slot] && $urandom_range(1, 100) <= write_percent);

      case (pattern)
        PATTERN_SEQUENTIAL: offset = offset + 28'h40;
        PATTERN_STRIDE:     offset = offset + 28'h400;
        PATTERN_RANDOM:     offset = 28'($urandom());
        default:            offset = offset;
      endcase

      req_addr   = {base_block + 24'(slot), offset};
      req_tag    = next_tag;
      req_opcode = {write, 3'($urandom_range(0, 7))};
      req_valid  = 1'b1;
      next_tag   = next_tag + 16'd1;
      issued     = issued + 1;
    end

    if (!in_turn)
      last_slot = 6'd63;

    cpl_ready = !cpl_hold && $urandom_range(1, 100) <= ready_percent;
  end

endmodule
