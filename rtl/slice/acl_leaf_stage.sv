// Leaf stage: fan-out queue, visit control and rule list.
// A rule that beats its key's best is a hit. The hit is registered here and
// broadcast to every path holder of the slice in the next cycle, from one
// copy of the register for each stage. The slot table takes it from the
// leaf's own copy.
module acl_leaf_stage
  import acl_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   push_request,
  input  logic                   push_valid,
  input  token_t                 push_token,

  output broadcast_t             broadcast [STAGES],
  output logic [ACTION_BITS-1:0] broadcast_action,
  input  logic                   retire_valid,
  input  logic [TS_BITS-1:0]     retire_ts,
  input  logic [TS_BITS-1:0]     stale_ts,
  input  logic [TS_BITS-1:0]     reader_stale_ts,

  input  logic                   key_write,
  input  logic [SLOT_BITS-1:0]   key_slot,

  input  logic                   table_write,
  input  logic [ADDR_BITS-1:0]   table_addr,
  input  logic [RULE_BITS-1:0]   table_data,

  output logic                   timeout
);

  logic                   head_valid;
  token_t                 head_token;
  logic                   pull;
  logic                   full;
  logic                   stale_drop;
  logic                   queue_alive;

  logic                   read;
  logic [ADDR_BITS-1:0]   read_addr;
  logic                   eval_stop;
  logic                   eval_valid;
  logic                   eval_live;
  logic [TS_BITS-1:0]     eval_ts;
  logic [PRIO_BITS-1:0]   eval_best;
  logic                   reader_lost;
  logic                   reader_stale;
  logic [SLOT_BITS-1:0]   reader_slot;
  logic                   visit_alive;
  logic                   lost;

  logic [RULE_BITS-1:0]   word;
  logic [PRIO_BITS-1:0]   rule_prio;
  logic                   rule_valid;
  logic                   rule_wins;
  logic                   broadcast_clk;
  logic                   hit_next;

  // paths
  acl_fanout_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_request (push_request),
    .push_valid   (push_valid),
    .push_token   (push_token),
    .pull         (pull),
    .head_valid   (head_valid),
    .head_token   (head_token),
    .full         (full),
    .broadcast    (broadcast[LEAF_STAGE]),
    .retire_valid (retire_valid),
    .retire_ts    (retire_ts),
    .stale_ts     (stale_ts),
    .stale_drop   (stale_drop),
    .retire_alive (queue_alive)
  );

  acl_visit_control u_visit (
    .clk          (clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_token   (head_token),
    .pull         (pull),
    .broadcast    (broadcast[LEAF_STAGE]),
    .retire_valid (retire_valid),
    .retire_ts    (retire_ts),
    .stale_ts     (stale_ts),
    .reader_stale_ts (reader_stale_ts),
    .stall        (table_write),
    .read         (read),
    .read_addr    (read_addr),
    .read_slot    (),
    .eval_stop    (eval_stop),
    .eval_valid   (eval_valid),
    .eval_live    (eval_live),
    .eval_ts      (eval_ts),
    .eval_best    (eval_best),
    .chunk_load   (),
    .reader_lost  (reader_lost),
    .reader_stale (reader_stale),
    .reader_slot  (reader_slot),
    .retire_alive (visit_alive)
  );

  // rule list
  acl_rule_bank u_bank (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (table_write || read),
    .write      (table_write),
    .addr       (table_write ? table_addr : read_addr),
    .write_data (table_data),
    .read_data  (word)
  );

  // evaluate
  assign rule_prio = word[RULE_PRIO_LSB +: PRIO_BITS];
  assign rule_valid = word[RULE_VALID_BIT];
  assign rule_wins = rule_prio > eval_best;
  assign eval_stop = !rule_valid || !rule_wins;

  // broadcast
  assign hit_next = eval_live && rule_valid && rule_wins;

  acl_clock_gate u_broadcast_gate (
    .clk     (clk),
    .enable  (eval_valid),
    .scan_en (scan_en),
    .gclk    (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_action <= word[RULE_ACTION_LSB +: ACTION_BITS];
  end

  // The copies are equal in every cycle. Synthesis keeps them apart, so each
  // can be placed beside the stage it serves.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_broadcast
    logic                 hit;
    logic [TS_BITS-1:0]   hit_ts;
    logic [PRIO_BITS-1:0] hit_prio;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit <= 1'b0;
      end else begin
        hit <= hit_next;
      end
    end

    always_ff @(posedge broadcast_clk) begin
      hit_ts <= eval_ts;
      hit_prio <= rule_prio;
    end

    assign broadcast[stage] = '{valid: hit, ts: hit_ts, prio: hit_prio};
  end

  // lost paths
  acl_lost_flags u_lost (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (key_write),
    .clear_slot    (key_slot),
    .stale         (stale_drop),
    .stale_slot    (stale_ts[TS_BITS-1:1]),
    .reader        (reader_lost),
    .reader_stale  (reader_stale),
    .reader_slot   (reader_slot),
    .overflow      (push_valid && full),
    .overflow_request (push_request && full),
    .overflow_slot (push_token.ts[TS_BITS-1:1]),
    .read_slot     (retire_ts[TS_BITS-1:1]),
    .lost          (lost)
  );

  // collect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout <= 1'b0;
    end else begin
      timeout <= retire_valid && (queue_alive || visit_alive || lost);
    end
  end

endmodule
