// Node bank wrapper, 256 edge words of 64 bits
module acl_node_bank
  import acl_pkg::*;
(
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [NODE_BITS-1:0] write_data,
  output logic [NODE_BITS-1:0] read_data
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
