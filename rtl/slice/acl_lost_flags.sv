// Per-slot record of paths lost by one stage
module acl_lost_flags
  import acl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 clear,
  input  logic [SLOT_BITS-1:0] clear_slot,

  input  logic                 stale,
  input  logic [SLOT_BITS-1:0] stale_slot,
  input  logic                 reader,
  input  logic                 reader_stale,
  input  logic [SLOT_BITS-1:0] reader_slot,
  input  logic                 overflow,
  input  logic                 overflow_request,
  input  logic [SLOT_BITS-1:0] overflow_slot,

  input  logic [SLOT_BITS-1:0] read_slot,
  output logic                 lost
);

  logic [SLOTS-1:0] flags;
  logic [SLOTS-1:0] set;
  logic [SLOTS-1:0] cleared;
  logic             update;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign set[slot] = (stale && stale_slot == slot) || (reader && reader_slot == slot) || (overflow && overflow_slot == slot);
    assign cleared[slot] = clear && clear_slot == slot;
  end

  // The flags change only on a set or on the clear of a flag that is set, so
  // they hold still on most cycles. The enable takes the early request and
  // stale terms, of which the late set terms are a part.
  assign update = stale || reader_stale || overflow_request || (clear && flags[clear_slot]);

  // A set wins over the clear of its slot, because the only set that can meet
  // a key's clear is the key's own root path overflowing a full level-0 queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (update) begin
      flags <= (flags & ~cleared) | set;
    end
  end

  assign lost = flags[read_slot];

endmodule
