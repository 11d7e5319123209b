// West key ingress: input registers, timestamp, key spacing and withholding.
// A key is searched unless the key accepted one edge earlier was searched.
// The searched key accepted in the same edge as a write launch, or the next
// one when there was none, loses its valid for the write's target slices.
module acl_key_ingress
  import acl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,

  input  logic                  key_valid,
  input  logic [KEY_BITS-1:0]   key_data,
  input  logic [TAG_BITS-1:0]   key_tag,

  input  logic [SLICES-1:0]     write_valid,

  output logic                  accepted,
  output logic                  searched,
  output logic [TAG_BITS-1:0]   tag,
  output logic [TS_BITS-1:0]    timestamp,

  output logic [SLICES-1:0]     bus_key_valid,
  output logic [KEY_BITS-1:0]   bus_key_data,
  output logic                  bus_reset_n
);

  logic                  input_clk;
  logic                  last_searched;
  logic [SLICES-1:0]     pending_withhold;
  logic [SLICES-1:0]     withhold;

  // input registers
  acl_clock_gate input_gate (
    .clk     (clk),
    .enable  (key_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    bus_key_data <= key_data;
    tag <= key_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= key_valid;
    end
  end

  // The reset bit travels with the key, so station i and its slices leave
  // reset in the edge that brings them the first key accepted after reset.
  always_ff @(posedge clk) begin
    bus_reset_n <= rst_sync_n;
  end

  // timestamp
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 1'b1;
    end
  end

  // key spacing
  assign searched = accepted & ~last_searched;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      last_searched <= 1'b0;
    end else begin
      last_searched <= searched;
    end
  end

  // write withholding
  always_ff @(posedge clk) begin
    if (!rst_sync_n || searched) begin
      pending_withhold <= '0;
    end else begin
      pending_withhold <= write_valid;
    end
  end

  assign withhold = write_valid | pending_withhold;
  assign bus_key_valid = {SLICES{searched}} & ~withhold;

endmodule
