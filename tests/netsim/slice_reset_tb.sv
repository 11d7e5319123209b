// Four-state reset test of acl_slice, for the RTL and the netlist
`timescale 1ns / 1ps

module slice_reset_tb;

  localparam realtime PERIOD = 1.0ns;
  localparam int RESET_CYCLES = 16;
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

  // Control outputs, checked in the middle of every cycle once the reset is released
  bit checking = 1'b0;
  int checked = 0;
  int unknown [4];
  string control_name [4] = '{"res_valid", "res_timeout", "res_hit", "scan_out"};
  int results = 0;
  int hits = 0;
  int unknown_data = 0;

  always @(negedge clk) begin
    if (checking) begin
      logic [3:0] control_unknown;
      control_unknown = {$isunknown(scan_out), $isunknown(res_hit), $isunknown(res_timeout), $isunknown(res_valid)};
      checked++;
      for (int index = 0; index < 4; index++) begin
        if (control_unknown[index]) begin
          if (unknown[index] == 0) begin
            $display("reset %s: unknown at edge %0d, %0d edges after the release (%b)", control_name[index],
                     edge_count, edge_count - RESET_CYCLES,
                     index == 3 ? scan_out : {res_valid, res_timeout, res_hit});
          end
          unknown[index]++;
        end
      end
      if (res_valid === 1'b1) begin
        results++;
        hits += res_hit === 1'b1;
        unknown_data += $isunknown({res_priority, res_action});
      end
    end
  end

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
    bit passed;

    // reset for the stated minimum
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    checking = 1'b1;

    // keys with no root edges, then a one-rule trie that matches every key
    repeat (4) @(negedge clk);
    send_keys(KEYS);
    repeat (RESULT_WAIT) @(negedge clk);
    edge_word = '0;
    edge_word[60] = 1'b1;
    edge_word[59:48] = PRIORITY;
    for (int bank = 0; bank < 8; bank++) begin
      table_write(4'(bank), 8'd0, edge_word);
    end
    table_write(4'd8, 8'd0, {35'd0, 1'b1, ACTION, PRIORITY});
    table_write(4'd15, 8'd0, 64'd1);
    repeat (4) @(negedge clk);
    send_keys(KEYS);
    repeat (RESULT_WAIT) @(negedge clk);

    passed = checked > 0 && results == 2 * KEYS;
    for (int index = 0; index < 4; index++) begin
      $display("reset %s: unknown in %0d of %0d cycles: %s", control_name[index], unknown[index], checked,
               unknown[index] == 0 ? "pass" : "fail");
      passed &= unknown[index] == 0;
    end
    $display("reset results: %0d of %0d keys answered, %0d hits, %0d with unknown data: %s", results,
             2 * KEYS, hits, unknown_data, results == 2 * KEYS ? "pass" : "fail");
    if (passed) begin
      $display("reset slice: pass");
    end else begin
      $display("reset slice: fail");
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
