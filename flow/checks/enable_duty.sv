// Load-enable duty of registers that take every clock edge

`timescale 1ns/1ps

// One enable of one field. The enable is sampled beside the register, before
// the edge's updates land.
module duty_count #(
  parameter string CLOCK = "clk",
  parameter string KIND = "release",
  parameter string FIELD = "",
  parameter int    INDEX = -1,
  parameter int    BITS = 1,
  parameter string ENABLE = "1"
) (
  input logic clk,
  input logic rst_n,
  input logic enable
);

  longint  cycles = 0;
  longint  loads = 0;
  realtime first = 0.0;
  realtime last = 0.0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (cycles == 0) first = $realtime;
      last = $realtime;
      cycles++;
      if (enable) loads++;
    end
  end

  final begin
    if (INDEX < 0) begin
      $display("DUTY %m %s %s %s %0d %0d %0d %.3f %.3f %s", CLOCK, KIND, FIELD, BITS, cycles, loads, first, last, ENABLE);
    end else begin
      $display("DUTY %m %s %s %s[%0d] %0d %0d %0d %.3f %.3f %s", CLOCK, KIND, FIELD, INDEX, BITS, cycles, loads, first, last, ENABLE);
    end
  end

endmodule

// fan-out queue
module duty_queue
  import acl_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input logic             clk,
  input logic             rst_n,
  input logic             push_request,
  input logic             head_valid,
  input logic             head_free,
  input logic             head_snoop,
  input logic             ring_live,
  input logic             accept,
  input logic [DEPTH-1:0] valid,
  input logic [DEPTH-1:0] free_tail,
  input logic [DEPTH-1:0] snoop_hit
);

  logic head_fill;
  logic head_best;
  logic head_best_proposed;

  assign head_fill = head_free && (ring_live || push_request);
  assign head_best = head_free || head_snoop;
  assign head_best_proposed = head_fill || (head_valid && head_snoop);

  // head register
  duty_count #("clk", "release", "head_token.ts", -1, TS_BITS, "head_free") head_ts (clk, rst_n, head_free);
  duty_count #("clk", "release", "head_token.addr", -1, ADDR_BITS, "head_free") head_addr (clk, rst_n, head_free);
  duty_count #("clk", "release", "head_token.count", -1, COUNT_BITS, "head_free") head_count (clk, rst_n, head_free);
  duty_count #("clk", "release", "head_token.bound", -1, PRIO_BITS, "head_free") head_bound (clk, rst_n, head_free);
  duty_count #("clk", "release", "head_token.best", -1, PRIO_BITS, "head_free || head_snoop") head_best_now (clk, rst_n, head_best);
  duty_count #("clk", "release", "head_valid", -1, 1, "head_free") head_valid_now (clk, rst_n, head_free);

  duty_count #("clk", "proposed", "head_token.ts", -1, TS_BITS, "head_free && (ring_live || push_request)") head_ts_proposed (clk, rst_n, head_fill);
  duty_count #("clk", "proposed", "head_token.addr", -1, ADDR_BITS, "head_free && (ring_live || push_request)") head_addr_proposed (clk, rst_n, head_fill);
  duty_count #("clk", "proposed", "head_token.count", -1, COUNT_BITS, "head_free && (ring_live || push_request)") head_count_proposed (clk, rst_n, head_fill);
  duty_count #("clk", "proposed", "head_token.bound", -1, PRIO_BITS, "head_free && (ring_live || push_request)") head_bound_proposed (clk, rst_n, head_fill);
  duty_count #("clk", "proposed", "head_token.best", -1, PRIO_BITS, "head_free && (ring_live || push_request) || (head_valid && head_snoop)") head_best_next (clk, rst_n, head_best_proposed);

  // ring pointers
  duty_count #("clk", "release", "valid", -1, DEPTH, "1") valid_now (clk, rst_n, 1'b1);
  duty_count #("clk", "release", "oldest", -1, DEPTH, "1") oldest_now (clk, rst_n, 1'b1);
  duty_count #("clk", "release", "tail", -1, DEPTH, "accept") tail_now (clk, rst_n, accept);

  // ring entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic stored_load;
    logic best_load;
    logic best_proposed;

    assign stored_load = push_request && free_tail[i];
    assign best_load = free_tail[i] || snoop_hit[i];
    assign best_proposed = (push_request && free_tail[i]) || (valid[i] && snoop_hit[i]);

    duty_count #("clk", "gated", "stored_ts", i, TS_BITS, "push_request && free_tail[i]") stored_ts (clk, rst_n, stored_load);
    duty_count #("clk", "gated", "stored_addr", i, ADDR_BITS, "push_request && free_tail[i]") stored_addr (clk, rst_n, stored_load);
    duty_count #("clk", "gated", "stored_count", i, COUNT_BITS, "push_request && free_tail[i]") stored_count (clk, rst_n, stored_load);
    duty_count #("clk", "gated", "stored_bound", i, PRIO_BITS, "push_request && free_tail[i]") stored_bound (clk, rst_n, stored_load);
    duty_count #("clk", "release", "entry_best", i, PRIO_BITS, "free_tail[i] || snoop_hit[i]") best_now (clk, rst_n, best_load);
    duty_count #("clk", "proposed", "entry_best", i, PRIO_BITS, "(push_request && free_tail[i]) || (valid[i] && snoop_hit[i])") best_next (clk, rst_n, best_proposed);
  end

endmodule

// visit control
module duty_visit
  import acl_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic read,
  input logic reader_valid,
  input logic selected_ready
);

  logic reader_best;

  assign reader_best = selected_ready || reader_valid;

  // reader
  duty_count #("clk", "release", "reader.ts", -1, TS_BITS, "read") reader_ts (clk, rst_n, read);
  duty_count #("clk", "release", "reader.addr", -1, ADDR_BITS, "read") reader_addr (clk, rst_n, read);
  duty_count #("clk", "release", "reader.count", -1, COUNT_BITS, "read") reader_count (clk, rst_n, read);
  duty_count #("clk", "release", "reader.bound", -1, PRIO_BITS, "read") reader_bound (clk, rst_n, read);
  duty_count #("clk", "release", "reader.best", -1, PRIO_BITS, "1") reader_best_now (clk, rst_n, 1'b1);

  duty_count #("clk", "proposed", "reader.ts", -1, TS_BITS, "selected_ready") reader_ts_proposed (clk, rst_n, selected_ready);
  duty_count #("clk", "proposed", "reader.addr", -1, ADDR_BITS, "selected_ready") reader_addr_proposed (clk, rst_n, selected_ready);
  duty_count #("clk", "proposed", "reader.count", -1, COUNT_BITS, "selected_ready") reader_count_proposed (clk, rst_n, selected_ready);
  duty_count #("clk", "proposed", "reader.bound", -1, PRIO_BITS, "selected_ready") reader_bound_proposed (clk, rst_n, selected_ready);
  duty_count #("clk", "proposed", "reader.best", -1, PRIO_BITS, "selected_ready || reader_valid") reader_best_next (clk, rst_n, reader_best);

  // evaluate register
  duty_count #("clk", "release", "eval_ts", -1, TS_BITS, "1") eval_ts (clk, rst_n, 1'b1);
  duty_count #("clk", "release", "eval_best_held", -1, PRIO_BITS, "1") eval_best_held (clk, rst_n, 1'b1);
  duty_count #("clk", "release", "eval_more", -1, 1, "1") eval_more (clk, rst_n, 1'b1);

  duty_count #("clk", "proposed", "eval_ts", -1, TS_BITS, "selected_ready") eval_ts_proposed (clk, rst_n, selected_ready);
  duty_count #("clk", "proposed", "eval_best_held", -1, PRIO_BITS, "selected_ready") eval_best_held_proposed (clk, rst_n, selected_ready);
  duty_count #("clk", "proposed", "eval_more", -1, 1, "selected_ready") eval_more_proposed (clk, rst_n, selected_ready);

endmodule

// key chunk of the evaluate cycle
module duty_stage
  import acl_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic selected_ready
);

  duty_count #("clk", "release", "eval_chunk", -1, CHUNK_BITS, "1") eval_chunk (clk, rst_n, 1'b1);
  duty_count #("clk", "proposed", "eval_chunk", -1, CHUNK_BITS, "u_visit.selected_ready") eval_chunk_proposed (clk, rst_n, selected_ready);

endmodule

module duty_lost
  import acl_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  duty_count #("clk", "release", "flags", -1, SLOTS, "1") flags (clk, rst_n, 1'b1);

endmodule

// tag store
module duty_tag_store
  import acl_pkg::*;
(
  input logic               clk,
  input logic               rst_sync_n,
  input logic [TS_BITS-1:0] timestamp,
  input logic               accepted
);

  for (genvar index = 0; index < 2 ** TS_BITS; index++) begin : entry
    logic selected;
    logic payload_load;

    assign selected = timestamp == TS_BITS'(index);
    assign payload_load = selected && accepted;

    duty_count #("clk", "release", "entry_valid", index, 1, "selected") valid_load (clk, rst_sync_n, selected);
    duty_count #("clk", "gated", "payload", index, TAG_BITS + 1, "selected & accepted") payload (clk, rst_sync_n, payload_load);
  end

endmodule

// write launch
module duty_write_launch
  import acl_pkg::*;
(
  input logic clk,
  input logic rst_sync_n,
  input logic new_request,
  input logic launch
);

  duty_count #("clk", "release", "dropped", -1, 1, "new_request") dropped (clk, rst_sync_n, new_request);
  duty_count #("clk", "release", "write_valid", -1, SLICES, "1") write_valid (clk, rst_sync_n, 1'b1);
  duty_count #("clk", "gated", "write_bank", -1, BANK_BITS, "launch") write_bank (clk, rst_sync_n, launch);
  duty_count #("clk", "gated", "write_addr", -1, ADDR_BITS, "launch") write_addr (clk, rst_sync_n, launch);
  duty_count #("clk", "gated", "write_data", -1, NODE_BITS, "launch") write_data (clk, rst_sync_n, launch);

endmodule

// APB registers, on pclk
module duty_apb_regs
  import acl_pkg::*;
(
  input logic pclk,
  input logic preset_sync_n,
  input logic request,
  input logic acknowledge_seen,
  input logic start,
  input logic finish,
  input logic target_write,
  input logic staging_write,
  input logic select_lo,
  input logic select_hi,
  input logic held
);

  logic seen_load;
  logic request_load;
  logic dropped_load;
  logic low_load;
  logic high_load;

  assign seen_load = request && !acknowledge_seen;
  assign request_load = start || finish;
  assign dropped_load = target_write || finish;
  assign low_load = staging_write && select_lo && !held;
  assign high_load = staging_write && select_hi && !held;

  duty_count #("pclk", "release", "dropped_seen", -1, 1, "request && !acknowledge_seen") dropped_seen (pclk, preset_sync_n, seen_load);
  duty_count #("pclk", "release", "request", -1, 1, "start || finish") request_now (pclk, preset_sync_n, request_load);
  duty_count #("pclk", "release", "dropped", -1, 1, "target_write || finish") dropped (pclk, preset_sync_n, dropped_load);
  duty_count #("pclk", "release", "wdata_lo", -1, APB_DATA_BITS, "staging_write && select_lo && !held") wdata_lo (pclk, preset_sync_n, low_load);
  duty_count #("pclk", "release", "wdata_hi", -1, APB_DATA_BITS, "staging_write && select_hi && !held") wdata_hi (pclk, preset_sync_n, high_load);
  duty_count #("pclk", "release", "stage_target", -1, TARGET_BITS, "start") stage_target (pclk, preset_sync_n, start);

endmodule

// The ports take the names of the signals they watch, so that a name missing
// from the RTL stops the build instead of leaving an implicit net. Proposed
// enables are built from signals of releases 1.4.1 and 1.5, and a bind to a
// module that the level lacks is ignored.
bind acl_fanout_queue duty_queue #(.DEPTH(DEPTH)) duty (.*);
bind acl_visit_control duty_visit duty (.*);
bind acl_level_stage duty_stage duty (.clk, .rst_n, .selected_ready(u_visit.selected_ready));
bind acl_lost_flags duty_lost duty (.*);
bind acl_tag_store duty_tag_store duty (.*);
bind acl_write_launch duty_write_launch duty (.*);
bind acl_apb_regs duty_apb_regs duty (.*);
