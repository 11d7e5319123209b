// SRAM models whose read data are unknown in every cycle but the one after a read
`ifndef STALE_READ_CLOCK
`define STALE_READ_CLOCK acl_slice_tb.clk
`endif

// The bank clock is gated, so a word is only good until the next edge of the
// free clock, whether or not the bank saw that edge. A stage that samples the
// word a cycle late then reads X instead of a held word.
module fakeram_256x64 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [63:0]   wd_in,
  output logic [63:0]   rd_out
);

  logic [63:0] memory [256];
  logic [63:0] word;
  bit          read_edge = 1'b0;
  bit          fresh = 1'b0;

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      word <= memory[addr_in];
      read_edge = 1'b1;
    end
  end

  always @(posedge `STALE_READ_CLOCK) begin
    #0.001;
    fresh = read_edge;
    read_edge = 1'b0;
  end

  assign rd_out = fresh ? word : 'x;

endmodule

module fakeram7_256x32 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [31:0]   wd_in,
  output logic [31:0]   rd_out
);

  logic [31:0] memory [256];
  logic [31:0] word;
  bit          read_edge = 1'b0;
  bit          fresh = 1'b0;

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      word <= memory[addr_in];
      read_edge = 1'b1;
    end
  end

  always @(posedge `STALE_READ_CLOCK) begin
    #0.001;
    fresh = read_edge;
    read_edge = 1'b0;
  end

  assign rd_out = fresh ? word : 'x;

endmodule
