// -----------------------------------------------------------------------------
// dcu_pkg.sv : shared sizes and codes of the DCU
// -----------------------------------------------------------------------------

package dcu_pkg;

  // Topology
  localparam int NUM_HOSTS    = 8;
  localparam int NUM_CHANNELS = 4;

  // Host request fields
  localparam int HPA_W      = 52;
  localparam int HOST_TAG_W = 16;
  localparam int OPCODE_W   = 4;
  localparam int STATUS_W   = 2;

  // Block map and device address
  localparam int BLOCK_W     = 13;
  localparam int DEV_ADDR_W  = 41;
  localparam int MAP_INDEX_W = 11;
  localparam int WORD_ADDR_W = 8;
  localparam int WORD_W      = 64;
  localparam int ENTRY_W     = 16;

  // Outstanding table
  localparam int OT_DEPTH   = 96;
  localparam int OT_INDEX_W = $clog2(OT_DEPTH);

  // Crossbar
  localparam int XBAR_QUEUE_DEPTH    = 4;
  localparam int CREDITS_PER_CHANNEL = 4;

  // Scan chains
  localparam int PART_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS  = 37;
  localparam int SCAN_CHAINS      = NUM_HOSTS * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Completion status
  localparam logic [STATUS_W-1:0] STATUS_OK      = 2'd0;
  localparam logic [STATUS_W-1:0] STATUS_DECODE  = 2'd1;
  localparam logic [STATUS_W-1:0] STATUS_PROTECT = 2'd2;
  localparam logic [STATUS_W-1:0] STATUS_PARITY  = 2'd3;

endpackage
