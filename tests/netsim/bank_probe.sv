// Pin monitors bound into the SRAM models and the slices, for the RTL and the netlists alike

module bank_read_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) $display("PROBE read %0t %m %0d", $time, addr_in);
  end

endmodule

module slice_port_probe (
  input logic         clk,
  input logic         key_valid,
  input logic [127:0] key_data,
  input logic         res_valid,
  input logic         res_hit,
  input logic         res_timeout,
  input logic [11:0]  res_priority
);

  always @(posedge clk) begin
    if (key_valid === 1'b1) $display("PROBE slice_key %0t %m %h", $time, key_data);
    if (res_valid === 1'b1) $display("PROBE slice_result %0t %m %0d %0d %0d", $time, res_hit, res_timeout, res_priority);
  end

endmodule

bind fakeram_256x64 bank_read_probe u_read_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeram7_256x32 bank_read_probe u_read_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind acl_slice slice_port_probe u_port_probe (.clk(clk), .key_valid(key_valid), .key_data(key_data),
  .res_valid(res_valid), .res_hit(res_hit), .res_timeout(res_timeout), .res_priority(res_priority));
