// Collect and result output of the slice.
// Each key is retired at its collect edge: every stage kills the key's paths
// and reports whether any was alive or lost, and the stage reports are ORed
// one edge later. The result register reads the slot table 40 edges after
// the key, taking the collect straight from the OR when the budget is 38.
module acl_result_collect
  import acl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   key_taken,
  input  logic [TS_BITS-1:0]     now_next,
  input  logic [TS_BITS-1:0]     budget_next,

  output logic                   stage_retire_valid [STAGES],
  output logic [TS_BITS-1:0]     stage_retire_ts [STAGES],
  input  logic [STAGES-1:0]      stage_timeout,

  output logic                   timeout_write,
  output logic [SLOT_BITS-1:0]   timeout_slot,
  output logic                   timeout_value,

  output logic [SLOT_BITS-1:0]   read_slot,
  input  logic                   read_hit,
  input  logic [PRIO_BITS-1:0]   read_prio,
  input  logic [ACTION_BITS-1:0] read_action,
  input  logic                   read_timeout,

  output logic                   res_valid,
  output logic                   res_hit,
  output logic                   res_timeout,
  output logic [PRIO_BITS-1:0]   res_priority,
  output logic [ACTION_BITS-1:0] res_action
);

  localparam logic [TS_BITS-1:0] OUTPUT_AGE = TS_BITS'(RESULT_AGE);
  localparam int TS_MAX = (1 << TS_BITS) - 1;

  logic [RESULT_AGE:1]   age_valid;
  logic [TS_MAX:0]       taken;
  logic                  retire_next;
  logic [TS_BITS-1:0]    retire_ts_next;
  logic                  retire_valid;
  logic [TS_BITS-1:0]    retire_ts;
  logic                  retired_valid;
  logic [TS_BITS-1:0]    retired_ts;
  logic                  collect_valid;
  logic [TS_BITS-1:0]    collect_ts;
  logic                  collect_timeout;
  logic [TS_BITS-1:0]    output_ts;
  logic                  output_valid;
  logic                  bypass;
  logic                  timeout;
  logic                  found;

  // keys by age
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_valid <= '0;
    end else begin
      age_valid <= {age_valid[RESULT_AGE-1:1], key_taken};
    end
  end

  // Ages past the result register hold no key, so a budget of any value
  // reads a defined tap.
  assign taken = {{(TS_MAX - RESULT_AGE){1'b0}}, age_valid, key_taken};

  // retire
  // The key to retire and the key to answer are registered one edge ahead,
  // to keep the budget select and the subtracts out of the holder checks and
  // the slot table read. Both take the budget that holds after the edge,
  // because a key taken at the edge before a budget change is collected
  // under the new budget, at the next edge when that budget is 2.
  assign retire_next = taken[budget_next - TS_BITS'(2)];
  assign retire_ts_next = now_next - budget_next + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire_next;
    end
  end

  always_ff @(posedge clk) begin
    retire_ts <= retire_ts_next;
    output_ts <= now_next - OUTPUT_AGE;
  end

  // Each stage gets its own copy of the retire registers, placed beside it,
  // because the kill compares of every holder sit behind them.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_retire
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_retire_valid[stage] <= 1'b0;
      end else begin
        stage_retire_valid[stage] <= retire_next;
      end
    end

    always_ff @(posedge clk) begin
      stage_retire_ts[stage] <= retire_ts_next;
    end
  end

  // collect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_valid <= 1'b0;
      collect_valid <= 1'b0;
    end else begin
      retired_valid <= retire_valid;
      collect_valid <= retired_valid;
    end
  end

  always_ff @(posedge clk) begin
    retired_ts <= retire_ts;
    collect_ts <= retired_ts;
    collect_timeout <= |stage_timeout;
  end

  assign timeout_write = collect_valid;
  assign timeout_slot = collect_ts[TS_BITS-1:1];
  assign timeout_value = collect_timeout;

  // result
  assign output_valid = age_valid[RESULT_AGE];
  assign read_slot = output_ts[TS_BITS-1:1];
  assign bypass = collect_valid && collect_ts == output_ts;
  assign timeout = bypass ? collect_timeout : read_timeout;
  assign found = output_valid && !timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_hit <= 1'b0;
      res_timeout <= 1'b0;
      res_priority <= '0;
      res_action <= '0;
    end else begin
      res_valid <= output_valid;
      res_hit <= found && read_hit;
      res_timeout <= output_valid && timeout;
      res_priority <= found ? read_prio : '0;
      res_action <= found ? read_action : '0;
    end
  end

endmodule
