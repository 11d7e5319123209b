// Spine station of one pair: key, write, reset and tag hops, and the pair merge.
module acl_station
  import acl_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic                    clk,
  input  logic                    scan_en,

  input  logic                    reset_n_in,
  input  logic [SLICES-1:0]       key_valid_in,
  input  logic [TS_BITS-1:0]      key_ts_in,
  input  logic [KEY_BITS-1:0]     key_data_in,
  input  logic [SLICES-1:0]       write_valid_in,
  input  logic [BANK_BITS-1:0]    write_bank_in,
  input  logic [ADDR_BITS-1:0]    write_addr_in,
  input  logic [NODE_BITS-1:0]    write_data_in,
  input  tag_entry_t              tag_in,

  output logic                    reset_n,
  output logic [SLICES-1:0]       key_valid,
  output logic [TS_BITS-1:0]      key_ts,
  output logic [KEY_BITS-1:0]     key_data,
  output logic [SLICES-1:0]       write_valid,
  output logic [BANK_BITS-1:0]    write_bank,
  output logic [ADDR_BITS-1:0]    write_addr,
  output logic [NODE_BITS-1:0]    write_data,
  output tag_entry_t              tag,

  input  result_t                 north_result,
  input  result_t                 south_result,
  output result_t                 pair_result
);

  // Only the valids of this pair and of the pairs further east go on.
  localparam int FIRST = 2 * PAIR;

  logic                    key_clk;
  logic                    write_clk;
  logic [SLICES-1:FIRST]   key_valid_held;
  logic [SLICES-1:FIRST]   write_valid_held;
  result_t                 merged;

  // reset hop
  always_ff @(posedge clk) begin
    reset_n <= reset_n_in;
  end

  // key hop
  always_ff @(posedge clk) begin
    if (!reset_n_in) begin
      key_valid_held <= '0;
    end else begin
      key_valid_held <= key_valid_in[SLICES-1:FIRST];
    end
  end

  assign key_valid = SLICES'(key_valid_held) << FIRST;

  acl_clock_gate key_gate (
    .clk     (clk),
    .enable  (|key_valid_in),
    .scan_en (scan_en),
    .gclk    (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_ts <= key_ts_in;
    key_data <= key_data_in;
  end

  // write hop
  always_ff @(posedge clk) begin
    if (!reset_n_in) begin
      write_valid_held <= '0;
    end else begin
      write_valid_held <= write_valid_in[SLICES-1:FIRST];
    end
  end

  assign write_valid = SLICES'(write_valid_held) << FIRST;

  acl_clock_gate write_gate (
    .clk     (clk),
    .enable  (|write_valid_in),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= write_bank_in;
    write_addr <= write_addr_in;
    write_data <= write_data_in;
  end

  // tag hop
  always_ff @(posedge clk) begin
    tag <= tag_in;
  end

  // pair merge, the north slice holds the lower group
  acl_result_merge pair_merge (
    .lower  (north_result),
    .upper  (south_result),
    .merged (merged)
  );

  always_ff @(posedge clk) begin
    pair_result <= merged;
  end

endmodule
