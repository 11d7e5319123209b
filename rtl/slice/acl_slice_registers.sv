// Slice registers of bank 15: root edge count and search budget
module acl_slice_registers
  import acl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 write,
  input  logic [ADDR_BITS-1:0] write_addr,
  input  logic [ADDR_BITS:0]   write_data,
  input  logic                 key_taken,

  output logic [ADDR_BITS:0]   root_count,
  output logic [TS_BITS-1:0]   budget_next
);

  localparam logic [TS_BITS-1:0] BUDGET_LOW = TS_BITS'(BUDGET_MIN);
  localparam logic [TS_BITS-1:0] BUDGET_HIGH = TS_BITS'(BUDGET_RESET);
  localparam logic [TS_BITS-1:0] IDLE_DONE = TS_BITS'(BUDGET_IDLE_EDGES);

  logic [TS_BITS-1:0] requested;
  logic [TS_BITS-1:0] clamped;
  logic [TS_BITS-1:0] pending;
  logic [TS_BITS-1:0] idle_edges;
  logic [TS_BITS-1:0] budget;

  // root count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_count <= '0;
    end else if (write && write_addr == REG_ROOT_COUNT) begin
      root_count <= write_data;
    end
  end

  // pending budget
  assign requested = write_data[TS_BITS-1:0];
  assign clamped = (requested < BUDGET_LOW) ? BUDGET_LOW : (requested > BUDGET_HIGH) ? BUDGET_HIGH : requested;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= BUDGET_HIGH;
    end else if (write && write_addr == REG_BUDGET) begin
      pending <= clamped;
    end
  end

  // A new budget takes over only when no key has been taken for long enough
  // that every key in flight has been collected under the old one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_edges <= '0;
    end else if (key_taken) begin
      idle_edges <= '0;
    end else if (idle_edges != IDLE_DONE) begin
      idle_edges <= idle_edges + 1'b1;
    end
  end

  assign budget_next = (idle_edges == IDLE_DONE) ? pending : budget;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      budget <= BUDGET_HIGH;
    end else begin
      budget <= budget_next;
    end
  end

endmodule
