// Unknown results of the slice, bound into acl_slice for four-state runs

// The slice bench fails an unknown result by itself as well. The monitor
// checks every cycle from reset on and reports how many it checked.
module slice_result_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        res_valid,
  input logic        res_hit,
  input logic        res_timeout,
  input logic [11:0] res_priority,
  input logic [15:0] res_action
);

  bit reset_seen = 1'b0;
  int unknown = 0;
  int checked = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end else if (reset_seen && rst_n === 1'b1) begin
      checked++;
      if ($isunknown(res_valid) || (res_valid === 1'b1 && $isunknown({res_hit, res_timeout, res_priority, res_action}))) begin
        if (unknown < 4) begin
          $error("unknown result at %0t: valid %b hit %b timeout %b priority %h action %h", $time,
                 res_valid, res_hit, res_timeout, res_priority, res_action);
        end
        unknown++;
      end
    end
  end

  final begin
    $display("RESULT MONITOR %0d cycles checked, %0d with an unknown result", checked, unknown);
  end

endmodule

bind acl_slice slice_result_monitor u_result_monitor (.clk(clk), .rst_n(rst_n), .res_valid(res_valid),
  .res_hit(res_hit), .res_timeout(res_timeout), .res_priority(res_priority), .res_action(res_action));
