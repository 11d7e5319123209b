// Rule list wrapper, 256 rule words of 32 bits
module acl_rule_bank
  import acl_pkg::*;
(
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [RULE_BITS-1:0] write_data,
  output logic [RULE_BITS-1:0] read_data
);

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
