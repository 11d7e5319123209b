// Key chunks of one level, one register per slot
module acl_chunk_store
  import acl_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic                  write,
  input  logic [SLOT_BITS-1:0]  write_slot,
  input  logic [CHUNK_BITS-1:0] write_chunk,

  input  logic [SLOT_BITS-1:0]  read_slot,
  output logic [CHUNK_BITS-1:0] read_chunk
);

  logic [SLOTS-1:0][CHUNK_BITS-1:0] chunk;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;

    acl_clock_gate u_gate (
      .clk     (clk),
      .enable  (write && write_slot == slot),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [CHUNK_BITS-1:0] stored;

    always_ff @(posedge slot_clk) begin
      stored <= write_chunk;
    end

    assign chunk[slot] = stored;
  end

  assign read_chunk = chunk[read_slot];

endmodule
