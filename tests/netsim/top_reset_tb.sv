// Four-state reset test of acl_top, for the RTL and the netlist
`timescale 1ns / 1ps

module top_reset_tb;

  localparam realtime PERIOD = 1.0ns;
  localparam realtime PCLK_PERIOD = 5.0ns;
  localparam realtime PCLK_OFFSET = 0.3ns;
  localparam int RESET_CYCLES = 16;
  localparam int KEYS = 4;
  localparam int RESULT_WAIT = 70;
  localparam int APB_WAIT_LIMIT = 100;
  localparam logic [11:0] PRIORITY = 12'd100;
  localparam logic [15:0] ACTION = 16'h0ACE;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] WDATA_LO = 12'h008;
  localparam logic [11:0] WDATA_HI = 12'h00C;
  localparam logic [11:0] WTARGET = 12'h010;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic key_valid = 1'b0;
  logic [127:0] key_data = '0;
  logic [11:0] key_tag = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire res_valid;
  wire [11:0] res_tag;
  wire res_hit;
  wire [11:0] res_priority;
  wire [15:0] res_action;
  wire res_timeout;
  wire [5:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #PCLK_OFFSET;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  acl_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .key_valid    (key_valid),
    .key_data     (key_data),
    .key_tag      (key_tag),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_hit      (res_hit),
    .res_priority (res_priority),
    .res_action   (res_action),
    .res_timeout  (res_timeout),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Control outputs, checked in the middle of every cycle of their own clock
  // once that clock's reset is released
  bit clk_checking = 1'b0;
  bit pclk_checking = 1'b0;
  int clk_checked = 0;
  int pclk_checked = 0;
  int unknown [5];
  string control_name [5] = '{"res_valid", "res_timeout", "res_hit", "apb_pready", "apb_pslverr"};
  int results = 0;
  int hits = 0;
  int unknown_data = 0;
  int errors = 0;

  function automatic void note_unknown(int index, bit is_unknown, realtime now);
    if (is_unknown) begin
      if (unknown[index] == 0) begin
        $display("reset %s: unknown at %0t", control_name[index], now);
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (clk_checking) begin
      clk_checked++;
      note_unknown(0, $isunknown(res_valid), $realtime);
      note_unknown(1, $isunknown(res_timeout), $realtime);
      note_unknown(2, $isunknown(res_hit), $realtime);
      if (res_valid === 1'b1) begin
        results++;
        hits += res_hit === 1'b1;
        unknown_data += $isunknown({res_tag, res_priority, res_action});
      end
    end
  end

  always @(negedge pclk) begin
    if (pclk_checking) begin
      pclk_checked++;
      note_unknown(3, $isunknown(apb_pready), $realtime);
      note_unknown(4, $isunknown(apb_pslverr), $realtime);
    end
  end

  // One APB transfer. The response is sampled just before the pclk edge that
  // ends the access phase.
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    forever begin
      #(PCLK_PERIOD * 0.4);
      if (apb_pready === 1'b1) break;
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        $display("reset apb: access to %h not ready after %0d cycles", address, waited);
        errors++;
        break;
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_transfer(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      $display("reset apb: write of %h to %h ended with error %b", data, address, error);
      errors++;
    end
  endtask

  // A table word for every slice
  task automatic table_write(logic [3:0] bank, logic [7:0] address, logic [63:0] data);
    apb_write(WDATA_LO, data[31:0]);
    apb_write(WDATA_HI, data[63:32]);
    apb_write(WTARGET, {16'd0, 1'b1, 3'd0, bank, address});
  endtask

  task automatic send_keys(int count);
    repeat (count) begin
      @(negedge clk);
      key_valid <= 1'b1;
      key_tag <= 12'($urandom);
      key_data <= {$urandom, $urandom, $urandom, $urandom};
      @(negedge clk);
      key_valid <= 1'b0;
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    clk_checking = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn <= 1'b1;
    pclk_checking = 1'b1;
  end

  initial begin
    logic [31:0] status;
    logic error;
    logic [63:0] edge_word;
    bit passed;
    int polls;

    // keys with no root edges
    wait (clk_checking && pclk_checking);
    repeat (4) @(negedge clk);
    send_keys(KEYS);

    // a one-rule trie in every slice, once the clk domain has left reset
    polls = 0;
    do begin
      apb_transfer(1'b0, STATUS, 32'd0, status, error);
      polls++;
    end while (status[0] !== 1'b0 && polls < APB_WAIT_LIMIT);
    if (status[0] !== 1'b0) begin
      $display("reset apb: STATUS reads %h after %0d polls", status, polls);
      errors++;
    end
    edge_word = '0;
    edge_word[60] = 1'b1;
    edge_word[59:48] = PRIORITY;
    for (int bank = 0; bank < 8; bank++) begin
      table_write(4'(bank), 8'd0, edge_word);
    end
    table_write(4'd8, 8'd0, {35'd0, 1'b1, ACTION, PRIORITY});
    table_write(4'd15, 8'd0, 64'd1);

    // keys that hit in every slice
    repeat (4) @(negedge clk);
    send_keys(KEYS);
    repeat (RESULT_WAIT) @(negedge clk);

    passed = clk_checked > 0 && pclk_checked > 0 && results == 2 * KEYS && errors == 0;
    for (int index = 0; index < 5; index++) begin
      $display("reset %s: unknown in %0d of %0d cycles: %s", control_name[index], unknown[index],
               index < 3 ? clk_checked : pclk_checked, unknown[index] == 0 ? "pass" : "fail");
      passed &= unknown[index] == 0;
    end
    $display("reset results: %0d of %0d keys answered, %0d hits, %0d with unknown data, %0d APB errors: %s",
             results, 2 * KEYS, hits, unknown_data, errors, results == 2 * KEYS && errors == 0 ? "pass" : "fail");
    if (passed) begin
      $display("reset top: pass");
    end else begin
      $display("reset top: fail");
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
