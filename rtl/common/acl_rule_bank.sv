// Rule list wrapper, 256 rule words of 32 bits
module acl_rule_bank
  import acl_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [RULE_BITS-1:0] write_data,
  output logic [RULE_BITS-1:0] read_data
);

  logic bank_clk;

  // Bank clock
  // The bank's clock pin costs the same energy on every edge, read or not, so
  // it only sees edges in cycles that access it, and in every shift cycle.
  acl_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  fakeram7_256x32 u_ram (
    .clk     (bank_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
