// Self-checking testbench of acl_slice alone; expected results come from the reference model
module acl_slice_tb;

  localparam int LATENCY = 41;
  localparam int MAX_KEYS = 8192;
  localparam int MAX_CASE_KEYS = 256;
  localparam int MAX_VERSIONS = 24;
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

  initial begin
    int first;
    int late;
    int changed;
    #(0.01);
    start_up();
    case (test_name)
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
        repeated_keys();
        ring_bounds();
        stale_edges(38);
        stale_edges(31);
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
