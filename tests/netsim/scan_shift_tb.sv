// Scan shift test of a netlist of either level
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_config.svh"

  localparam realtime PERIOD = 10.0ns;
  localparam realtime PCLK_OFFSET = 2.5ns;
  localparam int EXTRA = 64;
  localparam int WATCHDOG_CYCLES = 200000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;
  wire [GATES-1:0] gate_clock;
  string gate_name [GATES];

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #PCLK_OFFSET;
    forever #(PERIOD / 2) pclk = ~pclk;
  end

`ifdef SCAN_DUT_ACL_TOP
  acl_top dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .pclk         (pclk),
    .presetn      (1'b0),
    .key_valid    (1'b0),
    .key_data     ('0),
    .key_tag      ('0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .res_valid    (),
    .res_tag      (),
    .res_hit      (),
    .res_priority (),
    .res_action   (),
    .res_timeout  (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`elsif SCAN_DUT_ACL_SLICE
  acl_slice dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .key_valid    (1'b0),
    .key_ts       ('0),
    .key_data     ('0),
    .wr_valid     (1'b0),
    .wr_bank      ('0),
    .wr_addr      ('0),
    .wr_data      ('0),
    .res_valid    (),
    .res_hit      (),
    .res_timeout  (),
    .res_priority (),
    .res_action   (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  initial $fatal(1, "scan shift: no design under test in the chain settings");
`endif

  `include "scan_gates.svh"

  // Pattern bits and captures by chain. Capture k is taken at the same
  // falling edge that drives pattern bit k, so a chain of length n returns
  // bit k at capture k+n.
  bit pattern [CHAINS][];
  logic captured [CHAINS][];
  int shifted [CHAINS];
  int done = 0;

  function automatic int shift_length(int chain);
    return CHAIN_LENGTH[chain] + EXTRA;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [15:0] lfsr = 16'hACE1 ^ (16'(chain) << 4);
      pattern[chain] = new[shift_length(chain)];
      captured[chain] = new[shift_length(chain) + 1];
      for (int index = 0; index < shift_length(chain); index++) begin
        pattern[chain][index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      shifted[chain] = 0;
    end
  end

  // Capture and drive at the falling edge of each chain's own clock
  for (genvar chain = 0; chain < CHAINS; chain++) begin : lane
    wire chain_clock = CHAIN_ON_PCLK[chain] ? pclk : clk;

    always @(negedge chain_clock) begin
      if (shifted[chain] <= shift_length(chain)) begin
        captured[chain][shifted[chain]] = scan_out[chain];
        if (shifted[chain] < shift_length(chain)) begin
          scan_in[chain] <= pattern[chain][shifted[chain]];
        end
        shifted[chain]++;
        if (shifted[chain] > shift_length(chain)) begin
          done++;
        end
      end
    end
  end

  // Clock gates must follow their clock in shift. Each is checked in the
  // middle of both clock phases, after one cycle for the latch to settle.
  int gate_checks = 0;
  int gate_faults = 0;
  int gates_reported = 0;
  bit gate_reported [GATES];

  task automatic check_gates(logic [GATES-1:0] expected, logic [GATES-1:0] mask);
    logic [GATES-1:0] wrong;
    wrong = (gate_clock ^ expected) & mask;
    if (GATES_FOUND == 0) return;
    gate_checks++;
    if (wrong !== '0) begin
      for (int index = 0; index < GATES; index++) begin
        if (wrong[index] !== 1'b0) begin
          if (!gate_reported[index] && gates_reported < 10) begin
            $display("scan gate %0d: %s is %b while its clock is %b, at %0t", index, gate_name[index],
                     gate_clock[index], expected[index], $realtime);
            gate_reported[index] = 1'b1;
            gates_reported++;
          end
          gate_faults++;
        end
      end
    end
  endtask

  initial begin
    repeat (2) @(posedge clk);
    forever begin
      #(PERIOD / 4);
      check_gates({GATES{1'b1}}, ~GATE_ON_PCLK);
      #(PERIOD / 2);
      check_gates({GATES{1'b0}}, ~GATE_ON_PCLK);
      #(PERIOD / 4);
    end
  end

  initial begin
    @(posedge pclk);
    repeat (2) @(posedge pclk);
    forever begin
      #(PERIOD / 4);
      check_gates({GATES{1'b1}}, GATE_ON_PCLK);
      #(PERIOD / 2);
      check_gates({GATES{1'b0}}, GATE_ON_PCLK);
      #(PERIOD / 4);
    end
  end

  // A chain of length n shows unknown bits up to capture n-1, because every
  // flop starts unknown, and pattern bit k at capture k+n from then on.
  function automatic int check_chain(int chain);
    int length = CHAIN_LENGTH[chain];
    int arrival = -1;
    int wrong = 0;
    for (int index = 0; index <= shift_length(chain); index++) begin
      if (arrival < 0 && !$isunknown(captured[chain][index])) begin
        arrival = index;
      end
    end
    for (int index = length; index <= shift_length(chain); index++) begin
      if (captured[chain][index] !== (pattern[chain][index - length] ^ CHAIN_INVERTS[chain])) begin
        if (wrong < 4) begin
          $display("scan chain %0d: capture %0d is %b, expected %b", chain, index,
                   captured[chain][index], pattern[chain][index - length] ^ CHAIN_INVERTS[chain]);
        end
        wrong++;
      end
    end
    $display("scan chain %0d: length %0d, first known bit after %0d edges, %s, %0d of %0d bits wrong: %s",
             chain, length, arrival, CHAIN_INVERTS[chain] ? "inverted" : "true", wrong,
             shift_length(chain) - length + 1, (wrong == 0 && arrival == length && length > 0) ? "pass" : "fail");
    return wrong == 0 && arrival == length && length > 0;
  endfunction

  initial begin
    int passed;
    passed = 0;
    fork
      wait (done == CHAINS);
      begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $display("scan shift: time-out after %0d cycles", WATCHDOG_CYCLES);
        $error("scan shift time-out");
        $finish;
      end
    join_any
    for (int chain = 0; chain < CHAINS; chain++) begin
      passed += check_chain(chain);
    end
    $display("scan gates: %0d clock gates, %0d checks, %0d faults: %s", GATES_FOUND, gate_checks, gate_faults,
             gate_faults == 0 ? "pass" : "fail");
    if (passed == CHAINS && gate_faults == 0) begin
      $display("scan shift: %0d chains: pass", CHAINS);
    end else begin
      $display("scan shift: %0d of %0d chains pass: fail", passed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
