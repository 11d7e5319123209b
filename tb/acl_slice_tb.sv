// Self-checking testbench of acl_slice alone; expected results come from the reference model
module acl_slice_tb;

  localparam int LATENCY = 41;
  localparam int MAX_KEYS = 8192;
  localparam int MAX_CASE_KEYS = 256;
  localparam int MAX_VERSIONS = 64;
  localparam logic [31:0] MAY_TIMEOUT = 32'h4000_0000;
  localparam logic [31:0] MUST_TIMEOUT = 32'h2000_0000;
  localparam logic [31:0] NO_EXPECT = 32'hFFFF_FFFF;

  real period_ns = 1.0;
  string test_name;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic [5:0] key_ts = '0;
  logic [127:0] key_data = '0;
  logic wr_valid = 1'b0;
  logic [3:0] wr_bank = '0;
  logic [7:0] wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic res_valid;
  logic res_hit;
  logic res_timeout;
  logic [11:0] res_priority;
  logic [15:0] res_action;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  acl_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(key_valid),
    .key_ts(key_ts),
    .key_data(key_data),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .res_valid(res_valid),
    .res_hit(res_hit),
    .res_timeout(res_timeout),
    .res_priority(res_priority),
    .res_action(res_action),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // slice edge index; other always blocks see the index of the current edge
  longint edge_now = 0;
  always @(posedge clk) edge_now <= edge_now + 1;

  int errors = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL %s (slice edge %0d)", message, edge_now);
    errors++;
  endfunction

  // case file
  int case_versions = 1;
  int load_count = 0;
  int load_bank[1024];
  int load_addr[1024];
  logic [63:0] load_word[1024];
  int update_count = 0;
  int update_version[1024];
  int update_bank[1024];
  int update_addr[1024];
  logic [63:0] update_word[1024];
  int set_size[8];
  logic [127:0] case_key[8][MAX_CASE_KEYS];
  logic [31:0] case_code[8][MAX_CASE_KEYS][MAX_VERSIONS];

  task automatic read_case(input string name);
    int fd;
    string token;
    string line;
    int target;
    int value;
    int key_set;
    int index;
    logic [127:0] key;
    logic [63:0] word;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      $finish;
    end
    while (!$feof(fd)) begin
      if ($fscanf(fd, "%s", token) != 1) break;
      if (token == "#") begin
        void'($fgets(line, fd));
      end else if (token == "V") begin
        void'($fscanf(fd, "%d", case_versions));
      end else if (token == "L") begin
        void'($fscanf(fd, "%d %d %d %h", target, load_bank[load_count], load_addr[load_count], word));
        load_word[load_count] = word;
        load_count++;
      end else if (token == "U") begin
        void'($fscanf(fd, "%d %d %d %d %h", update_version[update_count], target,
                      update_bank[update_count], update_addr[update_count], word));
        update_word[update_count] = word;
        update_count++;
      end else if (token == "K") begin
        void'($fscanf(fd, "%d %h", key_set, key));
        index = set_size[key_set];
        case_key[key_set][index] = key;
        for (int version = 0; version < case_versions; version++) begin
          void'($fscanf(fd, "%h", value));
          case_code[key_set][index][version] = value;
        end
        set_size[key_set]++;
      end else begin
        fail($sformatf("bad token %s in %s", token, name));
      end
    end
    $fclose(fd);
  endtask

  // drive for the next edge; the caller is between edges
  task automatic step();
    @(posedge clk);
    #(0.2 * period_ns);
    key_valid = 1'b0;
    wr_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic write_word(input int bank, input int addr, input logic [63:0] word);
    wr_valid = 1'b1;
    wr_bank = bank[3:0];
    wr_addr = addr[7:0];
    wr_data = word;
    step();
  endtask

  task automatic load_tables();
    for (int index = 0; index < load_count; index++) write_word(load_bank[index], load_addr[index], load_word[index]);
  endtask

  task automatic apply_version(input int version);
    for (int index = 0; index < update_count; index++) begin
      if (update_version[index] == version) write_word(update_bank[index], update_addr[index], update_word[index]);
    end
  endtask

  // key records
  int key_count = 0;
  int key_head = 0;
  longint key_edge[MAX_KEYS];
  logic [31:0] key_expect[MAX_KEYS];
  logic [31:0] key_other[MAX_KEYS];
  bit key_may_timeout[MAX_KEYS];
  bit key_seen_timeout[MAX_KEYS];
  bit key_check[MAX_KEYS];
  bit monitor_on = 0;
  bit allow_timeouts = 0;
  int results_total = 0;
  int results_timeout = 0;

  // a key for the next edge; other is a second allowed result (NO_EXPECT for none)
  task automatic offer(input int set, input int index, input int version, input logic [31:0] fixed,
                       input logic [31:0] other);
    key_valid = 1'b1;
    key_data = case_key[set][index];
    key_ts = edge_now[5:0];
    key_edge[key_count] = edge_now;
    key_expect[key_count] = (fixed == NO_EXPECT) ? case_code[set][index][version] : fixed;
    key_other[key_count] = other;
    key_may_timeout[key_count] = allow_timeouts;
    key_seen_timeout[key_count] = 0;
    key_check[key_count] = 1;
    key_count++;
  endtask

  function automatic bool_match(input logic [31:0] expected, input logic [31:0] seen, input bit timeout);
    if (expected == NO_EXPECT) return 0;
    if (timeout) return (expected & (MAY_TIMEOUT | MUST_TIMEOUT)) != 0;
    if (expected & MUST_TIMEOUT) return 0;
    return (expected & ~MAY_TIMEOUT) == seen;
  endfunction

  always @(posedge clk) begin
    if (monitor_on) begin
      // In four states an unknown result passes the == compares below, so it
      // fails here first. The fields are free while res_valid is low.
      if ($isunknown(res_valid) ||
          (res_valid === 1'b1 && $isunknown({res_hit, res_timeout, res_priority, res_action}))) begin
        fail($sformatf("unknown result: valid %b hit %b timeout %b priority %h action %h", res_valid, res_hit,
                       res_timeout, res_priority, res_action));
      end
      while (key_head < key_count && key_edge[key_head] + LATENCY < edge_now) begin
        if (key_check[key_head]) fail($sformatf("key %0d got no result", key_head));
        key_head++;
      end
      if (key_head < key_count && key_edge[key_head] + LATENCY == edge_now) begin
        if (!key_check[key_head]) begin
          if (res_valid) fail($sformatf("result for dropped key %0d", key_head));
        end else if (!res_valid) begin
          fail($sformatf("key %0d got no result at slice edge 40", key_head));
        end else begin
          results_total++;
          results_timeout += res_timeout;
          key_seen_timeout[key_head] = res_timeout;
          if (res_timeout && (res_hit || res_priority != 0 || res_action != 0)) fail("timeout with fields");
          if (!res_hit && (res_priority != 0 || res_action != 0)) fail("miss with fields");
          if (!(bool_match(key_expect[key_head], {3'b000, res_hit, res_priority, res_action}, res_timeout) ||
                bool_match(key_other[key_head], {3'b000, res_hit, res_priority, res_action}, res_timeout) ||
                (res_timeout && key_may_timeout[key_head]))) begin
            fail($sformatf("key %0d (taken at slice edge %0d): seen %h timeout %0d, expected %08h", key_head,
                           key_edge[key_head], {res_hit, res_priority, res_action}, res_timeout, key_expect[key_head]));
          end
        end
        key_head++;
      end else if (res_valid) begin
        fail("result with no key 40 edges before");
      end
    end
  end

  initial begin
    #(200_000.0);
    fail("watchdog");
    $finish;
  end

  task automatic start_up();
    string case_file;
    if (!$value$plusargs("case=%s", case_file)) case_file = "tests/cases/slice.txt";
    read_case(case_file);
    rst_n = 1'b0;
    idle(20);
    rst_n = 1'b1;
    idle(2);
    monitor_on = 1;
    load_tables();
    idle(4);
  endtask

  task automatic traffic(input int count, input int start, input int version);
    for (int number = 0; number < count; number++) begin
      offer(0, (start + number * 7) % set_size[0], version, NO_EXPECT, NO_EXPECT);
      idle(2);
    end
  endtask

  task automatic alone(input int set, input int index, input int version);
    offer(set, index, version, NO_EXPECT, NO_EXPECT);
    idle(50);
  endtask

  task automatic finish_run();
    idle(LATENCY + 4);
    $display("FIGURE latency_cycles 40");
    $display("results %0d, timeouts %0d", results_total, results_timeout);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic budget(input logic [31:0] value);
    write_word(15, 1, {32'h0, value});
  endtask

  task automatic write_with_key(input int bank, input int addr, input logic [63:0] word, input int set,
                                input int index, input int version);
    wr_valid = 1'b1;
    wr_bank = bank[3:0];
    wr_addr = addr[7:0];
    wr_data = word;
    offer(set, index, version, NO_EXPECT, NO_EXPECT);
    step();
  endtask

  // The timed keys were measured on this design: at budget 38 key 11 is the
  // longest that finishes, at 37 key 10. Their results only have to move
  // with the budget as the clamp says.
  int stress_spacing[5] = '{2, 4, 5, 6, 8};

  localparam int TIMED_38 = 11;
  localparam int TIMED_37 = 10;

  // The level-6 reader of the short-visit keys goes stale at age 30, in
  // mid-visit from this key on.
  localparam int SHORT_LOST = 9;

  task automatic probe_budget(input logic [31:0] value, input bit answer_37, input bit answer_38,
                              input bit answer_short);
    budget(value);
    idle(50);
    offer(5, TIMED_37, 0, answer_37 ? NO_EXPECT : MUST_TIMEOUT, NO_EXPECT);
    idle(50);
    offer(5, TIMED_38, 0, answer_38 ? NO_EXPECT : MUST_TIMEOUT, NO_EXPECT);
    idle(50);
    offer(0, 1, 0, answer_short ? NO_EXPECT : MUST_TIMEOUT, NO_EXPECT);
    idle(50);
  endtask

  // A lost path times out its key in every slot, also when later keys take
  // other slots before its collect edge. The deep keys lose theirs at levels
  // 2, 3, 4, 6 and 7. With ROOT_COUNT 1 the traffic keys miss at the root, so
  // each deep key is alone below it.
  task automatic lost_in_every_slot();
    apply_version(1);
    apply_version(2);
    idle(LATENCY);
    for (int index = 0; index < set_size[1]; index++) begin
      for (int slot = 0; slot < 32; slot++) begin
        while (edge_now[5:1] != slot[4:0]) idle(1);
        offer(1, index, 2, MUST_TIMEOUT, NO_EXPECT);
        idle(2);
        traffic(20, slot, 2);
        idle(4);
      end
    end
  endtask

  // paths that wait in the queues of the root and the deep stages
  task automatic queued_paths();
    int stall_bank;
    int stall_from;
    int stall_to;

    // fan keys alone, then close together
    for (int number = 0; number < set_size[0]; number++) alone(0, number, 0);
    for (int spacing = 2; spacing <= 4; spacing++) begin
      for (int number = 0; number < set_size[0]; number++) begin
        offer(0, number, 0, NO_EXPECT, NO_EXPECT);
        idle(number % 3 == 2 ? 50 : spacing);
      end
    end

    // Writes to an unused word hold bank 6, 7 or 8 for a few cycles under
    // each fan key, so its paths pile up in the queue behind it.
    for (int round = 0; round < 3; round++) begin
      for (int number = 0; number < set_size[0]; number++) begin
        stall_bank = 6 + (number + round) % 3;
        stall_from = 2 * stall_bank + (number * 7 + round) % 9;
        stall_to = stall_from + 2 + (number * 5 + round) % 7;
        offer(0, number, 0, NO_EXPECT, NO_EXPECT);
        for (int cycle = 0; cycle < 50; cycle++) begin
          if (cycle >= stall_from && cycle < stall_to) begin
            wr_valid = 1'b1;
            wr_bank = 4'(stall_bank);
            wr_addr = 8'd255;
            wr_data = '0;
          end
          step();
        end
      end
    end

    // bursts of keys on the rules of priority 1 and 2 back up the root queue
    for (int round = 0; round < 12; round++) begin
      for (int number = 0; number < 6; number++) begin
        offer(2, (round * 5 + number) % set_size[2], 0, NO_EXPECT, NO_EXPECT);
        idle(2);
      end
      idle(45);
    end

    // level-6 visits of misses that start one edge later for each key
    for (int round = 0; round < 2; round++) begin
      for (int number = 0; number < set_size[1]; number++) begin
        offer(1, number, 0, number >= SHORT_LOST ? MUST_TIMEOUT : NO_EXPECT, NO_EXPECT);
        idle(50 + 4 * round);
      end
    end

    // Ring keys of version 1, alone. A key of child 2, 3 or 4 waits in the
    // ring of its level while child 0 holds the reader, and takes one, two or
    // three ring entries, so the keys of child 2 decide in every entry. A
    // write to an unused word stalls the root visit of nine words and then
    // the bank of the key's level, at a different edge for each key.
    apply_version(1);
    idle(4);
    for (int number = 0; number < set_size[3]; number++) begin
      stall_bank = 2 + number / 24;
      offer(3, number, 1, NO_EXPECT, NO_EXPECT);
      for (int cycle = 0; cycle < 50; cycle++) begin
        if (cycle == 3 + number % 5 || cycle == 2 * stall_bank + 4 + number % 8) begin
          wr_valid = 1'b1;
          wr_bank = 4'(cycle == 3 + number % 5 ? 0 : stall_bank);
          wr_addr = 8'd255;
          wr_data = '0;
        end
        step();
      end
    end
  endtask

  // Holds a bank with writes to its unused word 255, so that no search read
  // of it is taken at slice edges first to last of the first key. Keys follow
  // two edges apart.
  task automatic offer_held(input int set, input int index, input int version, input logic [31:0] fixed,
                            input int count, input int bank, input int first, input int last, input int span);
    for (int cycle = 0; cycle < span; cycle++) begin
      if (cycle < 2 * count && cycle % 2 == 0) offer(set, index, version, fixed, NO_EXPECT);
      if (cycle >= first - 1 && cycle <= last - 1) begin
        wr_valid = 1'b1;
        wr_bank = 4'(bank);
        wr_addr = 8'd255;
        wr_data = '0;
      end
      step();
    end
  endtask

  // slice edge of the first read of level L, one-word nodes below the root
  function automatic int head_edge(input int level);
    return level == 0 ? 2 : 2 * level + 3;
  endfunction

  // The two-word nodes of version 12 are read at slice edges 3L+2 and 3L+3.
  // A held head path must still be read at b - 3(9-L) and a held reader one
  // edge later, and a key held one edge past that times out. Every later
  // level is then reached at its own limit. The one-word nodes of version 11
  // check the head alone, with two edges a level after it.
  task automatic stale_edges(input int value);
    int limit;
    budget(value);
    apply_version(11);
    idle(50);
    for (int level = 0; level <= 8; level++) begin
      for (int late = 0; late < 2; late++) begin
        for (int parity = 0; parity < 2; parity++) begin
          limit = value - 3 * (9 - level);
          if (edge_now[0] != parity[0]) idle(1);
          offer_held(0, 0, 11, late ? MUST_TIMEOUT : NO_EXPECT, 1, level, head_edge(level), limit - 1 + late, 46);
        end
      end
    end
    apply_version(12);
    idle(4);
    for (int level = 0; level <= 8; level++) begin
      for (int reader = 0; reader < 2; reader++) begin
        for (int late = 0; late < 2; late++) begin
          for (int parity = 0; parity < 2; parity++) begin
            limit = value - 3 * (9 - level) + reader;
            if (edge_now[0] != parity[0]) idle(1);
            offer_held(0, 0, 12, late ? MUST_TIMEOUT : NO_EXPECT, 1, level, 3 * level + 2 + reader,
                       limit - 1 + late, 46);
          end
        end
      end
    end
  endtask

  // Two keys walk one-word nodes whose bounds are all 2^v, and level L is held
  // while the second waits in the ring behind the first. Six rounds a level
  // put the second key once into every ring entry.
  task automatic ring_bounds();
    for (int version = 0; version < 12; version++) begin
      apply_version(version);
      idle(4);
      for (int level = 1; level <= 8; level++) begin
        for (int round = 0; round < 6; round++) begin
          offer_held(0, 0, version, NO_EXPECT, 2, level, head_edge(level), head_edge(level) + 3, 24);
        end
      end
    end
    idle(LATENCY);
  endtask

  // A key 64 edges after the same key has its timestamp, while the leaf's
  // broadcast register still holds the first key's hit. Only a valid
  // broadcast may raise a best, so the second key must be answered as well,
  // held at level L in the head or, six times, behind a third key in the ring.
  task automatic repeated_keys();
    int count;
    apply_version(11);
    idle(4);
    for (int level = 0; level <= 8; level++) begin
      for (int round = 0; round < 7; round++) begin
        count = round == 0 ? 1 : 2;
        offer(0, 0, 11, NO_EXPECT, NO_EXPECT);
        idle(66 - 2 * count);
        offer_held(0, 0, 11, NO_EXPECT, count, level, head_edge(level), head_edge(level) + 3, 50);
      end
    end
  endtask

  // A fork above level L sends its first child to a hit at slice edge 20,
  // while level L is held with the third child waiting in the ring behind the
  // filler child (24 keys, so in every ring entry), or in the head (8 keys).
  // The hit must prune it. Keys are taken at every timestamp modulo 8.
  task automatic late_paths();
    for (int level = 5; level <= 8; level++) begin
      apply_version(level + 8);
      idle(4);
      for (int number = 0; number < 32; number++) begin
        while (edge_now[2:0] != 3'(number)) idle(1);
        offer_held(1, 2 * (level - 5) + (number < 24 ? 0 : 1), level + 8, NO_EXPECT, 1, level, 2 * level + 4, 22,
                   50);
      end
    end
  endtask

  // A fork above level L sends its first child to a hit at slice edge 21,
  // and level L is held until the hit is known (one edge later for every
  // other key) with the second child in its head. That child's visit must
  // then stop at its second word, because the eight edges after it cannot win.
  task automatic late_stops();
    for (int level = 4; level <= 7; level++) begin
      apply_version(level + 13);
      idle(4);
      for (int number = 0; number < 8; number++) begin
        offer_held(2, level - 4, level + 13, NO_EXPECT, 1, level, 2 * level + 5, 21 + number % 2, 50);
      end
    end
  endtask

  // An invalid word ends a visit, so the next word, whose read is already
  // issued, must not start a path (versions 21 to 28, every key misses).
  task automatic invalid_words();
    for (int level = 1; level <= 8; level++) begin
      apply_version(level + 20);
      idle(4);
      alone(0, 0, level + 20);
    end
  endtask

  // Version 29 sends its third child to the leaf at slice edge 24 with the
  // key's best of 2500, behind the second child, which the leaf's head holds
  // while bank 8 is held. Its rule of 2450 must not overwrite the best. Six
  // rounds put it once into every ring entry.
  task automatic loose_leaf();
    apply_version(29);
    idle(4);
    for (int round = 0; round < 6; round++) offer_held(0, 0, 29, NO_EXPECT, 1, 8, 24, 26, 50);
  endtask

  // The fan key of set 3 is offered at cycle 0 and the single key at cycle 2,
  // and again at cycle again unless that is 0. The bank is held from slice
  // edge first to last of the fan key.
  task automatic fan_round(input int version, input int bank, input int first, input int last,
                           input logic [31:0] fan_fixed, input logic [31:0] single_fixed, input int again);
    for (int cycle = 0; cycle < 50; cycle++) begin
      if (cycle == 0) offer(3, 0, version, fan_fixed, NO_EXPECT);
      if (cycle == 2) offer(3, 1, version, single_fixed, NO_EXPECT);
      if (again != 0 && cycle == again) offer(3, 1, version, NO_EXPECT, NO_EXPECT);
      if (cycle >= first - 1 && cycle <= last - 1) begin
        wr_valid = 1'b1;
        wr_bank = 4'(bank);
        wr_addr = 8'd255;
        wr_data = '0;
      end
      step();
    end
  endtask

  // Version 30 fans the first key out into six paths at level 5 while that
  // level is held to edge 20, and the single key's path queues behind them,
  // which fills the head and the ring. The fan key's paths are then read at
  // edges 21 to 26, the last at its limit, so serving the single key ahead of
  // any of them times the fan key out. The single key's repeat takes a
  // seventh ring entry, so the six rounds start the fan at every entry.
  task automatic ring_order();
    apply_version(30);
    idle(4);
    for (int round = 0; round < 6; round++) fan_round(30, 5, 12, 20, NO_EXPECT, NO_EXPECT, 10);
  endtask

  // Version 31 fans the first key out into seven paths at level 3, which
  // fill the held level's head and ring, so the single key's path finds the
  // queue full and is lost. The hold ends one edge later than it must for
  // that. The fan key times out as well, because its last paths go stale.
  task automatic full_queue();
    apply_version(31);
    idle(4);
    for (int round = 0; round < 2; round++) begin
      if (edge_now[0] != round[0]) idle(1);
      fan_round(31, 3, 8, 15, MUST_TIMEOUT, MUST_TIMEOUT, 0);
    end
  endtask

  // Offers index first of a set at cycle 0 and index second, unless it is
  // negative, at cycle gap. The bank is held from slice edge hold_from to
  // hold_to of the first key.
  task automatic offer_pair_held(input int set, input int first, input int second, input int gap,
                                 input int version, input logic [31:0] first_fixed,
                                 input logic [31:0] second_fixed, input int bank, input int hold_from,
                                 input int hold_to, input int span);
    for (int cycle = 0; cycle < span; cycle++) begin
      if (cycle == 0) offer(set, first, version, first_fixed, NO_EXPECT);
      if (second >= 0 && cycle == gap) offer(set, second, version, second_fixed, NO_EXPECT);
      if (cycle >= hold_from - 1 && cycle <= hold_to - 1) begin
        wr_valid = 1'b1;
        wr_bank = 4'(bank);
        wr_addr = 8'd255;
        wr_data = '0;
      end
      step();
    end
  endtask

  // Version 0 of the late case. Key A forks above level 3 into its hit, a
  // path Z that level 3 reads at edge 19 and a path X that waits in the ring
  // behind Z until edge 19, when the hit of A must prune it. Key B, two edges
  // later, reads a node of three words at level 3 behind X, the last at the
  // reader's limit of edge 21, so a read of X times B out. A round without B
  // moves the ring by one entry, so X takes every entry in the rounds with B.
  task automatic pruned_ring();
    budget(38);
    apply_version(0);
    idle(50);
    for (int round = 0; round < 8; round++) begin
      offer_pair_held(0, 0, round % 4 == 3 ? -1 : 1, 2, 0, NO_EXPECT, NO_EXPECT, 3, 9, 18, 50);
    end
  endtask

  // Version 1 at budget 20, where every path runs behind its stale limits
  // and reaches the leaf too late to hit. The second path of the key arrives
  // while the leaf is held, so it waits in the leaf's ring at the collect
  // edge, which must remove it. The hold lasts until the key's timestamp
  // comes round again, and the key taken then (a miss at the root) must not
  // see the stale drop of a path left behind. Six rounds use every entry.
  task automatic late_leaf();
    budget(20);
    apply_version(1);
    idle(50);
    for (int round = 0; round < 6; round++) begin
      offer_pair_held(1, 0, 1, 64, 1, MUST_TIMEOUT, NO_EXPECT, 8, 19, 82, 110);
    end
    budget(38);
    idle(50);
  endtask

  // Key H forks at level 5 and holds level 6 with a long visit while seven
  // more of its paths fill the level-6 queue. Key A, two edges later, pushes
  // the path to its only rule into that full queue, so it must time out even
  // though the later keys, which miss at the root, clear their own slots of
  // the stage's lost flags while A's flag is set. The two rounds take A at
  // timestamps 28 and 29, both parities of slot 14.
  task automatic lost_path();
    next_case("tests/cases/slice_lost.txt");
    for (int round = 0; round < 2; round++) begin
      while (edge_now[5:0] != 6'(26 + round)) idle(1);
      offer(0, 0, 0, NO_EXPECT, NO_EXPECT);
      idle(2);
      offer(0, 1, 0, MUST_TIMEOUT, NO_EXPECT);
      idle(2);
      for (int number = 0; number < 18; number++) begin
        offer(1, number % set_size[1], 0, NO_EXPECT, NO_EXPECT);
        idle(2);
      end
    end
    idle(LATENCY);
  endtask

  // switch to another case file between tests of one run
  task automatic next_case(input string name);
    load_count = 0;
    update_count = 0;
    case_versions = 1;
    foreach (set_size[set]) set_size[set] = 0;
    read_case(name);
    idle(LATENCY + 4);
    load_tables();
    idle(4);
  endtask

  // Each key of set 0 is offered alone at falling budgets. The lowest budget
  // down to which a key is still answered is the edge by which its search has
  // finished, and the specification promises an answer at 30 for every key
  // within the two-edge limit.
  task automatic ready_sweep();
    int lowest[MAX_CASE_KEYS];
    int promised = 30;
    int first;
    int answered;
    int slowest = 0;
    void'($value$plusargs("ready_budget=%d", promised));
    for (int index = 0; index < set_size[0]; index++) lowest[index] = 39;
    answered = set_size[0];
    for (int value = 38; value >= 2 && answered > 0; value--) begin
      budget(value);
      idle(50);
      first = key_count;
      allow_timeouts = 1;
      for (int index = 0; index < set_size[0]; index++) alone(0, index, 0);
      allow_timeouts = 0;
      answered = 0;
      for (int index = 0; index < set_size[0]; index++) begin
        if (!key_seen_timeout[first + index] && lowest[index] == value + 1) begin
          lowest[index] = value;
          answered++;
        end
      end
    end
    for (int index = 0; index < set_size[0]; index++) begin
      $display("key %0d answered down to budget %0d", index, lowest[index]);
      if (lowest[index] > promised) fail($sformatf("key %0d needs budget %0d, above %0d", index, lowest[index], promised));
      if (lowest[index] > slowest) slowest = lowest[index];
    end
    $display("FIGURE lowest_budget %0d", slowest);
    budget(38);
    idle(50);
  endtask

  // Keys every two edges on each version of a stop case, whose visits stop at
  // word 1 of a longer node. Version 0 takes 100 keys and every later version
  // 40, enough to back up a queue that loses a cycle at each stop.
  task automatic stop_versions(input string name);
    int first;
    int late;
    next_case(name);
    for (int version = 0; version < case_versions; version++) begin
      apply_version(version);
      idle(4);
      first = key_count;
      for (int number = 0; number < (version == 0 ? 100 : 40); number++) begin
        offer(0, 0, version, NO_EXPECT, NO_EXPECT);
        idle(2);
      end
      idle(LATENCY + 4);
      late = 0;
      for (int number = first; number < key_count; number++) late += key_seen_timeout[number];
      $display("%s version %0d: %0d of %0d keys timed out", name, version, late, key_count - first);
    end
  endtask

  task automatic run_test(input string name);
    int first;
    int late;
    int changed;
    case (name)
      "workload": begin
        for (int number = 0; number < 4 * set_size[0]; number++) begin
          offer(0, (number * 41) % set_size[0], 0, NO_EXPECT, NO_EXPECT);
          idle(2);
        end
      end
      "visit": begin
        // long visits and the overflow key in two-edge traffic
        for (int index = 0; index < set_size[1]; index++) begin
          traffic(20, index, 0);
          offer(1, index, 0, NO_EXPECT, NO_EXPECT);
          idle(2);
          first = key_count;
          allow_timeouts = 1;
          traffic(index == 0 ? 10 : 22, index, 0);
          allow_timeouts = 0;
          traffic(30, index + 3, 0);
          idle(LATENCY + 2);
          late = 0;
          for (int number = first; number < key_count; number++) late += key_seen_timeout[number];
          $display("long key %0d: %0d later keys timed out", index, late);
        end

        // The deep keys again, moved through every slot, each followed by keys
        // that take their own slots before its collect edge.
        for (int round = 0; round < 64; round++) begin
          offer(1, set_size[1] - 3 + round % 3, 0, NO_EXPECT, NO_EXPECT);
          idle(2);
          allow_timeouts = 1;
          traffic(24, round, 0);
          allow_timeouts = 0;
          idle(3);
        end
        idle(LATENCY);
        lost_in_every_slot();
      end
      "writes": begin
        // a rule word changed under traffic: old or new before, new once past its store edge
        traffic(20, 0, 0);
        idle(LATENCY + 4);
        for (int number = 0; number < set_size[2]; number++) begin
          offer(2, number, 0, NO_EXPECT, case_code[2][number][1]);
          idle(2);
        end
        apply_version(1);
        idle(1);
        for (int number = 0; number < set_size[2]; number++) begin
          offer(2, number, 1, NO_EXPECT, NO_EXPECT);
          idle(2);
        end
        traffic(40, 1, 1);

        // ROOT_COUNT: a key in the write's own edge keeps the old count, one edge later sees the new
        changed = -1;
        for (int number = 0; number < set_size[0] && changed < 0; number++) begin
          if (case_code[0][number][1] != case_code[0][number][2]) changed = number;
        end
        if (changed < 0) fail("no key tells root counts 2 and 1 apart");
        idle(LATENCY + 4);
        for (int round = 0; round < 2; round++) begin
          write_with_key(15, 0, round == 0 ? 64'd1 : 64'd2, 0, changed, round == 0 ? 1 : 2);
          idle(LATENCY + 4);
          write_word(15, 0, round == 0 ? 64'd2 : 64'd1);
          idle(LATENCY + 4);
          write_word(15, 0, round == 0 ? 64'd1 : 64'd2);
          offer(0, changed, round == 0 ? 2 : 1, NO_EXPECT, NO_EXPECT);
          idle(LATENCY + 4);
        end

        // ROOT_COUNT 0: every key misses, at odd and even edges
        write_word(15, 0, 64'd0);
        idle(2);
        for (int number = 0; number < 8; number++) begin
          offer(0, number, 0, 32'h0, NO_EXPECT);
          idle(3);
        end
        idle(LATENCY + 4);
        write_word(15, 0, 64'd2);
        apply_version(2);
        idle(1);
        offer(0, 3, 2, NO_EXPECT, NO_EXPECT);
        idle(2);
        traffic(40, 3, 2);
      end
      "wide": begin
        apply_version(1);
        apply_version(2);
        apply_version(3);
        idle(4);
        for (int number = 0; number < set_size[3]; number++) alone(3, number, 3);
        apply_version(4);
        idle(4);
        for (int number = 0; number < set_size[4]; number++) alone(4, number, 4);
      end
      "budget": begin
        // budget 0 is held while keys flow 20 edges apart, then replaced by 37
        for (int number = 0; number < 10; number++) begin
          if (number == 3) budget(32'h0);
          if (number == 6) budget(32'd37);
          offer(0, number, 0, NO_EXPECT, NO_EXPECT);
          idle(20);
        end

        // hand-over: a key 41 edges after the last keeps the old budget, one 42 edges after takes the new
        idle(21);
        offer(5, TIMED_38, 0, NO_EXPECT, NO_EXPECT);
        idle(42);
        offer(5, TIMED_38, 0, MUST_TIMEOUT, NO_EXPECT);
        idle(20);
        budget(32'd1);
        idle(19);
        offer(0, 12, 0, NO_EXPECT, NO_EXPECT);
        idle(43);
        offer(0, 13, 0, MUST_TIMEOUT, NO_EXPECT);
        idle(20);
        for (int number = 0; number < 6; number++) begin
          if (number == 1) budget(32'd63);
          offer(0, number, 0, MUST_TIMEOUT, NO_EXPECT);
          idle(20);
        end
        idle(21);
        offer(0, 6, 0, MUST_TIMEOUT, NO_EXPECT);
        idle(42);
        offer(5, TIMED_38, 0, NO_EXPECT, NO_EXPECT);
        idle(43);

        // clamp ends, by the timed keys: key TIMED_38 needs exactly 38 edges, TIMED_37 one fewer
        probe_budget(32'd39, 1, 1, 1);
        probe_budget(32'd37, 1, 0, 1);
        probe_budget(32'd38, 1, 1, 1);
        probe_budget(32'hFFFF_FFE5, 1, 0, 1);
        probe_budget(32'd36, 0, 0, 1);
        probe_budget(32'd1, 0, 0, 0);
        probe_budget(32'd63, 1, 1, 1);
        probe_budget(32'd2, 0, 0, 0);
        probe_budget(32'd3, 0, 0, 0);

        // 30: keys alone are answered
        budget(32'd30);
        idle(60);
        for (int number = 0; number < 16; number++) alone(0, number, 0);

        // Below budget 38 the result is read back from the slot table, an odd
        // or even number of edges after the collect edge. Keys 50 edges apart
        // take every slot twice, once after a timeout and once after a hit,
        // with the other outcome.
        for (int value = 30; value <= 31; value++) begin
          budget(value);
          idle(60);
          for (int number = 0; number < 64; number++) begin
            if ((number + number / 32) % 2 == 0) offer(5, TIMED_38, 0, MUST_TIMEOUT, NO_EXPECT);
            else offer(0, number % 16, 0, NO_EXPECT, NO_EXPECT);
            idle(50);
          end

          // The key whose result leaves is read from the slot table while
          // the key 38 - b edges after it is collected, with the other outcome.
          for (int number = 0; number < 16; number++) begin
            offer(0, number, 0, NO_EXPECT, NO_EXPECT);
            idle(38 - value);
            offer(5, TIMED_38, 0, MUST_TIMEOUT, NO_EXPECT);
            idle(50);
          end
        end
        budget(32'd38);
        idle(60);
        traffic(40, 2, 0);
      end
      "stress": begin
        // overlapping paths at falling key spacings; a result that comes back must be exact
        foreach (stress_spacing[position]) begin
          first = key_count;
          for (int number = 0; number < set_size[0]; number++) begin
            offer(0, number, 0, NO_EXPECT, NO_EXPECT);
            idle(stress_spacing[position]);
          end
          idle(LATENCY);
          late = 0;
          for (int number = first; number < key_count; number++) late += key_seen_timeout[number];
          $display("spacing %0d: %0d of %0d keys timed out", stress_spacing[position], late, key_count - first);
        end
        // writes to unused words of every bank stall searches in mid-visit
        first = key_count;
        for (int number = 0; number < set_size[0]; number++) begin
          offer(0, number, 0, NO_EXPECT, NO_EXPECT);
          for (int cycle = 0; cycle < 6; cycle++) begin
            if (cycle % 2 == 0) begin
              wr_valid = 1'b1;
              wr_bank = 4'((number * 3 + cycle / 2) % 9);
              wr_addr = 8'(255 - number % 4);
              wr_data = {$urandom, $urandom};
            end
            step();
          end
        end
        idle(LATENCY);
        late = 0;
        for (int number = first; number < key_count; number++) late += key_seen_timeout[number];
        $display("spacing 6 with writes: %0d of %0d keys timed out", late, key_count - first);
        for (int number = 0; number < set_size[1]; number++) alone(1, number, 0);
        next_case("tests/cases/queues.txt");
        queued_paths();
      end
      "handover": begin
        // budget 0 (clamped to 2) taking over at the first key after a 41-edge gap
        for (int number = 0; number < 4; number++) begin
          if (number == 1) budget(32'h0);
          offer(0, number, 0, NO_EXPECT, NO_EXPECT);
          idle(20);
        end
        idle(22);
        offer(0, 4, 0, MUST_TIMEOUT, NO_EXPECT);
        idle(2);
        offer(0, 5, 0, MUST_TIMEOUT, NO_EXPECT);
        idle(60);
      end
      "holders": begin
        late_paths();
        late_stops();
        invalid_words();
        loose_leaf();
        repeated_keys();
        ring_bounds();
        ring_order();
        full_queue();
        stale_edges(38);
        stale_edges(31);
        next_case("tests/cases/slice_late.txt");
        pruned_ring();
        late_leaf();
      end
      "ready": ready_sweep();
      "forked": begin
        // a forked key every 50 edges inside traffic of one key every two edges
        for (int number = 0; number < 400; number++) begin
          if (number % 25 == 0) offer(1, (number / 25) % set_size[1], 0, NO_EXPECT, NO_EXPECT);
          else offer(0, (number * 7) % set_size[0], 0, NO_EXPECT, NO_EXPECT);
          idle(2);
        end
      end
      "prune": begin
        for (int version = 0; version < case_versions; version++) begin
          apply_version(version);
          idle(4);
          alone(0, version, version);
        end
      end
      "lost": lost_path();
      "reset": begin
        traffic(30, 0, 0);
        rst_n = 1'b0;
        for (int number = key_head; number < key_count; number++) key_check[number] = 0;
        idle(16);
        rst_n = 1'b1;
        idle(LATENCY + 2);
        for (int number = 0; number < 10; number++) begin
          offer(0, number, 0, 32'h0, NO_EXPECT);
          idle(2);
        end
        write_word(15, 0, 64'd2);
        idle(2);
        traffic(60, 1, 0);
      end
      "stops": begin
        budget(38);
        idle(50);
        stop_versions("tests/cases/stops.txt");
        stop_versions("tests/cases/rule_stops.txt");
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test may name several tests, separated by commas, which run in turn
  initial begin
    string names[$];
    int from;
    #(0.01);
    from = 0;
    for (int position = 0; position <= test_name.len(); position++) begin
      if (position == test_name.len() || test_name[position] == ",") begin
        names.push_back(test_name.substr(from, position - 1));
        from = position + 1;
      end
    end
    start_up();
    foreach (names[number]) run_test(names[number]);
    finish_run();
  end

endmodule
