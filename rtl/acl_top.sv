// Sheridan-ACL strip top: key and write distribution, result merging, APB.
// Keys and table writes move east through one station per pair and reach the
// slices of pair i at edge 2 + i. Results come back through a pair merge at
// edge 43 + i and chain merges that move east one pair an edge, so every
// result leaves the east output register at edge 47.
module acl_top
  import acl_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pclk,
  input  logic                          presetn,

  input  logic                          key_valid,
  input  logic [KEY_BITS-1:0]           key_data,
  input  logic [TAG_BITS-1:0]           key_tag,

  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0]      apb_paddr,
  input  logic [APB_DATA_BITS-1:0]      apb_pwdata,
  output logic [APB_DATA_BITS-1:0]      apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  output logic                          res_valid,
  output logic [TAG_BITS-1:0]           res_tag,
  output logic                          res_hit,
  output logic [PRIO_BITS-1:0]          res_priority,
  output logic [ACTION_BITS-1:0]        res_action,
  output logic                          res_timeout,

  input  logic                          scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]    scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]    scan_out
);

  logic                          rst_sync_n;

  logic                          accepted;
  logic                          searched;
  logic [TAG_BITS-1:0]           accepted_tag;
  logic [TS_BITS-1:0]            timestamp;

  logic                          request;
  logic                          acknowledge;
  logic                          dropped;
  logic [NODE_BITS-1:0]          stage_data;
  logic [TARGET_BITS-1:0]        stage_target;

  // spine buses, index 0 is the west end and index i + 1 leaves station i
  logic                          bus_reset_n     [PAIRS+1];
  logic [SLICES-1:0]             bus_key_valid   [PAIRS+1];
  logic [TS_BITS-1:0]            bus_key_ts      [PAIRS+1];
  logic [KEY_BITS-1:0]           bus_key_data    [PAIRS+1];
  logic [SLICES-1:0]             bus_write_valid [PAIRS+1];
  logic [BANK_BITS-1:0]          bus_write_bank  [PAIRS+1];
  logic [ADDR_BITS-1:0]          bus_write_addr  [PAIRS+1];
  logic [NODE_BITS-1:0]          bus_write_data  [PAIRS+1];
  tag_entry_t                    bus_tag         [PAIRS+1];

  result_t                       slice_result    [SLICES];
  result_t                       pair_result     [PAIRS];
  result_t                       chain_result    [PAIRS-1];
  logic [SLICE_SCAN_CHAINS-1:0]  slice_scan      [SLICES+1];

  // clk reset synchronizer
  acl_sync reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // west end
  acl_key_ingress ingress (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .key_valid     (key_valid),
    .key_data      (key_data),
    .key_tag       (key_tag),
    .write_valid   (bus_write_valid[0]),
    .accepted      (accepted),
    .searched      (searched),
    .tag           (accepted_tag),
    .timestamp     (timestamp),
    .bus_key_valid (bus_key_valid[0]),
    .bus_key_data  (bus_key_data[0]),
    .bus_reset_n   (bus_reset_n[0])
  );

  assign bus_key_ts[0] = timestamp;

  acl_tag_store tag_store (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .timestamp  (timestamp),
    .accepted   (accepted),
    .searched   (searched),
    .tag        (accepted_tag),
    .entry_out  (bus_tag[0])
  );

  acl_write_launch write_launch (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .request      (request),
    .stage_data   (stage_data),
    .stage_target (stage_target),
    .acknowledge  (acknowledge),
    .dropped      (dropped),
    .write_valid  (bus_write_valid[0]),
    .write_bank   (bus_write_bank[0]),
    .write_addr   (bus_write_addr[0]),
    .write_data   (bus_write_data[0])
  );

  acl_apb_regs apb_regs (
    .pclk           (pclk),
    .presetn        (presetn),
    .clk_reset_n    (rst_sync_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .acknowledge    (acknowledge),
    .dropped_status (dropped),
    .stage_data     (stage_data),
    .stage_target   (stage_target)
  );

  // stations along the spine
  for (genvar index = 0; index < PAIRS; index++) begin : pair
    acl_station #(
      .PAIR (index)
    ) station (
      .clk            (clk),
      .scan_en        (scan_en),
      .reset_n_in     (bus_reset_n[index]),
      .key_valid_in   (bus_key_valid[index]),
      .key_ts_in      (bus_key_ts[index]),
      .key_data_in    (bus_key_data[index]),
      .write_valid_in (bus_write_valid[index]),
      .write_bank_in  (bus_write_bank[index]),
      .write_addr_in  (bus_write_addr[index]),
      .write_data_in  (bus_write_data[index]),
      .tag_in         (bus_tag[index]),
      .reset_n        (bus_reset_n[index+1]),
      .key_valid      (bus_key_valid[index+1]),
      .key_ts         (bus_key_ts[index+1]),
      .key_data       (bus_key_data[index+1]),
      .write_valid    (bus_write_valid[index+1]),
      .write_bank     (bus_write_bank[index+1]),
      .write_addr     (bus_write_addr[index+1]),
      .write_data     (bus_write_data[index+1]),
      .tag            (bus_tag[index+1]),
      .north_result   (slice_result[2*index]),
      .south_result   (slice_result[2*index+1]),
      .pair_result    (pair_result[index])
    );
  end

  // slices, north 2i and south 2i + 1 hang off station i
  for (genvar index = 0; index < SLICES; index++) begin : group
    localparam int STATION = index / 2 + 1;

    acl_slice slice (
      .clk          (clk),
      .rst_n        (bus_reset_n[STATION]),
      .key_valid    (bus_key_valid[STATION][index]),
      .key_ts       (bus_key_ts[STATION]),
      .key_data     (bus_key_data[STATION]),
      .wr_valid     (bus_write_valid[STATION][index]),
      .wr_bank      (bus_write_bank[STATION]),
      .wr_addr      (bus_write_addr[STATION]),
      .wr_data      (bus_write_data[STATION]),
      .res_valid    (slice_result[index].valid),
      .res_hit      (slice_result[index].hit),
      .res_timeout  (slice_result[index].timeout),
      .res_priority (slice_result[index].prio),
      .res_action   (slice_result[index].action),
      .scan_en      (scan_en),
      .scan_in      (slice_scan[index]),
      .scan_out     (slice_scan[index+1])
    );
  end

  // result chain, one hop a pair
  always_ff @(posedge clk) begin
    chain_result[0] <= pair_result[0];
  end

  for (genvar index = 1; index < PAIRS - 1; index++) begin : chain
    result_t merged;

    acl_result_merge chain_merge (
      .lower  (chain_result[index-1]),
      .upper  (pair_result[index]),
      .merged (merged)
    );

    always_ff @(posedge clk) begin
      chain_result[index] <= merged;
    end
  end

  // east end
  acl_east_output east_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_result (chain_result[PAIRS-2]),
    .pair_result  (pair_result[PAIRS-1]),
    .tag          (bus_tag[PAIRS]),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_hit      (res_hit),
    .res_priority (res_priority),
    .res_action   (res_action),
    .res_timeout  (res_timeout)
  );

  // Chains 0 to 3 run through the slices in group order. The top's own
  // chains 4 and 5 are stitched in layout, so their ports stay tied here.
  assign slice_scan[0] = scan_in[SLICE_SCAN_CHAINS-1:0];
  assign scan_out = {{(TOP_SCAN_CHAINS-SLICE_SCAN_CHAINS){1'b0}}, slice_scan[SLICES]};

endmodule
