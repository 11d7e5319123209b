// Merge of two group results, lower group first
module acl_result_merge
  import acl_pkg::*;
(
  input  result_t lower,
  input  result_t upper,
  output result_t merged
);

  logic                    complete;
  logic                    timeout;
  logic                    upper_wins;
  logic                    winner_hit;
  logic [PRIO_BITS-1:0]    winner_prio;
  logic [ACTION_BITS-1:0]  winner_action;

  // A group without a result counts as a timeout. A timeout clears the
  // fields, so it can never win a later compare. A tie goes to the lower group.
  assign complete = lower.valid & upper.valid;
  assign timeout = lower.timeout | upper.timeout | ~complete;
  assign upper_wins = upper.prio > lower.prio;
  assign winner_hit = upper_wins ? upper.hit : lower.hit;
  assign winner_prio = upper_wins ? upper.prio : lower.prio;
  assign winner_action = upper_wins ? upper.action : lower.action;

  assign merged.valid = complete;
  assign merged.timeout = timeout;
  assign merged.hit = winner_hit & ~timeout;
  assign merged.prio = timeout ? '0 : winner_prio;
  assign merged.action = timeout ? '0 : winner_action;

endmodule
