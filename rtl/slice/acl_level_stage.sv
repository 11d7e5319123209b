// One trie level: fan-out queue, visit control, key chunks and node bank.
// A path is read in its issue cycle and the edge word is compared with the
// key chunk in the next, where a matching edge that can still win pushes its
// child straight into the next level's queue.
module acl_level_stage
  import acl_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push_request,
  input  logic                  push_valid,
  input  token_t                push_token,

  output logic                  child_request,
  output logic                  child_valid,
  output token_t                child_token,

  input  broadcast_t            broadcast,
  input  logic                  retire_valid,
  input  logic [TS_BITS-1:0]    retire_ts,
  input  logic [TS_BITS-1:0]    stale_ts,
  input  logic [TS_BITS-1:0]    reader_stale_ts,

  input  logic                  key_write,
  input  logic [SLOT_BITS-1:0]  key_slot,
  input  logic [CHUNK_BITS-1:0] key_chunk,

  input  logic                  table_write,
  input  logic [ADDR_BITS-1:0]  table_addr,
  input  logic [NODE_BITS-1:0]  table_data,

  output logic                  timeout
);

  logic                  head_valid;
  token_t                head_token;
  logic                  pull;
  logic                  full;
  logic                  stale_drop;
  logic                  queue_alive;

  logic                  read;
  logic [ADDR_BITS-1:0]  read_addr;
  logic [SLOT_BITS-1:0]  read_slot;
  logic                  eval_stop;
  logic                  eval_valid;
  logic                  eval_live;
  logic [TS_BITS-1:0]    eval_ts;
  logic [PRIO_BITS-1:0]  eval_best;
  logic                  chunk_load;
  logic                  reader_lost;
  logic                  reader_stale;
  logic [SLOT_BITS-1:0]  reader_slot;
  logic                  visit_alive;
  logic                  lost;

  logic [CHUNK_BITS-1:0] read_chunk;
  logic [CHUNK_BITS-1:0] eval_chunk;
  logic [NODE_BITS-1:0]  word;

  logic [CHUNK_BITS-1:0] edge_value;
  logic [CHUNK_BITS-1:0] edge_mask;
  logic [PRIO_BITS-1:0]  edge_bound;
  logic                  edge_valid;
  logic                  edge_match;
  logic                  edge_wins;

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
    .broadcast    (broadcast),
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
    .broadcast    (broadcast),
    .retire_valid (retire_valid),
    .retire_ts    (retire_ts),
    .stale_ts     (stale_ts),
    .reader_stale_ts (reader_stale_ts),
    .stall        (table_write),
    .read         (read),
    .read_addr    (read_addr),
    .read_slot    (read_slot),
    .eval_stop    (eval_stop),
    .eval_valid   (eval_valid),
    .eval_live    (eval_live),
    .eval_ts      (eval_ts),
    .eval_best    (eval_best),
    .chunk_load   (chunk_load),
    .reader_lost  (reader_lost),
    .reader_stale (reader_stale),
    .reader_slot  (reader_slot),
    .retire_alive (visit_alive)
  );

  // key chunk for the evaluate cycle
  acl_chunk_store u_chunks (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (key_write),
    .write_slot  (key_slot),
    .write_chunk (key_chunk),
    .read_slot   (read_slot),
    .read_chunk  (read_chunk)
  );

  always_ff @(posedge clk) begin
    if (chunk_load) begin
      eval_chunk <= read_chunk;
    end
  end

  // node bank
  acl_node_bank u_bank (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (table_write || read),
    .write      (table_write),
    .addr       (table_write ? table_addr : read_addr),
    .write_data (table_data),
    .read_data  (word)
  );

  // evaluate
  assign edge_value = word[EDGE_VALUE_LSB +: CHUNK_BITS];
  assign edge_mask = word[EDGE_MASK_LSB +: CHUNK_BITS];
  assign edge_bound = word[EDGE_BOUND_LSB +: PRIO_BITS];
  assign edge_valid = word[EDGE_VALID_BIT];

  assign edge_match = ((eval_chunk ^ edge_value) & edge_mask) == '0;
  // The best so far settles from registers before the word arrives, so a
  // single compare follows the bank.
  assign edge_wins = edge_bound > eval_best;
  assign eval_stop = !edge_valid || !edge_wins;

  assign child_request = eval_valid;
  assign child_valid = eval_live && edge_valid && edge_match && edge_wins;
  assign child_token = '{ts: eval_ts, addr: word[EDGE_CHILD_ADDR_LSB +: ADDR_BITS],
                         count: word[EDGE_CHILD_COUNT_LSB +: COUNT_BITS], bound: edge_bound, best: eval_best};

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
