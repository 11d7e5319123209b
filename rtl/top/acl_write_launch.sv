// Clock-side half of the table write handshake and the west write register.
// The acknowledge follows the synchronized request in every state, so a
// rising request is answered exactly once. It launches the staged write when
// the domain is out of reset and is marked dropped otherwise, never replayed.
module acl_write_launch
  import acl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_sync_n,
  input  logic                    scan_en,

  input  logic                    request,
  input  logic [NODE_BITS-1:0]    stage_data,
  input  logic [TARGET_BITS-1:0]  stage_target,
  output logic                    acknowledge,
  output logic                    dropped,

  output logic [SLICES-1:0]       write_valid,
  output logic [BANK_BITS-1:0]    write_bank,
  output logic [ADDR_BITS-1:0]    write_addr,
  output logic [NODE_BITS-1:0]    write_data
);

  logic                    request_seen;
  logic                    new_request;
  logic                    launch;
  logic                    write_clk;
  logic [SLICES-1:0]       target_mask;
  logic [SLICE_INDEX_BITS-1:0] target_slice;

  // request crossing
  acl_sync request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge clk) begin
    acknowledge <= request_seen;
  end

  assign new_request = request_seen & ~acknowledge;
  assign launch = new_request & rst_sync_n;

  // The status is loaded in the edge that raises the acknowledge and the
  // other side reads it only after synchronizing that edge.
  always_ff @(posedge clk) begin
    if (new_request) begin
      dropped <= ~rst_sync_n;
    end
  end

  // target decode
  assign target_slice = stage_target[TARGET_SLICE_LSB +: SLICE_INDEX_BITS];

  always_comb begin
    target_mask = '0;
    target_mask[target_slice] = 1'b1;
    if (stage_target[TARGET_ALL_BIT]) begin
      target_mask = '1;
    end
  end

  // west write register
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_valid <= '0;
    end else if (launch) begin
      write_valid <= target_mask;
    end else begin
      write_valid <= '0;
    end
  end

  acl_clock_gate write_gate (
    .clk     (clk),
    .enable  (launch),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= stage_target[TARGET_BANK_LSB +: BANK_BITS];
    write_addr <= stage_target[ADDR_BITS-1:0];
    write_data <= stage_data;
  end

endmodule
