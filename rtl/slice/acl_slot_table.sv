// Per-slot result of the keys in flight
module acl_slot_table
  import acl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   clear,
  input  logic [SLOT_BITS-1:0]   clear_slot,

  input  logic                   hit,
  input  logic [SLOT_BITS-1:0]   hit_slot,
  input  logic [PRIO_BITS-1:0]   hit_prio,
  input  logic [ACTION_BITS-1:0] hit_action,

  input  logic                   timeout_write,
  input  logic [SLOT_BITS-1:0]   timeout_slot,
  input  logic                   timeout_value,

  input  logic [SLOT_BITS-1:0]   read_slot,
  output logic                   read_hit,
  output logic [PRIO_BITS-1:0]   read_prio,
  output logic [ACTION_BITS-1:0] read_action,
  output logic                   read_timeout
);

  logic [SLOTS-1:0]                  hit_flag;
  logic [SLOTS-1:0]                  timeout_flag;
  logic [SLOTS-1:0][PRIO_BITS-1:0]   prio;
  logic [SLOTS-1:0][ACTION_BITS-1:0] action;
  logic [SLOTS-1:0]                  hit_here;
  logic [SLOTS-1:0]                  clear_here;
  logic [SLOTS-1:0]                  timeout_here;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;

    assign hit_here[slot] = hit && hit_slot == slot;
    assign clear_here[slot] = clear && clear_slot == slot;
    assign timeout_here[slot] = timeout_write && timeout_slot == slot;

    // Priority and action are only written by hits. A cleared slot reads
    // them as zero through its hit flag.
    acl_clock_gate u_gate (
      .clk     (clk),
      .enable  (hit_here[slot]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [PRIO_BITS-1:0]   stored_prio;
    logic [ACTION_BITS-1:0] stored_action;

    always_ff @(posedge slot_clk) begin
      stored_prio <= hit_prio;
      stored_action <= hit_action;
    end

    assign prio[slot] = stored_prio;
    assign action[slot] = stored_action;
  end

  // flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_flag <= '0;
      timeout_flag <= '0;
    end else begin
      hit_flag <= (hit_flag | hit_here) & ~clear_here;
      timeout_flag <= (timeout_flag & ~timeout_here) | (timeout_here & {SLOTS{timeout_value}});
    end
  end

  // read
  assign read_hit = hit_flag[read_slot];
  assign read_prio = read_hit ? prio[read_slot] : '0;
  assign read_action = read_hit ? action[read_slot] : '0;
  assign read_timeout = timeout_flag[read_slot];

endmodule
