// Port monitor of the top, beside the slice and bank monitors

module top_port_probe (
  input logic         clk,
  input logic         key_valid,
  input logic [127:0] key_data,
  input logic [11:0]  key_tag,
  input logic         res_valid,
  input logic [11:0]  res_tag
);

  always @(posedge clk) begin
    if (key_valid === 1'b1) $display("PROBE top_key %0t %m %h %0d", $time, key_data, key_tag);
    if (res_valid === 1'b1) $display("PROBE top_result %0t %m %0d", $time, res_tag);
  end

endmodule

bind acl_top top_port_probe u_port_probe (.clk(clk), .key_valid(key_valid), .key_data(key_data),
  .key_tag(key_tag), .res_valid(res_valid), .res_tag(res_tag));
