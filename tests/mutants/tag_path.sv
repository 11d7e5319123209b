// Key ingress and tag store as acl_top joins them
module tag_path
  import acl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                key_valid,
  input  logic [KEY_BITS-1:0] key_data,
  input  logic [TAG_BITS-1:0] key_tag,
  input  logic [SLICES-1:0]   write_valid,
  output tag_entry_t          entry_out
);

  logic                accepted;
  logic                searched;
  logic [TAG_BITS-1:0] tag;
  logic [TS_BITS-1:0]  timestamp;
  logic [SLICES-1:0]   bus_key_valid;
  logic [KEY_BITS-1:0] bus_key_data;
  logic                bus_reset_n;

  acl_key_ingress ingress (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (1'b0),
    .key_valid     (key_valid),
    .key_data      (key_data),
    .key_tag       (key_tag),
    .write_valid   (write_valid),
    .accepted      (accepted),
    .searched      (searched),
    .tag           (tag),
    .timestamp     (timestamp),
    .bus_key_valid (bus_key_valid),
    .bus_key_data  (bus_key_data),
    .bus_reset_n   (bus_reset_n)
  );

  acl_tag_store tag_store (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (1'b0),
    .timestamp  (timestamp),
    .accepted   (accepted),
    .searched   (searched),
    .tag        (tag),
    .entry_out  (entry_out)
  );

endmodule
