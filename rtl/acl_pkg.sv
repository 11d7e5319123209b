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

  // APB register map
  localparam int APB_ADDR_BITS = 12;
  localparam int APB_DATA_BITS = 32;
  localparam logic [APB_ADDR_BITS-1:0] APB_ID = 12'h000;
  localparam logic [APB_ADDR_BITS-1:0] APB_STATUS = 12'h004;
  localparam logic [APB_ADDR_BITS-1:0] APB_WDATA_LO = 12'h008;
  localparam logic [APB_ADDR_BITS-1:0] APB_WDATA_HI = 12'h00C;
  localparam logic [APB_ADDR_BITS-1:0] APB_WTARGET = 12'h010;
  localparam int REVISION_BITS = 8;
  localparam logic [APB_DATA_BITS-REVISION_BITS-1:0] ID_PREFIX = 24'h41434C;
  localparam logic [REVISION_BITS-1:0] REVISION = 8'h02;

  // WTARGET fields
  localparam int TARGET_BITS = 16;
  localparam int SLICE_INDEX_BITS = 3;
  localparam int TARGET_BANK_LSB = 8;
  localparam int TARGET_SLICE_LSB = 12;
  localparam int TARGET_ALL_BIT = 15;

  // tag store entry as it moves east
  typedef struct packed {
    logic valid;
    logic searched;
    logic [TAG_BITS-1:0] tag;
  } tag_entry_t;

  // slice search stages
  localparam int STAGES = LEVELS + 1;
  localparam int LEAF_STAGE = LEVELS;
  localparam int RESULT_AGE = SLICE_LATENCY - 1;

  // path token
  typedef struct packed {
    logic [TS_BITS-1:0] ts;
    logic [ADDR_BITS-1:0] addr;
    logic [COUNT_BITS-1:0] count;
    logic [PRIO_BITS-1:0] bound;
    logic [PRIO_BITS-1:0] best;
  } token_t;

  // leaf hit as seen by every path holder
  typedef struct packed {
    logic valid;
    logic [TS_BITS-1:0] ts;
    logic [PRIO_BITS-1:0] prio;
  } broadcast_t;

endpackage
