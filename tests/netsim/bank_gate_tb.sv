// Bank clock gates of acl_slice: a write in the first cycle after reset, idle banks, scan shift and a read after a long idle
`timescale 1ns / 1ps

module bank_gate_tb;

  localparam realtime PERIOD = 1.0ns;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int SHIFT_CYCLES = 10;
  localparam int KEYS = 4;
  localparam int RESULT_WAIT = 60;
  localparam logic [11:0] PRIORITY = 12'd100;
  localparam logic [15:0] ACTION = 16'h0ACE;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic [5:0] key_ts = '0;
  logic [127:0] key_data = '0;
  logic wr_valid = 1'b0;
  logic [3:0] wr_bank = '0;
  logic [7:0] wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire res_valid;
  wire res_hit;
  wire res_timeout;
  wire [11:0] res_priority;
  wire [15:0] res_action;
  wire [3:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  acl_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .key_valid    (key_valid),
    .key_ts       (key_ts),
    .key_data     (key_data),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .res_valid    (res_valid),
    .res_hit      (res_hit),
    .res_timeout  (res_timeout),
    .res_priority (res_priority),
    .res_action   (res_action),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  // Gated edges of the level 0 bank and the leaf bank
  int bank_edges = 0;
  int leaf_edges = 0;
  always @(posedge dut.g_level[0].u_stage.u_bank.bank_clk) bank_edges++;
  always @(posedge dut.u_leaf.u_bank.bank_clk) leaf_edges++;

  // Results, and control outputs that are unknown
  bit checking = 1'b0;
  int results = 0;
  int hits = 0;
  int unknown_data = 0;
  int unknown_control = 0;
  int errors = 0;

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({res_valid, res_timeout, res_hit})) begin
        unknown_control++;
      end
      if (res_valid === 1'b1) begin
        results++;
        hits += res_hit === 1'b1;
        unknown_data += $isunknown({res_priority, res_action});
      end
    end
  end

  task automatic expect_equal(string what, longint seen, longint wanted);
    if (seen != wanted) begin
      $error("%s: %0d where %0d was expected", what, seen, wanted);
      errors++;
    end else begin
      $display("bank gates: %s %0d", what, seen);
    end
  endtask

  task automatic table_write(logic [3:0] bank, logic [7:0] address, logic [63:0] data);
    @(negedge clk);
    wr_valid <= 1'b1;
    wr_bank <= bank;
    wr_addr <= address;
    wr_data <= data;
    @(negedge clk);
    wr_valid <= 1'b0;
  endtask

  // Keys two edges apart, with the timestamp of the edge that takes them
  task automatic send_keys(int count);
    repeat (count) begin
      @(negedge clk);
      key_valid <= 1'b1;
      key_ts <= 6'(edge_count);
      key_data <= {$urandom, $urandom, $urandom, $urandom};
      @(negedge clk);
      key_valid <= 1'b0;
    end
  endtask

  initial begin
    logic [63:0] edge_word;
    edge_word = '0;
    edge_word[60] = 1'b1;
    edge_word[59:48] = PRIORITY;
    repeat (RESET_CYCLES) @(posedge clk);

    // Write offered in the first cycle after the reset ends
    @(negedge clk);
    bank_edges = 0;
    rst_n <= 1'b1;
    wr_valid <= 1'b1;
    wr_bank <= 4'd0;
    wr_addr <= 8'd0;
    wr_data <= edge_word;
    @(negedge clk);
    wr_valid <= 1'b0;
    repeat (3) @(negedge clk);
    if (dut.g_level[0].u_stage.u_bank.u_ram.memory[0] !== edge_word) begin
      $error("first write after reset: word %h where %h was expected",
             dut.g_level[0].u_stage.u_bank.u_ram.memory[0], edge_word);
      errors++;
    end
    expect_equal("level 0 bank edges for the first write", bank_edges, 1);

    // One root edge a level and one rule, so that every key hits
    checking = 1'b1;
    for (int bank = 1; bank < 8; bank++) begin
      table_write(4'(bank), 8'd0, edge_word);
    end
    table_write(4'd8, 8'd0, {35'd0, 1'b1, ACTION, PRIORITY});
    table_write(4'd15, 8'd0, 64'd1);

    // Idle banks see no edge
    repeat (4) @(negedge clk);
    bank_edges = 0;
    leaf_edges = 0;
    repeat (IDLE_CYCLES) @(negedge clk);
    expect_equal("level 0 bank edges while idle", bank_edges, 0);
    expect_equal("leaf bank edges while idle", leaf_edges, 0);

    // Scan shift opens every bank gate
    scan_en <= 1'b1;
    @(negedge clk);
    bank_edges = 0;
    leaf_edges = 0;
    repeat (SHIFT_CYCLES) @(negedge clk);
    scan_en <= 1'b0;
    expect_equal("level 0 bank edges in shift", bank_edges, SHIFT_CYCLES);
    expect_equal("leaf bank edges in shift", leaf_edges, SHIFT_CYCLES);

    // Shift leaves the tables undefined, so they are written again, and the
    // banks then idle once more before the first read
    table_write(4'd0, 8'd0, edge_word);
    for (int bank = 1; bank < 8; bank++) begin
      table_write(4'(bank), 8'd0, edge_word);
    end
    table_write(4'd8, 8'd0, {35'd0, 1'b1, ACTION, PRIORITY});
    table_write(4'd15, 8'd0, 64'd1);
    results = 0;
    hits = 0;
    unknown_data = 0;
    unknown_control = 0;
    repeat (IDLE_CYCLES) @(negedge clk);

    // First reads after the long idle
    send_keys(KEYS);
    repeat (RESULT_WAIT) @(negedge clk);
    expect_equal("results after the idle", results, KEYS);
    expect_equal("hits after the idle", hits, KEYS);
    expect_equal("results with unknown data", unknown_data, 0);
    expect_equal("cycles with an unknown control output", unknown_control, 0);

    if (errors == 0) begin
      $display("BANK GATES PASS");
    end else begin
      $display("BANK GATES FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
