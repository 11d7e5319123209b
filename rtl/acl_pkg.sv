// Sheridan-ACL shared sizes and word formats
package acl_pkg;

  localparam int KEY_BITS = 128;
  localparam int TAG_BITS = 12;
  localparam int TS_BITS = 6;
  localparam int SLOT_BITS = 5;
  localparam int SLOTS = 32;
  localparam int PRIO_BITS = 12;
  localparam int ACTION_BITS = 16;
  localparam int CHUNK_BITS = 16;
  localparam int LEVELS = 8;
  localparam int SLICES = 8;
  localparam int PAIRS = 4;
  localparam int ADDR_BITS = 8;
  localparam int COUNT_BITS = 8;
  localparam int BANK_BITS = 4;
  localparam int NODE_BITS = 64;
  localparam int RULE_BITS = 32;
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 6;

  // bank numbers
  localparam logic [BANK_BITS-1:0] RULE_BANK = 4'd8;
  localparam logic [BANK_BITS-1:0] REG_BANK = 4'd15;

  // bank 15 addresses
  localparam logic [ADDR_BITS-1:0] REG_ROOT_COUNT = 8'd0;
  localparam logic [ADDR_BITS-1:0] REG_BUDGET = 8'd1;

  // search budget
  localparam int BUDGET_RESET = 38;
  localparam int BUDGET_MIN = 2;
  localparam int BUDGET_IDLE_EDGES = 41;

  // fixed schedule
  localparam int SLICE_LATENCY = 40;
  localparam int TOP_LATENCY = 48;

  // edge word fields
  localparam int EDGE_VALUE_LSB = 0;
  localparam int EDGE_MASK_LSB = 16;
  localparam int EDGE_CHILD_ADDR_LSB = 32;
  localparam int EDGE_CHILD_COUNT_LSB = 40;
  localparam int EDGE_BOUND_LSB = 48;
  localparam int EDGE_VALID_BIT = 60;

  // rule word fields
  localparam int RULE_PRIO_LSB = 0;
  localparam int RULE_ACTION_LSB = 12;
  localparam int RULE_VALID_BIT = 28;

  // merged result as it moves along the spine
  typedef struct packed {
    logic valid;
    logic timeout;
    logic hit;
    logic [PRIO_BITS-1:0] prio;
    logic [ACTION_BITS-1:0] action;
  } result_t;

endpackage
