// Fan-out queue of one search stage.
// The oldest path waits in a head register, so the issue check starts from
// flops. Younger paths sit in a ring in arrival order, whose head pointer
// rests on the oldest live entry and refills the head register through one
// mux. Every holder checks its own timestamp each cycle against the collected
// key, the stale limit and the leaf broadcast, so paths leave or raise their
// best anywhere in the queue without costing an issue cycle.
module acl_fanout_queue
  import acl_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               push_request,
  input  logic               push_valid,
  input  token_t             push_token,

  input  logic               pull,
  output logic               head_valid,
  output token_t             head_token,
  output logic               full,

  input  broadcast_t         broadcast,
  input  logic               retire_valid,
  input  logic [TS_BITS-1:0] retire_ts,
  input  logic [TS_BITS-1:0] stale_ts,
  output logic               stale_drop,
  output logic               retire_alive
);

  logic                            head_retire;
  logic                            head_stale;
  logic                            head_snoop;
  logic                            head_free;
  token_t                          ring_token;
  token_t                          refill_token;
  logic                            ring_live;
  logic                            take;
  logic                            bypass;
  logic                            head_load;

  logic [DEPTH-1:0]                valid;
  logic [DEPTH-1:0]                oldest;
  logic [DEPTH-1:0]                tail;
  logic [DEPTH-1:0][TS_BITS-1:0]   entry_ts;
  logic [DEPTH-1:0][ADDR_BITS-1:0] entry_addr;
  logic [DEPTH-1:0][COUNT_BITS-1:0] entry_count;
  logic [DEPTH-1:0][PRIO_BITS-1:0] entry_bound;
  logic [DEPTH-1:0][PRIO_BITS-1:0] entry_best;

  logic [DEPTH-1:0]                retire_hit;
  logic [DEPTH-1:0]                stale_hit;
  logic [DEPTH-1:0]                snoop_hit;
  logic [DEPTH-1:0]                live;
  logic [DEPTH-1:0]                free_tail;
  logic                            accept;
  logic [DEPTH-1:0]                oldest_stay;
  logic [DEPTH-1:0]                oldest_moved;
  logic [DEPTH-1:0]                oldest_pick;

  // Lowest set bit of request at or after the one-hot start, wrapping round.
  function automatic logic [DEPTH-1:0] first_from(
    input logic [DEPTH-1:0] request,
    input logic [DEPTH-1:0] start
  );
    logic [DEPTH-1:0] at_or_after;
    logic [DEPTH-1:0] upper;
    logic [DEPTH-1:0] pick;
    at_or_after[0] = start[0];
    for (int i = 1; i < DEPTH; i++) begin
      at_or_after[i] = at_or_after[i-1] | start[i];
    end
    upper = request & at_or_after;
    pick = (upper != '0) ? upper : request;
    return pick & (~pick + 1'b1);
  endfunction

  // head register checks
  assign head_retire = head_valid && retire_valid && head_token.ts == retire_ts;
  assign head_stale = head_valid && head_token.ts == stale_ts;
  assign head_snoop = broadcast.valid && head_token.ts == broadcast.ts;

  // ring checks
  for (genvar i = 0; i < DEPTH; i++) begin : g_check
    assign retire_hit[i] = valid[i] && retire_valid && entry_ts[i] == retire_ts;
    assign stale_hit[i] = valid[i] && entry_ts[i] == stale_ts;
    assign snoop_hit[i] = broadcast.valid && entry_ts[i] == broadcast.ts;
  end

  assign live = valid & ~retire_hit & ~stale_hit;
  assign stale_drop = head_stale || (|stale_hit);
  assign retire_alive = head_retire || (|retire_hit);

  // oldest ring entry, with its best as it will be after this cycle
  always_comb begin
    ring_token = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (oldest[i]) begin
        ring_token = '{ts: entry_ts[i], addr: entry_addr[i], count: entry_count[i],
                       bound: entry_bound[i], best: snoop_hit[i] ? broadcast.prio : entry_best[i]};
      end
    end
  end

  assign ring_live = |(live & oldest);

  // The head register is refilled from the ring, or straight from the push
  // when the ring holds nothing, so a path that finds its stage idle is read
  // in the cycle after its push.
  assign head_free = !head_valid || pull || head_retire || head_stale;
  assign take = head_free && ring_live;
  assign bypass = head_free && !ring_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= ring_live || (push_valid && !full);
    end
  end

  assign refill_token = ring_live ? ring_token : push_token;

  // The head register loads only when a token can arrive, from the ring or
  // from a request of the stage before, so an idle stage holds it still. The
  // request is early and the late push decision only sets head_valid, but
  // head_free is late, because pull follows the issue decision.
  assign head_load = head_free && (ring_live || push_request);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_token <= refill_token;
    end else if (head_valid && head_snoop) begin
      head_token.best <= broadcast.prio;
    end
  end

  // The next oldest entry is found from early state for both outcomes of the
  // issue check, which then only selects between them.
  assign oldest_stay = first_from(live, oldest);
  assign oldest_moved = first_from(live & ~oldest, oldest);
  assign oldest_pick = take ? oldest_moved : oldest_stay;

  // ring
  assign full = |(valid & tail);
  assign free_tail = tail & ~valid;
  assign accept = push_valid && !full && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      oldest <= DEPTH'(1);
      tail <= DEPTH'(1);
    end else begin
      valid <= (live & ~(oldest & {DEPTH{take}})) | (tail & {DEPTH{accept}});
      oldest <= (oldest_pick != '0) ? oldest_pick : tail;
      tail <= accept ? {tail[DEPTH-2:0], tail[DEPTH-1]} : tail;
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [TS_BITS-1:0]    stored_ts;
    logic [ADDR_BITS-1:0]  stored_addr;
    logic [COUNT_BITS-1:0] stored_count;
    logic [PRIO_BITS-1:0]  stored_bound;

    // The free tail entry takes every offered token, so the late push
    // decision only drives the valid bit and the tail pointer.
    acl_clock_gate u_gate (
      .clk     (clk),
      .enable  (push_request && free_tail[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_ts <= push_token.ts;
      stored_addr <= push_token.addr;
      stored_count <= push_token.count;
      stored_bound <= push_token.bound;
    end

    assign entry_ts[i] = stored_ts;
    assign entry_addr[i] = stored_addr;
    assign entry_count[i] = stored_count;
    assign entry_bound[i] = stored_bound;

    always_ff @(posedge clk) begin
      if (push_request && free_tail[i]) begin
        entry_best[i] <= push_token.best;
      end else if (valid[i] && snoop_hit[i]) begin
        entry_best[i] <= broadcast.prio;
      end
    end
  end

endmodule
