// Search engine of one rule group.
// A key is registered at slice edge 0, its chunks are stored and its root
// path enters level 0 at edge 1. Paths then move through eight level stages
// and the leaf stage, pruned by the leaf broadcast, until the key's collect
// edge, and the result leaves at slice edge 40.
module acl_slice
  import acl_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         key_valid,
  input  logic [TS_BITS-1:0]           key_ts,
  input  logic [KEY_BITS-1:0]          key_data,

  input  logic                         wr_valid,
  input  logic [BANK_BITS-1:0]         wr_bank,
  input  logic [ADDR_BITS-1:0]         wr_addr,
  input  logic [NODE_BITS-1:0]         wr_data,

  output logic                         res_valid,
  output logic                         res_hit,
  output logic                         res_timeout,
  output logic [PRIO_BITS-1:0]         res_priority,
  output logic [ACTION_BITS-1:0]       res_action,

  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  logic                   key_clk;
  logic                   key_taken;
  logic [TS_BITS-1:0]     key_taken_ts;
  logic [KEY_BITS-1:0]    key_taken_data;
  logic [SLOT_BITS-1:0]   key_slot;

  logic                   write_clk;
  logic                   write_taken;
  logic [BANK_BITS-1:0]   write_bank;
  logic [ADDR_BITS-1:0]   write_addr;
  logic [NODE_BITS-1:0]   write_data;
  logic [STAGES-1:0]      table_write;
  logic                   register_write;

  logic [TS_BITS-1:0]     now;
  logic [TS_BITS-1:0]     now_next;
  logic [ADDR_BITS:0]     root_count;
  logic [TS_BITS-1:0]     budget_next;
  logic                   retire_valid [STAGES];
  logic [TS_BITS-1:0]     retire_ts [STAGES];
  logic [TS_BITS-1:0]     stale_ts [STAGES];
  logic [TS_BITS-1:0]     reader_stale_ts [STAGES];

  logic                   push_request [STAGES];
  logic                   push_valid [STAGES];
  token_t                 push_token [STAGES];
  broadcast_t             broadcast [STAGES];
  logic [ACTION_BITS-1:0] broadcast_action;
  logic [STAGES-1:0]      stage_timeout;

  logic                   timeout_write;
  logic [SLOT_BITS-1:0]   timeout_slot;
  logic                   timeout_value;
  logic [SLOT_BITS-1:0]   read_slot;
  logic                   read_hit;
  logic [PRIO_BITS-1:0]   read_prio;
  logic [ACTION_BITS-1:0] read_action;
  logic                   read_timeout;

  // key input register
  acl_clock_gate u_key_gate (
    .clk     (clk),
    .enable  (key_valid),
    .scan_en (scan_en),
    .gclk    (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_taken_ts <= key_ts;
    key_taken_data <= key_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_taken <= 1'b0;
    end else begin
      key_taken <= key_valid;
    end
  end

  assign key_slot = key_taken_ts[TS_BITS-1:1];

  // table write input register
  acl_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wr_valid),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= wr_bank;
    write_addr <= wr_addr;
    write_data <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_taken <= 1'b0;
    end else begin
      write_taken <= wr_valid;
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_write
    assign table_write[stage] = write_taken && write_bank == stage;
  end

  assign register_write = write_taken && write_bank == REG_BANK;

  // The counter follows the timestamps of the keys, so it always names the
  // current slice edge in the top's timestamp space.
  assign now_next = key_taken ? key_taken_ts + 1'b1 : now + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now_next;
    end
  end

  acl_slice_registers u_registers (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (register_write),
    .write_addr (write_addr),
    .write_data (write_data[ADDR_BITS:0]),
    .key_taken  (key_taken),
    .root_count (root_count),
    .budget_next (budget_next)
  );

  // We give up a path at level L once its key's age reaches
  // budget - 3 * (9 - L), since from there it cannot reach a leaf hit before
  // the collect edge at three edges a level (the reader gets one edge more).
  // This also drops late paths that might still finish, because at full key
  // rate a bank never idles and a backlog only clears by dropping work.
  // The limits are registered from the budget that holds after the edge, so
  // a key taken just before a budget change gets the new limits at once.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stale
    always_ff @(posedge clk) begin
      stale_ts[stage] <= now_next - budget_next + TS_BITS'(3 * (STAGES - stage));
      reader_stale_ts[stage] <= now_next - budget_next + TS_BITS'(3 * (STAGES - stage) - 1);
    end
  end

  // root path
  assign push_request[0] = key_taken;
  assign push_valid[0] = key_taken && root_count != '0;
  assign push_token[0] = '{ts: key_taken_ts, addr: '0, count: COUNT_BITS'(root_count - 1'b1),
                           bound: '1, best: '0};

  // levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    acl_level_stage #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_stage (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .push_request  (push_request[level]),
      .push_valid    (push_valid[level]),
      .push_token    (push_token[level]),
      .child_request (push_request[level+1]),
      .child_valid   (push_valid[level+1]),
      .child_token   (push_token[level+1]),
      .broadcast     (broadcast[level]),
      .retire_valid  (retire_valid[level]),
      .retire_ts     (retire_ts[level]),
      .stale_ts      (stale_ts[level]),
      .reader_stale_ts (reader_stale_ts[level]),
      .key_write     (key_taken),
      .key_slot      (key_slot),
      .key_chunk     (key_taken_data[KEY_BITS-1-CHUNK_BITS*level -: CHUNK_BITS]),
      .table_write   (table_write[level]),
      .table_addr    (write_addr),
      .table_data    (write_data),
      .timeout       (stage_timeout[level])
    );
  end

  // leaf
  acl_leaf_stage #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_leaf (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push_request     (push_request[LEAF_STAGE]),
    .push_valid       (push_valid[LEAF_STAGE]),
    .push_token       (push_token[LEAF_STAGE]),
    .broadcast        (broadcast),
    .broadcast_action (broadcast_action),
    .retire_valid     (retire_valid[LEAF_STAGE]),
    .retire_ts        (retire_ts[LEAF_STAGE]),
    .stale_ts         (stale_ts[LEAF_STAGE]),
    .reader_stale_ts  (reader_stale_ts[LEAF_STAGE]),
    .key_write        (key_taken),
    .key_slot         (key_slot),
    .table_write      (table_write[LEAF_STAGE]),
    .table_addr       (write_addr),
    .table_data       (write_data[RULE_BITS-1:0]),
    .timeout          (stage_timeout[LEAF_STAGE])
  );

  // results
  acl_slot_table u_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (key_taken),
    .clear_slot    (key_slot),
    .hit           (broadcast[LEAF_STAGE].valid),
    .hit_slot      (broadcast[LEAF_STAGE].ts[TS_BITS-1:1]),
    .hit_prio      (broadcast[LEAF_STAGE].prio),
    .hit_action    (broadcast_action),
    .timeout_write (timeout_write),
    .timeout_slot  (timeout_slot),
    .timeout_value (timeout_value),
    .read_slot     (read_slot),
    .read_hit      (read_hit),
    .read_prio     (read_prio),
    .read_action   (read_action),
    .read_timeout  (read_timeout)
  );

  acl_result_collect u_collect (
    .clk           (clk),
    .rst_n         (rst_n),
    .key_taken     (key_taken),
    .now_next      (now_next),
    .budget_next   (budget_next),
    .stage_retire_valid (retire_valid),
    .stage_retire_ts (retire_ts),
    .stage_timeout (stage_timeout),
    .timeout_write (timeout_write),
    .timeout_slot  (timeout_slot),
    .timeout_value (timeout_value),
    .read_slot     (read_slot),
    .read_hit      (read_hit),
    .read_prio     (read_prio),
    .read_action   (read_action),
    .read_timeout  (read_timeout),
    .res_valid     (res_valid),
    .res_hit       (res_hit),
    .res_timeout   (res_timeout),
    .res_priority  (res_priority),
    .res_action    (res_action)
  );

  // The flow stitches the scan chains into the netlist.
  assign scan_out = '0;

endmodule
