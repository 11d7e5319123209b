// East end: last chain merge, result alignment and the output register.
// The output register has its own reset synchronizer, because the reset
// pipeline reaches the east end too late to stop results already in flight.
module acl_east_output
  import acl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  result_t                 chain_result,
  input  result_t                 pair_result,
  input  tag_entry_t              tag,

  output logic                    res_valid,
  output logic [TAG_BITS-1:0]     res_tag,
  output logic                    res_hit,
  output logic [PRIO_BITS-1:0]    res_priority,
  output logic [ACTION_BITS-1:0]  res_action,
  output logic                    res_timeout
);

  logic    east_reset_n;
  result_t merged;
  logic    answer;
  logic    timeout;
  logic    found;

  acl_sync reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (east_reset_n)
  );

  acl_result_merge chain_merge (
    .lower  (chain_result),
    .upper  (pair_result),
    .merged (merged)
  );

  // alignment
  assign answer = east_reset_n & tag.valid;
  assign timeout = ~tag.searched | merged.timeout;
  assign found = answer & ~timeout;

  always_ff @(posedge clk) begin
    res_valid <= answer;
    res_tag <= answer ? tag.tag : '0;
    res_timeout <= answer & timeout;
    res_hit <= found & merged.hit;
    res_priority <= found ? merged.prio : '0;
    // A timed-out result carries an all-ones action
    res_action <= found ? merged.action : {ACTION_BITS{answer & timeout}};
  end

endmodule
