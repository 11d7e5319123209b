// Issue side of one search stage: picks the path to read, prunes it, and
// runs multi-word visits. The reader register holds a visit that still has
// words to read and takes priority over the queue head. A path whose bound no
// longer beats its key's best is dropped without a read. A word that stops
// its visit withholds the reader's next read, so the queue head can take the
// bank in that same cycle.
module acl_visit_control
  import acl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 head_valid,
  input  token_t               head_token,
  output logic                 pull,

  input  broadcast_t           broadcast,
  input  logic                 retire_valid,
  input  logic [TS_BITS-1:0]   retire_ts,
  input  logic [TS_BITS-1:0]   stale_ts,
  input  logic [TS_BITS-1:0]   reader_stale_ts,
  input  logic                 stall,

  output logic                 read,
  output logic [ADDR_BITS-1:0] read_addr,
  output logic [SLOT_BITS-1:0] read_slot,

  input  logic                 eval_stop,
  output logic                 eval_valid,
  output logic                 eval_live,
  output logic [TS_BITS-1:0]   eval_ts,
  output logic [PRIO_BITS-1:0] eval_best,
  output logic                 chunk_load,

  output logic                 reader_lost,
  output logic                 reader_stale,
  output logic [SLOT_BITS-1:0] reader_slot,
  output logic                 retire_alive
);

  logic                 reader_valid;
  token_t               reader;
  logic                 eval_more;
  logic                 eval_snoop;
  logic [PRIO_BITS-1:0] eval_best_held;

  logic                 reader_snoop;
  logic [PRIO_BITS-1:0] reader_best;
  logic                 reader_retire;
  logic                 reader_wins;
  logic                 reader_ready;
  logic                 reader_read;

  logic                 head_snoop;
  logic [PRIO_BITS-1:0] head_best;
  logic                 head_retire;
  logic                 head_stale;
  logic                 head_wins;
  logic                 head_ready;

  logic                 stop_visit;
  logic                 load;
  logic                 eval_retire;
  logic                 head_read;
  logic                 reader_more;
  logic                 head_more;
  token_t               reader_next;
  token_t               head_next;

  // reader checks
  assign reader_snoop = broadcast.valid && reader.ts == broadcast.ts;
  assign reader_best = reader_snoop ? broadcast.prio : reader.best;
  assign reader_retire = retire_valid && reader.ts == retire_ts;
  assign reader_stale = reader_valid && reader.ts == reader_stale_ts;
  assign reader_wins = reader_snoop ? (reader.bound > broadcast.prio) : (reader.bound > reader.best);
  assign reader_ready = reader_valid && !reader_retire && !reader_stale && !stall;

  // head checks
  assign head_snoop = broadcast.valid && head_token.ts == broadcast.ts;
  assign head_best = head_snoop ? broadcast.prio : head_token.best;
  assign head_retire = retire_valid && head_token.ts == retire_ts;
  assign head_stale = head_token.ts == stale_ts;
  assign head_wins = head_snoop ? (head_token.bound > broadcast.prio) : (head_token.bound > head_token.best);
  assign head_ready = head_valid && !head_retire && !head_stale && !stall;

  // issue
  // The reader reads only while its visit goes on. A word under evaluation
  // that stops the visit, or a pruned, stale or retired reader, hands the
  // cycle to the queue head unless a table write holds the bank, so a visit
  // costs one cycle a word it reads.
  assign stop_visit = eval_valid && eval_more && eval_stop;
  assign reader_read = reader_ready && reader_wins && !stop_visit;
  assign pull = !stall && !reader_read;

  assign head_read = head_ready && head_wins;
  assign read = reader_read || head_read;
  assign read_addr = reader_read ? reader.addr : head_token.addr;
  assign read_slot = head_token.ts[TS_BITS-1:1];

  // Both candidates' next reader values are formed ahead of the issue
  // decision, which then only selects one.
  assign reader_more = reader.count != '0;
  assign head_more = head_token.count != '0;
  assign reader_next = '{ts: reader.ts, addr: reader.addr + 1'b1, count: reader.count - 1'b1,
                         bound: reader.bound, best: reader_best};
  assign head_next = '{ts: head_token.ts, addr: head_token.addr + 1'b1, count: head_token.count - 1'b1,
                       bound: head_token.bound, best: head_best};

  // reader
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_valid <= 1'b0;
    end else if (reader_read) begin
      reader_valid <= reader_more;
    end else if (head_read) begin
      reader_valid <= head_more;
    end else begin
      reader_valid <= stall && reader_valid && !reader_retire && !reader_stale && !stop_visit;
    end
  end

  // The reader and evaluate registers load whenever either holder passes the
  // early checks, and the late issue decision only picks their data. The
  // reader's time stamp and bound keep their value when the reader reads, so
  // synthesis narrows their enable to the late decision.
  assign load = reader_ready || head_ready;

  always_ff @(posedge clk) begin
    if (load) begin
      reader <= reader_read ? reader_next : head_next;
    end else if (reader_valid) begin
      reader.best <= reader_best;
    end
  end

  // A stale reader loses its path unless the word under evaluation ends the
  // visit anyway, because then the words it would still read cannot matter.
  assign reader_lost = reader_stale && !reader_retire && !stop_visit;
  assign reader_slot = reader.ts[TS_BITS-1:1];

  // evaluate register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_valid <= 1'b0;
    end else begin
      eval_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      eval_ts <= reader_read ? reader.ts : head_token.ts;
      eval_best_held <= reader_read ? reader_best : head_best;
      eval_more <= reader_read ? reader_more : head_more;
    end
  end

  // The key chunk is read for the head alone, because a reading reader's
  // visit already has its chunk under evaluation. Its enable therefore holds
  // the late issue decision, as the head token's does through pull.
  assign chunk_load = head_ready && !reader_read;

  assign eval_snoop = broadcast.valid && eval_ts == broadcast.ts;
  assign eval_best = eval_snoop ? broadcast.prio : eval_best_held;
  assign eval_retire = eval_valid && retire_valid && eval_ts == retire_ts;
  assign eval_live = eval_valid && !eval_retire;

  assign retire_alive = (reader_valid && reader_retire) || eval_retire;

endmodule
