// Issue side of one search stage: picks the path to read, prunes it, and
// runs multi-word visits. The reader register holds a visit that still has
// words to read and takes priority over the queue head. A path whose bound no
// longer beats its key's best is dropped without a read, and the evaluate
// cycle can stop a visit, which also squashes the read issued behind it.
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
  output logic                 eval_load,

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

  token_t               selected;
  logic                 selected_valid;
  logic                 selected_snoop;
  logic [PRIO_BITS-1:0] selected_best;
  logic                 selected_retire;
  logic                 selected_stale;
  logic                 selected_wins;
  logic                 selected_ready;
  logic                 prune;
  logic                 stop_visit;
  logic                 reader_keep;
  logic                 eval_retire;
  token_t               advanced;

  // selection
  assign selected = reader_valid ? reader : head_token;
  assign selected_valid = reader_valid || head_valid;

  // prune check
  assign selected_snoop = broadcast.valid && selected.ts == broadcast.ts;
  assign selected_best = selected_snoop ? broadcast.prio : selected.best;
  assign selected_retire = retire_valid && selected.ts == retire_ts;
  assign selected_stale = selected.ts == (reader_valid ? reader_stale_ts : stale_ts);
  assign selected_wins = selected_snoop ? (selected.bound > broadcast.prio) : (selected.bound > selected.best);
  assign selected_ready = selected_valid && !selected_retire && !selected_stale && !stall;

  assign read = selected_ready && selected_wins;
  assign prune = selected_ready && !selected_wins;
  assign read_addr = selected.addr;
  assign read_slot = selected.ts[TS_BITS-1:1];

  // A live head is always read or pruned when the reader is idle and the bank
  // is free, so the queue frees its head without waiting for the prune check.
  assign pull = !reader_valid && !stall;

  // reader
  assign stop_visit = eval_valid && eval_more && eval_stop;
  assign reader_keep = reader_valid && !selected_retire && !selected_stale && !prune;

  assign advanced = '{ts: selected.ts, addr: selected.addr + 1'b1, count: selected.count - 1'b1,
                      bound: selected.bound, best: selected_best};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_valid <= 1'b0;
    end else if (stop_visit) begin
      reader_valid <= 1'b0;
    end else if (read) begin
      reader_valid <= selected.count != '0;
    end else begin
      reader_valid <= reader_keep;
    end
  end

  // The reader loads on every path that passes the early checks, read or
  // pruned, so its enable stays off the prune compare. A pruned path leaves
  // the reader invalid.
  always_ff @(posedge clk) begin
    if (selected_ready) begin
      reader <= advanced;
    end else if (reader_valid) begin
      reader.best <= selected_best;
    end
  end

  // A stale reader loses its path unless the word under evaluation ends the
  // visit anyway, because then the words it would still read cannot matter.
  assign reader_lost = reader_valid && selected_stale && !selected_retire && !stop_visit;
  assign reader_stale = reader_valid && selected_stale;
  assign reader_slot = reader.ts[TS_BITS-1:1];

  // evaluate register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_valid <= 1'b0;
    end else begin
      eval_valid <= read && !stop_visit;
    end
  end

  always_ff @(posedge clk) begin
    if (selected_ready) begin
      eval_ts <= selected.ts;
      eval_best_held <= selected_best;
      eval_more <= selected.count != '0;
    end
  end

  assign eval_load = selected_ready;

  assign eval_snoop = broadcast.valid && eval_ts == broadcast.ts;
  assign eval_best = eval_snoop ? broadcast.prio : eval_best_held;
  assign eval_retire = eval_valid && retire_valid && eval_ts == retire_ts;
  assign eval_live = eval_valid && !eval_retire;

  assign retire_alive = (reader_valid && selected_retire) || eval_retire;

endmodule
