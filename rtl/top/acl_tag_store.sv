// Tag store at the west end, one entry per timestamp.
// Each edge writes the entry of the current timestamp, so an entry whose key
// slot passed without a key reads back invalid. The entry is read out again
// at edge 42 of its key and follows the result chain to the east end.
module acl_tag_store
  import acl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,

  input  logic [TS_BITS-1:0]    timestamp,
  input  logic                  accepted,
  input  logic                  searched,
  input  logic [TAG_BITS-1:0]   tag,

  output tag_entry_t            entry_out
);

  localparam int ENTRIES = 2 ** TS_BITS;
  localparam int READ_EDGE = TOP_LATENCY - PAIRS - 2;

  logic [ENTRIES-1:0]   entry_valid;
  logic [TAG_BITS:0]    entry_payload [ENTRIES];
  logic [TS_BITS-1:0]   read_index;
  logic                 read_valid;
  logic [TAG_BITS:0]    read_payload;

  // entries
  for (genvar index = 0; index < ENTRIES; index++) begin : entry
    logic              selected;
    logic              payload_clk;
    logic [TAG_BITS:0] payload;

    assign selected = timestamp == TS_BITS'(index);

    acl_clock_gate payload_gate (
      .clk     (clk),
      .enable  (selected & accepted),
      .scan_en (scan_en),
      .gclk    (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      payload <= {searched, tag};
    end

    assign entry_payload[index] = payload;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        entry_valid[index] <= 1'b0;
      end else if (selected) begin
        entry_valid[index] <= accepted;
      end
    end
  end

  // Edge 1 writes at the key's timestamp and the read register loads at
  // READ_EDGE. We register the read index one edge ahead to keep the subtract
  // and the decode off the read path.
  always_ff @(posedge clk) begin
    read_index <= timestamp - TS_BITS'(READ_EDGE - 2);
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= entry_valid[read_index];
    end
  end

  always_ff @(posedge clk) begin
    read_payload <= entry_payload[read_index];
  end

  assign entry_out.valid = read_valid;
  assign entry_out.searched = read_payload[TAG_BITS];
  assign entry_out.tag = read_payload[TAG_BITS-1:0];

endmodule
