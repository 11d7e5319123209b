// Self-checking testbench of acl_top; expected results come from the reference model's case files
module acl_top_tb;

  localparam int LATENCY = 48;
  localparam int MAX_KEYS = 16384;
  localparam int MAX_CASE_KEYS = 1024;
  localparam int WORKLOAD_KEYS = 1024;
  localparam int MAX_VERSIONS = 20;
  localparam int MAX_WRITES = 2048;
  localparam logic [31:0] MAY_TIMEOUT = 32'h4000_0000;
  localparam logic [31:0] MUST_TIMEOUT = 32'h2000_0000;
  localparam logic [31:0] NO_EXPECT = 32'hFFFF_FFFF;
  localparam logic [15:0] TIMEOUT_ACTION = 16'hFFFF;

  // register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_WDATA_LO = 12'h008;
  localparam logic [11:0] ADDR_WDATA_HI = 12'h00C;
  localparam logic [11:0] ADDR_WTARGET = 12'h010;

  // key record modes
  localparam int MODE_CHECK = 0;
  localparam int MODE_NONE = 1;
  localparam int MODE_PROBE = 2;

  real period_ns = 1.0;
  real clk_half_ns = 0.5;
  real apb_step_ns = 1.0;
  real pclk_period_ns = 5.0;
  // pclk rises on a falling clk edge and falls on a rising one, and the bench
  // drives its inputs at falling clk edges, so that every change of the run
  // falls on one of the two clk edges. Each extra time step costs a whole pass
  // over the design's clock gates in the simulator.
  real pclk_phase_ns = 0.5;
  string test_name;
  string current_test;
  string case_file;
  string case_dir = "tests/cases";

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
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic res_valid;
  logic [11:0] res_tag;
  logic res_hit;
  logic [11:0] res_priority;
  logic [15:0] res_action;
  logic res_timeout;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = '0;
  logic [5:0] scan_out;

  acl_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_tag(key_tag),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_hit(res_hit),
    .res_priority(res_priority),
    .res_action(res_action),
    .res_timeout(res_timeout),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ns = period_ns / 2.0;
    forever begin
      #(clk_half_ns) clk = ~clk;
    end
  end

  initial begin
    #(pclk_phase_ns);
    forever begin
      #(pclk_period_ns / 2.0) pclk = ~pclk;
    end
  end

  // A table write needs a few clk cycles of the fifty that it takes at 1 ns,
  // so tables loaded with no key in flight are loaded with clk at the pclk
  // rate. The workload run keeps clk at its period throughout, because its
  // activity gives the power figures. clk_shift_ns keeps the edge times of
  // the steady clock after such a load.
  real clk_shift_ns = 0.0;

  // The half period changes between edges at a point that puts the slow
  // clk edges on the pclk edges, and the APB then steps at the falling pclk
  // edge, so that a slow cycle also has two time steps.
  task automatic clock_rate(input bit slow);
    @(posedge pclk);
    #(slow ? pclk_period_ns - 0.25 : 0.25 * pclk_period_ns);
    clk_half_ns = slow ? pclk_period_ns / 2.0 : period_ns / 2.0;
    apb_step_ns = slow ? 0.5 * pclk_period_ns : 0.2 * pclk_period_ns;
    @(posedge clk);
    #(0.5 * period_ns);
    clk_shift_ns = $realtime - period_ns - (edge_now - 1) * period_ns;
  endtask

  // edge counters; readers in other always blocks see the index of the current edge
  longint edge_now = 0;
  longint pedge_now = 0;
  always @(posedge clk) edge_now <= edge_now + 1;
  always @(posedge pclk) pedge_now <= pedge_now + 1;

  // Cycles of each clock by phase of the run, printed at its end: start-up,
  // table loads, waits for a write to land, drains, keys alone, rst_n pulses,
  // other APB accesses, and traffic. Processes that run side by side share
  // one phase, the one set last.
  string phase = "start";
  longint phase_clk[string];
  longint phase_pclk[string];
  always @(posedge clk) phase_clk[phase] += 1;
  always @(posedge pclk) phase_pclk[phase] += 1;

  function automatic string enter(input string name);
    string saved;
    saved = phase;
    phase = name;
    return saved;
  endfunction

  int errors = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL %s (clk edge %0d, %0t)", message, edge_now, $realtime);
    errors++;
  endfunction

  // case file
  int case_versions = 1;
  int load_count = 0;
  int load_target[4096];
  int load_bank[4096];
  int load_addr[4096];
  logic [63:0] load_word[4096];
  int update_count = 0;
  int update_version[1024];
  int update_target[1024];
  int update_bank[1024];
  int update_addr[1024];
  logic [63:0] update_word[1024];
  int pattern_count = 0;
  int pattern_offset[64];
  int pattern_searched[64];
  int set_size[10];
  logic [127:0] case_key[10][MAX_CASE_KEYS];
  logic [31:0] case_code[10][MAX_CASE_KEYS][MAX_VERSIONS];

  function automatic string case_path(input string name);
    return {case_dir, "/", name};
  endfunction

  task automatic read_case(input string name);
    int fd;
    string token;
    string line;
    int code;
    int value;
    int key_set;
    int index;
    logic [127:0] key;
    logic [63:0] word;
    load_count = 0;
    update_count = 0;
    pattern_count = 0;
    case_versions = 1;
    foreach (set_size[set]) set_size[set] = 0;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      $finish;
    end
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s", token);
      if (code != 1) break;
      if (token == "#") begin
        void'($fgets(line, fd));
      end else if (token == "V") begin
        void'($fscanf(fd, "%d", case_versions));
      end else if (token == "L") begin
        void'($fscanf(fd, "%d %d %d %h", load_target[load_count], load_bank[load_count],
                      load_addr[load_count], word));
        load_word[load_count] = word;
        load_count++;
      end else if (token == "U") begin
        void'($fscanf(fd, "%d %d %d %d %h", update_version[update_count], update_target[update_count],
                      update_bank[update_count], update_addr[update_count], word));
        update_word[update_count] = word;
        update_count++;
      end else if (token == "P") begin
        void'($fscanf(fd, "%d %d", pattern_offset[pattern_count], pattern_searched[pattern_count]));
        pattern_count++;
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

  // staging registers as last written, so unchanged halves need no new write
  logic [31:0] staged_low = 'x;
  logic [31:0] staged_high = 'x;
  bit low_known = 0;
  bit high_known = 0;
  logic [31:0] target_written = 'x;

  function automatic void forget_staging();
    low_known = 0;
    high_known = 0;
  endfunction

  // APB sampling at the rising pclk edge
  logic apb_ready_seen;
  logic apb_error_seen;
  logic [31:0] apb_data_seen;
  always @(posedge pclk) begin
    apb_ready_seen = apb_pready;
    apb_error_seen = apb_pslverr;
    apb_data_seen = apb_prdata;
  end

  bit apb_abort = 0;
  longint apb_access_edge;
  longint apb_done_edge;
  int apb_wait_cycles;

  task automatic pclk_step();
    @(posedge pclk);
    #(apb_step_ns);
  endtask

  // One transfer from the setup phase; returns 0 done, 1 error, 2 aborted by presetn
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] read_data, output int status);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    pclk_step();
    apb_penable = 1'b1;
    apb_access_edge = edge_now;
    apb_wait_cycles = 0;
    status = 2;
    read_data = '0;
    while (!apb_abort) begin
      // the sampler runs at the edge, so read its values just after it
      @(posedge pclk);
      #(apb_step_ns);
      if (apb_abort) break;
      if (apb_ready_seen) begin
        if ($isunknown(apb_error_seen)) fail($sformatf("unknown apb_pslverr in the access to %03h", addr));
        status = apb_error_seen ? 1 : 0;
        read_data = apb_data_seen;
        break;
      end
      apb_wait_cycles++;
      if (apb_wait_cycles > 400) begin
        fail($sformatf("APB access to %03h never ended", addr));
        status = 1;
        break;
      end
    end
    apb_done_edge = edge_now;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output int status);
    logic [31:0] ignored;
    if (addr == ADDR_WDATA_LO || addr == ADDR_WDATA_HI) forget_staging();
    apb_transfer(1'b1, addr, data, ignored, status);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output int status);
    apb_transfer(1'b0, addr, '0, data, status);
    if (status != 2 && apb_wait_cycles != 0) fail($sformatf("read of %03h was held", addr));
    // ID and STATUS have reset values, so no bit of them may be unknown
    if (status == 0 && (addr == ADDR_ID || addr == ADDR_STATUS) && $isunknown(data)) begin
      fail($sformatf("read of %03h gave unknown bits %08h", addr, data));
    end
  endtask

  // table writes; a window per WTARGET write for the withheld key
  int write_count = 0;
  longint write_start[MAX_WRITES];
  longint write_end[MAX_WRITES];
  int write_version[MAX_WRITES];
  int write_status[MAX_WRITES];
  longint write_withheld[MAX_WRITES];
  int write_timeouts[MAX_WRITES];
  int base_version = 0;
  function automatic logic [31:0] target_word(input int target, input int bank, input int addr);
    logic [31:0] word;
    word = '0;
    word[7:0] = addr[7:0];
    word[11:8] = bank[3:0];
    if (target >= 8) word[15] = 1'b1;
    else word[14:12] = target[2:0];
    return word;
  endfunction

  task automatic table_write(input int target, input int bank, input int addr, input logic [63:0] word,
                             input int version, output int status);
    int part;
    if (!low_known || staged_low != word[31:0]) begin
      apb_write(ADDR_WDATA_LO, word[31:0], part);
      if (part == 2) begin
        status = 2;
        forget_staging();
        return;
      end
      if (part != 0) fail("WDATA_LO write failed");
      staged_low = word[31:0];
      low_known = 1;
    end
    if (bank < 8 && (!high_known || staged_high != word[63:32])) begin
      apb_write(ADDR_WDATA_HI, word[63:32], part);
      if (part == 2) begin
        status = 2;
        forget_staging();
        return;
      end
      if (part != 0) fail("WDATA_HI write failed");
      staged_high = word[63:32];
      high_known = 1;
    end
    write_start[write_count] = edge_now + 1;
    write_end[write_count] = 64'h7FFF_FFFF_FFFF;
    write_version[write_count] = version;
    write_withheld[write_count] = -1;
    write_timeouts[write_count] = 0;
    write_count++;
    apb_write(ADDR_WTARGET, target_word(target, bank, addr), status);
    if (status == 0) target_written = target_word(target, bank, addr);
    write_end[write_count - 1] = apb_done_edge;
    write_status[write_count - 1] = status;
  endtask

  task automatic load_tables();
    string saved_phase;
    int status;
    bit slow;
    saved_phase = enter("load");
    slow = quiet();
    if (slow) clock_rate(1);
    for (int index = 0; index < load_count; index++) begin
      table_write(load_target[index], load_bank[index], load_addr[index], load_word[index], -1, status);
      if (status != 0) fail($sformatf("load write %0d ended with status %0d", index, status));
    end
    if (slow) clock_rate(0);
    phase = saved_phase;
  endtask

  task automatic apply_version(input int version, input bit linking);
    string saved_phase;
    int status;
    int last;
    bit slow;
    saved_phase = enter("load");
    slow = quiet();
    if (slow) clock_rate(1);
    last = -1;
    for (int index = 0; index < update_count; index++) begin
      if (update_version[index] == version) last = index;
    end
    for (int index = 0; index < update_count; index++) begin
      if (update_version[index] == version) begin
        table_write(update_target[index], update_bank[index], update_addr[index], update_word[index],
                    (linking && index == last) ? version : -1, status);
        if (status != 0) fail($sformatf("update write %0d ended with status %0d", index, status));
      end
    end
    if (slow) clock_rate(0);
    phase = saved_phase;
  endtask

  // key records
  int key_count = 0;
  int key_head = 0;
  longint key_edge[MAX_KEYS];
  int key_set[MAX_KEYS];
  int key_index[MAX_KEYS];
  int key_mode[MAX_KEYS];
  logic [31:0] key_fixed[MAX_KEYS];
  bit key_may_timeout[MAX_KEYS];
  bit key_searched[MAX_KEYS];
  bit key_seen_timeout[MAX_KEYS];
  bit key_seen[MAX_KEYS];
  bit key_dynamic[MAX_KEYS];
  logic [31:0] key_code_seen[MAX_KEYS];
  bit allow_timeouts = 0;
  longint last_accepted = -10;
  longint last_searched = -10;
  bit accepting = 0;
  bit monitor_on = 0;
  int results_total = 0;
  int results_timeout = 0;
  int latency_min = 1000;
  int latency_max = 0;
  real first_result_ns = 0.0;
  real last_result_ns = 0.0;
  int window_good = 0;
  bit window_open = 0;
  bit traffic_run = 0;

  // no key in flight and none to come from a process beside the caller
  function automatic bit quiet();
    if (current_test == "workload" || traffic_run) return 0;
    return key_count == 0 || edge_now > key_edge[key_count - 1] + LATENCY + 2;
  endfunction

  // Offer a key for the next clk edge; the caller is between edges
  task automatic offer_key(input int set, input int index, input int version, input logic [31:0] fixed);
    int number;
    longint edge_offered;
    bit searched;
    number = key_count;
    edge_offered = edge_now;
    key_valid = 1'b1;
    key_data = case_key[set][index];
    key_tag = number[11:0];
    key_edge[number] = edge_offered;
    key_set[number] = set;
    key_index[number] = index;
    key_fixed[number] = fixed;
    key_seen[number] = 0;
    key_seen_timeout[number] = 0;
    key_dynamic[number] = (version < 0);
    key_may_timeout[number] = allow_timeouts;
    if (accepting) begin
      searched = !(last_accepted == edge_offered - 1 && last_searched == edge_offered - 1);
      last_accepted = edge_offered;
      if (searched) last_searched = edge_offered;
      key_mode[number] = MODE_CHECK;
      key_searched[number] = searched;
      if (!searched) key_fixed[number] = MUST_TIMEOUT;
      else if (fixed == NO_EXPECT) key_fixed[number] = case_code[set][index][version < 0 ? 0 : version];
    end else begin
      key_mode[number] = MODE_NONE;
      key_searched[number] = 0;
    end
    key_count++;
  endtask

  task automatic clk_step();
    @(posedge clk);
    #(0.5 * period_ns);
    key_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) clk_step();
  endtask

  // waits in clk cycles for processes that run beside the key driver
  task automatic tick(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #(0.5 * period_ns);
    end
  endtask

  // versions a key may see, from the writes around it
  task automatic key_versions(input int number, output int low, output int high, output bit may_timeout);
    longint edge_key;
    edge_key = key_edge[number];
    low = base_version;
    high = base_version;
    may_timeout = 0;
    for (int write = 0; write < write_count; write++) begin
      if (edge_key >= write_start[write] && edge_key <= write_end[write]) may_timeout = 1;
      if (write_version[write] < 0) continue;
      if (edge_key + LATENCY < write_start[write]) continue;
      if ((write_withheld[write] >= 0 && edge_key >= write_withheld[write] + 2) ||
          (write_end[write] < 64'h7FFF_FFFF_FFFF && edge_key > write_end[write] + 2)) begin
        low = write_version[write];
        high = write_version[write];
      end else begin
        high = write_version[write];
      end
    end
  endtask

  function automatic logic [31:0] result_code();
    return {3'b000, res_hit, res_priority, res_action};
  endfunction

  task automatic check_result(input int number);
    logic [31:0] expected;
    logic [31:0] seen;
    int low;
    int high;
    bit may_timeout;
    bit matched;
    seen = result_code();
    if (res_tag != number[11:0]) begin
      fail($sformatf("key %0d: tag %03h, expected %03h", number, res_tag, number[11:0]));
    end
    if (res_timeout && (res_hit || res_priority != 0 || res_action != TIMEOUT_ACTION)) begin
      fail($sformatf("key %0d: timeout with fields %08h", number, seen));
    end
    if (!res_hit && !res_timeout && (res_priority != 0 || res_action != 0)) begin
      fail($sformatf("key %0d: miss with fields %08h", number, seen));
    end
    key_seen[number] = 1;
    key_seen_timeout[number] = res_timeout;
    key_code_seen[number] = seen;

    // timeouts inside a write window are the withheld keys
    for (int write = 0; write < write_count; write++) begin
      if (res_timeout && key_edge[number] >= write_start[write] && key_edge[number] <= write_end[write]) begin
        write_timeouts[write]++;
        if (write_withheld[write] < 0) write_withheld[write] = key_edge[number];
      end
    end

    if (key_dynamic[number] && key_searched[number] && key_fixed[number] != MUST_TIMEOUT) begin
      key_versions(number, low, high, may_timeout);
      may_timeout = may_timeout || key_may_timeout[number];
      if (res_timeout) begin
        matched = may_timeout;
        for (int version = low; version <= high; version++) begin
          if (case_code[key_set[number]][key_index[number]][version] & (MAY_TIMEOUT | MUST_TIMEOUT)) matched = 1;
        end
      end else begin
        matched = 0;
        for (int version = low; version <= high; version++) begin
          expected = case_code[key_set[number]][key_index[number]][version];
          if (!(expected & MUST_TIMEOUT) && (expected & ~MAY_TIMEOUT) == seen) matched = 1;
        end
      end
      if (!matched) begin
        fail($sformatf("key %0d (set %0d index %0d, edge %0d): seen %08h timeout %0d, versions %0d to %0d allow %08h / %08h",
                       number, key_set[number], key_index[number], key_edge[number], seen, res_timeout,
                       low, high, case_code[key_set[number]][key_index[number]][low],
                       case_code[key_set[number]][key_index[number]][high]));
      end
      return;
    end

    expected = key_fixed[number];
    if (res_timeout) begin
      if (!(expected & (MAY_TIMEOUT | MUST_TIMEOUT)) && !key_may_timeout[number]) begin
        fail($sformatf("key %0d (set %0d index %0d): timeout, expected %08h", number, key_set[number],
                       key_index[number], expected));
      end
    end else if (expected & MUST_TIMEOUT) begin
      fail($sformatf("key %0d (set %0d index %0d): %08h, expected a timeout", number, key_set[number],
                     key_index[number], seen));
    end else if ((expected & ~MAY_TIMEOUT) != seen) begin
      fail($sformatf("key %0d (set %0d index %0d): %08h, expected %08h", number, key_set[number],
                     key_index[number], seen, expected & ~MAY_TIMEOUT));
    end
  endtask

  // A comparison with an unknown operand is never true, so an unknown result
  // would pass every check of the monitor. It fails the run here instead.
  function automatic void check_known();
    if ($isunknown(res_valid)) begin
      fail($sformatf("unknown res_valid %b", res_valid));
    end else if (res_valid && $isunknown({res_tag, res_hit, res_priority, res_action, res_timeout})) begin
      fail($sformatf("unknown result: tag %h hit %b priority %h action %h timeout %b", res_tag, res_hit,
                     res_priority, res_action, res_timeout));
    end
  endfunction

  // result monitor
  always @(posedge clk) begin
    if (monitor_on) begin
      check_known();
      while (key_head < key_count && key_edge[key_head] + LATENCY < edge_now) begin
        if (key_mode[key_head] == MODE_CHECK) fail($sformatf("key %0d got no result", key_head));
        key_head++;
      end
      if (key_head < key_count && key_edge[key_head] + LATENCY == edge_now) begin
        if (key_mode[key_head] == MODE_NONE) begin
          if (res_valid) fail($sformatf("result for ignored or dropped key %0d", key_head));
        end else if (!res_valid) begin
          fail($sformatf("key %0d got no result at edge 48", key_head));
        end else if (key_mode[key_head] == MODE_PROBE) begin
          if (res_tag != key_head[11:0]) fail($sformatf("probe key %0d: tag %03h", key_head, res_tag));
          key_seen[key_head] = 1;
          key_seen_timeout[key_head] = res_timeout;
          key_code_seen[key_head] = result_code();
        end else begin
          check_result(key_head);
          results_total++;
          if (res_timeout) results_timeout++;
          latency_min = (LATENCY < latency_min) ? LATENCY : latency_min;
          latency_max = (LATENCY > latency_max) ? LATENCY : latency_max;
          if (window_open) begin
            if (window_good == 0 && !res_timeout) first_result_ns = $realtime;
            if (!res_timeout) begin
              window_good++;
              last_result_ns = $realtime;
            end
          end
        end
        key_head++;
      end else if (res_valid) begin
        fail("result with no key 48 edges before");
      end
    end
  end

  // watchdog
  initial begin
    #(400_000.0);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // resets
  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    idle(20);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    idle(4);
    accepting = 1;
    last_accepted = -10;
    last_searched = -10;
    repeat (4) pclk_step();
    wait_clk_out_of_reset();
    monitor_on = 1;
    phase = "traffic";
  endtask

  task automatic wait_clk_out_of_reset();
    logic [31:0] status_word;
    int status;
    for (int tries = 0; tries < 40; tries++) begin
      apb_read(ADDR_STATUS, status_word, status);
      if (status == 0 && !status_word[0]) return;
    end
    fail("STATUS.clk_reset never fell");
  endtask

  task automatic wait_not_busy();
    string saved_phase;
    logic [31:0] status_word;
    int status;
    saved_phase = enter("wait");
    for (int tries = 0; tries < 40; tries++) begin
      apb_read(ADDR_STATUS, status_word, status);
      if (status == 0 && !status_word[1]) begin
        phase = saved_phase;
        return;
      end
    end
    fail("STATUS.busy never fell");
    phase = saved_phase;
  endtask

  // idle cycles after a write has landed, before the next keys
  task automatic settle(input int cycles);
    string saved_phase;
    saved_phase = enter("wait");
    idle(cycles);
    phase = saved_phase;
  endtask

  task automatic drain();
    string saved_phase;
    saved_phase = enter("drain");
    idle(LATENCY + 4);
    phase = saved_phase;
  endtask

  // keys spaced so that no other key is in flight
  task automatic alone(input int set, input int index, input int version);
    string saved_phase;
    saved_phase = enter("alone");
    offer_key(set, index, version, NO_EXPECT);
    idle(LATENCY);
    phase = saved_phase;
  endtask

  task automatic traffic(input int set, input int count, input int start, input int version);
    for (int number = 0; number < count; number++) begin
      offer_key(set, (start + number * 7) % set_size[set], version, NO_EXPECT);
      idle(2);
    end
  endtask

  task automatic print_figures();
    if (latency_min == LATENCY && latency_max == LATENCY) $display("FIGURE latency_cycles %0d", LATENCY);
    else $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // set while a later test of the run is still to come
  bit more_tests = 0;

  task automatic finish_run();
    drain();
    if (more_tests) return;
    for (int number = 0; number < key_count; number++) begin
      if (key_mode[number] == MODE_CHECK && !key_seen[number]) fail($sformatf("key %0d never answered", number));
    end
    print_figures();
    foreach (phase_clk[name]) $display("PHASE %s clk %0d pclk %0d", name, phase_clk[name], phase_pclk[name]);
    $display("results %0d, timeouts %0d, table writes %0d", results_total, results_timeout, write_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // every WTARGET write in full-rate traffic withholds exactly one key
  task automatic check_withheld(input int first, input int last);
    for (int write = first; write < last; write++) begin
      if (write_timeouts[write] != 1) begin
        fail($sformatf("write %0d (edges %0d to %0d): %0d timeouts, expected one", write, write_start[write],
                       write_end[write], write_timeouts[write]));
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // workload: one key every two cycles, all groups loaded

  task automatic run_workload();
    if (!$value$plusargs("case=%s", case_file)) case_file = case_path("workload.txt");
    read_case(case_file);
    start_up();
    load_tables();
    wait_not_busy();
    settle(60);
    window_open = 1;
    for (int number = 0; number < WORKLOAD_KEYS; number++) begin
      offer_key(0, (number * 263) % set_size[0], 0, NO_EXPECT);
      idle(2);
    end
    drain();
    window_open = 0;
    if (window_good > 0) begin
      $display("FIGURE lookups_per_us %0.1f",
               window_good * 1000.0 / (last_result_ns - first_result_ns + 2.0 * period_ns));
    end else begin
      fail("no result in the steady window");
    end
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // merge: key spacing, ties between groups, misses, one slice overflowing

  task automatic run_merge();
    longint base;
    int index;
    read_case(case_path("merge.txt"));
    start_up();
    load_tables();
    wait_not_busy();
    settle(60);

    // spacing patterns against the model's verdicts
    for (int round = 0; round < 3; round++) begin
      base = edge_now;
      index = round * 5;
      for (int position = 0; position < pattern_count; position++) begin
        while (edge_now < base + pattern_offset[position]) idle(1);
        offer_key(0, (index + position) % set_size[0], 0, NO_EXPECT);
        if (key_searched[key_count - 1] != pattern_searched[position][0]) begin
          fail($sformatf("bench spacing disagrees with the model at offset %0d", pattern_offset[position]));
        end
        idle(1);
      end
      idle(10);
    end

    // a long run of back-to-back keys
    for (int number = 0; number < 24; number++) begin
      offer_key(0, number % set_size[0], 0, NO_EXPECT);
      idle(1);
    end
    idle(8);

    // full rate over the spacing keys
    traffic(0, 96, 0, 0);
    idle(60);

    // ties and the overflow keys, alone
    for (int number = 0; number < set_size[1]; number++) alone(1, number, 0);
    for (int number = 0; number < set_size[2]; number++) alone(2, number, 0);

    // each overflow key in full-rate traffic; its long visit (40 words) may take
    // ceil(40/2)+2 later keys with it, and the keys after those are answered
    for (int number = 0; number < set_size[2]; number++) begin
      traffic(0, 4, number, 0);
      offer_key(2, number, 0, NO_EXPECT);
      idle(2);
      allow_timeouts = 1;
      traffic(0, 22, number + 1, 0);
      allow_timeouts = 0;
      traffic(0, 6, number + 2, 0);
    end
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // trie: roots of 256 and three edges, a hit pruning queued paths, long visits

  task automatic long_visit(input int index, input int words);
    int limit;
    int first;
    int late;
    limit = (words + 1) / 2 + 2;
    traffic(3, 30, index * 11, 2);
    offer_key(2, index, 2, NO_EXPECT);
    idle(2);
    first = key_count;
    traffic(3, limit, index * 13, 2);
    for (int number = first; number < key_count; number++) key_may_timeout[number] = 1;
    late = key_count;
    traffic(3, 40, index * 17, 2);
    drain();
    late = 0;
    for (int number = first; number < first + limit; number++) late += key_seen_timeout[number];
    $display("long visit of %0d words: %0d of the next %0d keys timed out", words, late, limit);
  endtask

  task automatic run_trie();
    read_case(case_path("trie.txt"));
    start_up();
    load_tables();
    wait_not_busy();
    settle(60);

    // root of 256 edges
    for (int number = 0; number < set_size[0]; number++) alone(0, number, 0);

    // root of three edges
    apply_version(1, 0);
    wait_not_busy();
    settle(10);
    for (int number = 0; number < set_size[0]; number++) alone(0, number, 1);

    // slice 1 empty; the hit prunes the queued paths of its own key
    apply_version(2, 0);
    wait_not_busy();
    settle(10);
    for (int number = 0; number < set_size[1]; number++) alone(1, number, 2);
    for (int number = 0; number < set_size[2]; number++) alone(2, number, 2);

    // long visits under full-rate traffic
    long_visit(0, 16);
    long_visit(1, 32);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // paths: overlapping rules, so searches fork and queues back up; a result
  // that comes back must be exact

  int path_spacing[2] = '{5, 6};

  task automatic run_paths();
    int first;
    int late;
    read_case(case_path("paths.txt"));
    start_up();
    load_tables();
    wait_not_busy();
    settle(60);
    foreach (path_spacing[position]) begin
      first = key_count;
      for (int number = 0; number < set_size[0]; number++) begin
        offer_key(0, number, 0, NO_EXPECT);
        idle(path_spacing[position]);
      end
      drain();
      late = 0;
      for (int number = first; number < key_count; number++) late += key_seen_timeout[number];
      $display("spacing %0d: %0d of %0d keys timed out", path_spacing[position], late, key_count - first);
    end
    for (int number = 0; number < set_size[1]; number++) alone(1, number, 0);
    for (int number = 0; number < set_size[2]; number++) alone(2, number, 0);
    drain();
    one_slice_decides();
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // slices: every slice holds the same tables below its own root edge, so a
  // key's first chunk picks the one slice that searches it

  // the level-6 reader of the short-visit keys goes stale in mid-visit from this pick on
  localparam int SHORT_LOST = 7;
  localparam int DEEP_LEVELS = 5;
  localparam int STALL_BANKS[3] = '{4, 6, 7};

  // edges from the call of a write to its stall key, so that the write holds
  // the bank while the key's reader is in mid-visit at that level
  localparam int STALL_DELAYS[3] = '{15, 11, 9};

  // switch to another case file between tests of one run
  task automatic next_case(input string name);
    read_case(name);
    forget_staging();
    load_tables();
    wait_not_busy();
    settle(10);
  endtask

  // a write that holds one bank of every slice, and a stall key some edges after its call
  task automatic stall_at(input int group, input int bank, input int delay);
    int status;
    fork
      begin
        table_write(8, bank, 255, 64'h0, -1, status);
        if (status != 0) fail("stall write failed");
      end
      begin
        idle(delay);
        offer_key(7, (bank == 4 ? 0 : bank == 6 ? 8 : 16) + group, 0, NO_EXPECT);
        idle(1);
      end
    join
    idle(40);
  endtask

  // slice of each run, so that every slice's six runs meet six ring places
  // and the four slices of a batch differ
  function automatic int queue_group(input int run);
    return (run / 6 + run % 6) % 8;
  endfunction

  task automatic one_slice_decides();
    next_case(case_path("slices.txt"));

    // Each deep key loses its path at one level of one slice, where its
    // reader goes stale long before the 16 words are read. Keys every two
    // edges take all 32 slots, and eight passes put every slot in every slice.
    for (int level = 0; level < DEEP_LEVELS; level++) begin
      for (int pass = 0; pass < 8; pass++) begin
        for (int number = 0; number < 32; number++) begin
          offer_key(3, level * 8 + (number + pass) % 8, 0, MUST_TIMEOUT);
          idle(2);
        end
      end
    end
    drain();

    // race keys: B passes the stage that sees A's hit at a different edge for each pick
    for (int number = 0; number < set_size[0]; number++) begin
      offer_key(0, number, 0, NO_EXPECT);
      idle(6);
    end

    // Ring keys: the queued children must see the first child's hit. A long
    // key queues three and a short one queues one, so a round of one long and
    // two short keys moves each child on by five entries of the ring.
    for (int round = 0; round < 6; round++) begin
      for (int level = 0; level < 2; level++) begin
        for (int kind = 0; kind < 3; kind++) begin
          for (int group = 0; group < 8; group++) begin
            offer_key(5, level * 16 + (kind == 0 ? 0 : 8) + group, 0, NO_EXPECT);
            idle(8);
          end
        end
      end
    end

    // the level-2 reader of the stale keys goes stale in mid-visit
    for (int number = 0; number < set_size[6]; number++) begin
      offer_key(6, number, 0, MUST_TIMEOUT);
      idle(7);
    end

    // short visits at level 6 that start one edge later for each pick
    for (int number = 0; number < set_size[1]; number++) begin
      offer_key(1, number, 0, number / 8 >= SHORT_LOST ? MUST_TIMEOUT : NO_EXPECT);
      idle(7);
    end

    // fan keys, one slice at a time and then closer together
    for (int number = 0; number < set_size[4]; number++) begin
      offer_key(4, number, 0, NO_EXPECT);
      idle(number < set_size[4] / 2 ? 6 : 2);
    end
    drain();

    // A write to an unused word holds bank 4, 6 or 7 of every slice for one
    // cycle while a stall key's reader is in mid-visit there. The key's edge
    // at that level is the last one, so the visit must go on after the stall.
    for (int group = 0; group < 8; group++) begin
      foreach (STALL_BANKS[bank]) begin
        for (int delay = 0; delay < 2; delay++) stall_at(group, STALL_BANKS[bank], STALL_DELAYS[bank] + delay);
      end
    end
    drain();

    // Three race keys two edges apart in one slice. The second reads the
    // 9-word level-1 node behind the first until its reader goes stale, and
    // the third waits at the queue head until it goes stale there.
    for (int group = 0; group < 8; group++) begin
      offer_key(0, group, 0, NO_EXPECT);
      idle(2);
      offer_key(0, 8 + group, 0, MUST_TIMEOUT);
      idle(2);
      offer_key(0, 16 + group, 0, MUST_TIMEOUT);
      idle(2);
    end
    drain();

    // ROOT_COUNT 256: every root visit stops at the invalid word 1
    apply_version(1, 0);
    wait_not_busy();
    settle(10);
    for (int number = 0; number < 32; number++) begin
      offer_key(0, number * 3 % set_size[0], 1, NO_EXPECT);
      idle(4);
    end
    drain();

    // ROOT_COUNT 4 and the queue tables below root word 1
    apply_version(2, 0);
    wait_not_busy();
    settle(10);

    // A key of child 2, 3 or 4 waits in the level-5 ring while child 0 holds
    // the reader, so its result is lost with any ring entry.
    for (int round = 0; round < 6; round++) begin
      for (int group = 0; group < 8; group++) begin
        offer_key(8, (4 - round % 3) * 8 + group, 2, NO_EXPECT);
        idle(6);
      end
    end
    drain();

    // A key hits child 0's rule, the last leaf word that its slice reads for
    // a while. Exactly 64 edges later the third of three keys two edges apart
    // waits one cycle in the root ring with the same timestamp, while no hit
    // is broadcast. Each run of three adds one entry to the root ring of every
    // slice, and queue_group gives each slice its six runs at six different
    // ring places. Four slices take turns in a batch of 128 edges.
    for (int batch = 0; batch < 12; batch++) begin
      for (int turn = 0; turn < 4; turn++) begin
        offer_key(8, queue_group(batch * 4 + turn), 2, NO_EXPECT);
        idle(turn < 3 ? 16 : 12);
      end
      for (int turn = 0; turn < 4; turn++) begin
        offer_key(9, queue_group(batch * 4 + turn), 2, NO_EXPECT);
        idle(2);
        offer_key(9, queue_group(batch * 4 + turn), 2, NO_EXPECT);
        idle(2);
        offer_key(8, 32 + queue_group(batch * 4 + turn), 2, NO_EXPECT);
        idle(12);
      end
      idle(4);
    end
  endtask

  //--------------------------------------------------------------------------
  // groups: the same queue and prune situations in every slice

  localparam int STOP_LEVELS = 4;
  localparam int RING_LEVELS = 2;
  localparam int STALE_LEVELS = 5;

  // Each stale key loses its path at one level, where its queued children go
  // stale while the first child reads 20 words. A miss key of the same slice,
  // taken 12 edges later, is still in flight when that happens. Every key
  // reads four root words in every slice, so keys four edges apart keep the
  // root bank busy without a backlog.
  task automatic stale_pass(input int level);
    for (int step = 0; step <= 8; step++) begin
      if (step < 8) offer_key(2, level * 8 + step, 0, MUST_TIMEOUT);
      idle(4);
      if (step > 0) offer_key(3, step - 1, 0, NO_EXPECT);
      idle(4);
    end
  endtask

  task automatic run_groups();
    int status;
    read_case(case_path("top_groups.txt"));
    start_up();
    load_tables();
    wait_not_busy();
    settle(60);

    // A visit must stop on the first word whose bound equals the best, once
    // the fast path's hit is broadcast.
    for (int level = 0; level < STOP_LEVELS; level++) begin
      for (int group = 0; group < 8; group++) begin
        offer_key(0, level * 8 + group, 0, NO_EXPECT);
        idle(6);
      end
    end

    // Ring keys at levels 3 and 4 in every slice. A round of one long and two
    // short keys moves the ring's tail on by five entries, so six rounds give
    // each deciding child six ring places.
    for (int round = 0; round < 6; round++) begin
      for (int level = 0; level < RING_LEVELS; level++) begin
        for (int kind = 0; kind < 3; kind++) begin
          for (int group = 0; group < 8; group++) begin
            offer_key(1, (level * 4 + (kind == 0 ? round % 3 : 3)) * 8 + group, 0, NO_EXPECT);
            idle(4);
          end
        end
      end
    end

    // Leaf keys: in the first fork child 2 decides from the leaf ring, in the
    // second child 1 from the head register. A long key queues two ring
    // entries and a short key one.
    for (int round = 0; round < 6; round++) begin
      for (int kind = 0; kind < (round < 2 ? 4 : 2); kind++) begin
        for (int group = 0; group < 8; group++) begin
          offer_key(4, kind * 8 + group, 0, NO_EXPECT);
          idle(4);
        end
      end
    end

    // Queue keys: each follows a miss key of its own slice by two edges, so
    // its second level-1 path waits in the ring while the first waits in the
    // head register. Six rounds give it six ring places.
    for (int round = 0; round < 6; round++) begin
      for (int group = 0; group < 8; group++) begin
        offer_key(3, group, 0, NO_EXPECT);
        idle(2);
        offer_key(5, group, 0, NO_EXPECT);
        idle(6);
      end
    end
    drain();

    // A lost path flags only its own slot, so the level-7 passes are repeated
    // until the miss keys have taken every slot, each five slots on.
    for (int level = 0; level < STALE_LEVELS - 1; level++) stale_pass(level);
    for (int pass = 0; pass < 32; pass++) begin
      stale_pass(STALE_LEVELS - 1);
      idle(2);
    end
    drain();

    // Below budget 38 each result is read back from the slot table, where
    // every slice now collects a timeout and a miss in turn.
    budget_write(8, 32'd36);
    wait_not_busy();
    settle(50);
    for (int pass = 0; pass < 8; pass++) stale_pass(pass % STALE_LEVELS);

    // The timeout of a lost key is written into its slot, so each slice's
    // stale key also takes every slot at this budget, five slots on a pass.
    for (int pass = 0; pass < 32; pass++) begin
      stale_pass(STALE_LEVELS - 1);
      idle(2);
    end
    drain();
    budget_write(8, 32'd38);
    wait_not_busy();
    settle(50);

    // With one root word, a key that misses at the root is still in its root
    // visit at collect edge 3 and done by edge 4. Budget 3 is set in one slice
    // at a time, so the timeout can come from that slice alone.
    table_write(8, 15, 0, 64'd1, -1, status);
    if (status != 0) fail("ROOT_COUNT write failed");
    wait_not_busy();
    for (int group = 0; group < 8; group++) begin
      budget_write(group, 32'd3);
      idle(44);
      offer_key(3, group, 0, MUST_TIMEOUT);
      idle(4);
      budget_write(group, 32'd38);
      idle(44);
    end
    budget_write(8, 32'd4);
    idle(44);
    offer_key(3, 0, 0, NO_EXPECT);
    idle(4);
    budget_write(8, 32'd38);
    idle(44);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // writes: table updates during full-rate traffic

  task automatic background_traffic(input int set);
    int number;
    number = 0;
    while (traffic_run) begin
      offer_key(set, (number * 7) % set_size[set], -1, NO_EXPECT);
      number++;
      idle(2);
    end
  endtask

  task automatic run_writes();
    int first;
    int status;
    read_case(case_path("writes.txt"));
    start_up();
    load_tables();
    wait_not_busy();
    settle(60);
    traffic_run = 1;
    first = write_count;
    fork
      background_traffic(0);
      begin
        repeat (20) pclk_step();
        for (int version = 1; version < case_versions; version++) begin
          apply_version(version, 1);
          repeat (10) pclk_step();
        end

        // unused words of every bank in every slice: each write stalls a read
        for (int bank = 0; bank <= 8; bank++) begin
          table_write(8, bank, 255, {$urandom, $urandom}, -1, status);
          if (status != 0) fail("write of an unused word failed");
        end
        traffic_run = 0;
      end
    join
    drain();
    check_withheld(first, write_count);
    base_version = case_versions - 1;

    // every key on the final tables
    traffic(0, set_size[0], 0, base_version);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // budget: writes in traffic, clamping, the 41-edge rule and budget 30

  task automatic budget_write(input int target, input logic [31:0] value);
    string saved_phase;
    int status;
    saved_phase = enter("apb");
    table_write(target, 15, 1, {32'h0, value}, -1, status);
    if (status != 0) fail("budget write failed");
    phase = saved_phase;
  endtask

  // The timed keys were measured on this design: at budget 38 the key of timed
  // edge 14 (TIMED_38 in its set) is the longest that finishes, at 37 the key of
  // edge 13. Their results only have to move with the budget as the clamp says.
  localparam int TIMED_38 = 2;
  localparam int TIMED_37 = 1;

  // keys every 20 edges while a budget write goes out; the write may withhold one of them
  task automatic spaced_write(input int target, input logic [31:0] value, input logic [31:0] fixed);
    traffic_run = 1;
    fork
      begin
        for (int number = 0; traffic_run; number++) begin
          offer_key(0, number % set_size[0], 0, fixed);
          idle(20);
        end
      end
      begin
        allow_timeouts = 1;
        budget_write(target, value);
        wait_not_busy();
        allow_timeouts = 0;
        tick(24);
        traffic_run = 0;
      end
    join
  endtask

  // a key gap edges after the one before
  task automatic key_after(input int gap, input int set, input int index, input logic [31:0] fixed);
    idle(gap - 20);
    offer_key(set, index, 0, fixed);
    idle(20);
  endtask

  task automatic probe_budget(input logic [31:0] value, input bit answer_37, input bit answer_38,
                              input bit answer_short);
    budget_write(8, value);
    wait_not_busy();
    idle(44);
    offer_key(1, TIMED_37, 0, answer_37 ? NO_EXPECT : MUST_TIMEOUT);
    idle(44);
    offer_key(1, TIMED_38, 0, answer_38 ? NO_EXPECT : MUST_TIMEOUT);
    idle(44);
    offer_key(0, 1, 0, answer_short ? NO_EXPECT : MUST_TIMEOUT);
    idle(44);
  endtask

  task automatic run_budget();
    int first;
    read_case(case_path("budget.txt"));
    start_up();
    load_tables();
    wait_not_busy();
    settle(60);

    // budget 0 (clamped to 2) written in full-rate traffic stays pending
    traffic_run = 1;
    first = write_count;
    fork
      background_traffic(0);
      begin
        repeat (10) pclk_step();
        budget_write(3, 32'h0);
        repeat (10) pclk_step();
        traffic_run = 0;
      end
    join
    check_withheld(first, write_count);

    // 37 replaces it; 41 edges after the last key the budget is still 38, 42 after it is 37
    spaced_write(3, 32'd37, NO_EXPECT);
    key_after(41, 1, TIMED_38, NO_EXPECT);
    key_after(42, 1, TIMED_38, MUST_TIMEOUT);
    key_after(20, 0, 2, NO_EXPECT);

    // 1 (clamped to 2) at the same hand-over edge
    spaced_write(3, 32'd1, NO_EXPECT);
    key_after(41, 0, 3, NO_EXPECT);
    key_after(42, 0, 4, MUST_TIMEOUT);
    key_after(20, 0, 5, MUST_TIMEOUT);

    // 63 (clamped to 38): 41 edges after the last key still 2, 42 after it 38
    spaced_write(3, 32'd63, MUST_TIMEOUT);
    key_after(41, 0, 6, MUST_TIMEOUT);
    key_after(42, 1, TIMED_38, NO_EXPECT);

    // clamp ends in every slice
    probe_budget(32'd39, 1, 1, 1);
    probe_budget(32'd37, 1, 0, 1);
    probe_budget(32'hFFFF_FFE5, 1, 0, 1);
    probe_budget(32'd36, 0, 0, 1);
    probe_budget(32'd0, 0, 0, 0);
    probe_budget(32'd63, 1, 1, 1);
    probe_budget(32'd3, 0, 0, 0);

    // After a pause longer than 41 edges a written budget applies as soon as
    // it lands. Two pause lengths put the slices' idle counts at different
    // values when the write lands.
    for (int pause = 100; pause <= 117; pause += 17) begin
      idle(pause);
      budget_write(8, 32'd37);
      idle(10);
      offer_key(1, TIMED_38, 0, MUST_TIMEOUT);
      idle(pause);
      budget_write(8, 32'd38);
      idle(10);
      offer_key(1, TIMED_38, 0, NO_EXPECT);
      idle(44);
    end

    // Each slice alone takes 37 over keys in flight, with 38 kept everywhere
    // else, so the timed key's timeout can come from that slice only.
    for (int group = 0; group < 8; group++) begin
      spaced_write(group, 32'd37, NO_EXPECT);
      key_after(41, 1, TIMED_38, NO_EXPECT);
      key_after(42, 1, TIMED_38, MUST_TIMEOUT);
      budget_write(group, 32'd38);
      key_after(42, 1, TIMED_38, NO_EXPECT);
    end

    // budget 30 everywhere: keys alone are answered
    budget_write(8, 32'd30);
    wait_not_busy();
    settle(50);
    for (int number = 0; number < 8; number++) alone(0, number * 5, 0);
    budget_write(8, 32'd38);
    wait_not_busy();
    settle(50);
    traffic(0, 40, 0, 0);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // flip the toggled root edge of slice 6 and read its state back by searches

  int toggle_state = 0;

  // results of the four toggle keys are collected here rather than by the monitor
  logic [31:0] probe_code[4];
  bit probe_timeout[4];

  task automatic probe_toggle(output int state);
    bit match_a;
    bit match_b;
    int first;
    first = key_count;
    for (int number = 0; number < 4; number++) begin
      offer_key(0, number, 0, NO_EXPECT);
      key_mode[key_count - 1] = MODE_PROBE;
      idle(2);
    end
    idle(LATENCY + 2);
    for (int number = 0; number < 4; number++) begin
      probe_code[number] = key_code_seen[first + number];
      probe_timeout[number] = key_seen_timeout[first + number];
      if (!key_seen[first + number]) fail($sformatf("probe key %0d got no result", number));
    end
    match_a = 1;
    match_b = 1;
    for (int number = 0; number < 4; number++) begin
      if (probe_timeout[number] || probe_code[number] != case_code[0][number][0]) match_a = 0;
      if (probe_timeout[number] || probe_code[number] != case_code[0][number][1]) match_b = 0;
    end
    state = match_a ? 0 : (match_b ? 1 : -1);
    if (state < 0) begin
      fail($sformatf("root edge of slice 6 is neither old nor new: %08h %08h %08h %08h",
                     probe_code[0], probe_code[1], probe_code[2], probe_code[3]));
    end
  endtask

  //--------------------------------------------------------------------------
  // presetn alone in each phase of a write

  // presetn from the staging writes through the handshake, in pclk cycles from the write's start
  int preset_offsets[5] = '{-3, 0, 1, 3, 5};

  task automatic run_preset();
    int status;
    int state;
    int target;
    int outcome;
    int first;
    int timeouts;
    int offset;
    logic [31:0] status_word;
    probe_toggle(toggle_state);

    foreach (preset_offsets[position]) begin
      offset = preset_offsets[position];
      target = 1 - toggle_state;
      outcome = 0;
      first = key_count;
      allow_timeouts = 1;
      traffic_run = 1;
      fork
        background_traffic(1);
        begin
          fork
            begin
              apply_version_abortable(target, status);
              outcome = status;
            end
            begin
              // presetn at a point of the write, counted in pclk cycles from its start
              repeat (offset + 4) @(posedge pclk);
              #(1.3);
              presetn = 1'b0;
              apb_abort = 1;
            end
          join
          repeat (16) @(posedge pclk);
          #(1.1);
          presetn = 1'b1;
          apb_abort = 0;
          // P is the next rising edge; the first transfer has its setup sampled at P+2
          pclk_step();
          pclk_step();
          apb_read(ADDR_STATUS, status_word, status);
          if (status != 0 || status_word[2]) fail($sformatf("STATUS %08h after presetn", status_word));
          forget_staging();
          table_write(8, 15, 0, 64'd2, -1, status);
          if (status != 0) fail("first table write after presetn failed");
          wait_not_busy();
          repeat (6) pclk_step();
          traffic_run = 0;
        end
      join
      allow_timeouts = 0;
      drain();

      // lookups go on; only the two writes may withhold a key
      timeouts = 0;
      for (int number = first; number < key_count; number++) timeouts += key_seen_timeout[number];
      if (timeouts > 2) fail($sformatf("%0d timeouts in traffic around presetn", timeouts));
      probe_toggle(state);
      if (outcome == 0 && state != target) fail($sformatf("write acknowledged before presetn did not land (offset %0d)", offset));
      $display("presetn at offset %0d: write %s, table %s, %0d timeouts", offset,
               outcome == 0 ? "done" : "cut", state == target ? "new" : "old", timeouts);
      toggle_state = state;
    end
    traffic(1, 60, 0, toggle_state);
  endtask

  // as apply_version, but a reset may cut it
  task automatic apply_version_abortable(input int version, output int status);
    string saved_phase;
    saved_phase = enter("load");
    status = 0;
    for (int index = 0; index < update_count; index++) begin
      if (update_version[index] == version) begin
        forget_staging();
        table_write(update_target[index], update_bank[index], update_addr[index], update_word[index], -1, status);
        if (status == 2) begin
          phase = saved_phase;
          return;
        end
      end
    end
    phase = saved_phase;
  endtask

  //--------------------------------------------------------------------------
  // rst_n alone: in each phase of a write, in traffic, and the first cycles after it

  longint reset_first_low;
  longint reset_first_high;

  function automatic real clk_edge_time(input longint edge_index);
    return clk_shift_ns + period_ns / 2.0 + edge_index * period_ns;
  endfunction

  // index of the first rising pclk edge strictly after a time
  function automatic longint pclk_edge_after(input real time_ns);
    longint index;
    index = 0;
    while (pclk_phase_ns + pclk_period_ns / 2.0 + index * pclk_period_ns <= time_ns) index++;
    return index;
  endfunction

  // assert rst_n between edges, drop what the specification drops, release it
  task automatic pulse_rst(input int low_cycles);
    string saved_phase;
    longint first_low;
    saved_phase = enter("reset");
    first_low = edge_now;
    rst_n = 1'b0;
    accepting = 0;
    // results sampled up to F+2 leave; later ones never do
    for (int number = key_head; number < key_count; number++) begin
      if (key_edge[number] + LATENCY > first_low + 2) key_mode[number] = MODE_NONE;
    end
    reset_first_low = first_low;
    tick(low_cycles);
    #(0.1 * period_ns);
    rst_n = 1'b1;
    reset_first_high = edge_now;
    last_accepted = -10;
    last_searched = -10;
    phase = saved_phase;
  endtask

  task automatic restore_root_count();
    int status;
    wait_clk_out_of_reset();
    accepting = 1;
    forget_staging();
    table_write(8, 15, 0, 64'd2, -1, status);
    if (status != 0) fail("ROOT_COUNT write after rst_n failed");
    wait_not_busy();
    idle(8);
  endtask

  // one APB access whose setup is sampled at Q-1 or at Q, Q being the fall of clk_reset
  task automatic access_at_clk_reset_fall(input bit at_fall, input bit write, output int status,
                                          output logic [31:0] data);
    longint edge_q;
    fork
      begin
        tick(5);
        #(0.3 * period_ns);
        pulse_rst(20);
      end
      begin
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        edge_q = pclk_edge_after(clk_edge_time(reset_first_high + 1)) + 1;
        while (pedge_now < edge_q - (at_fall ? 0 : 1)) pclk_step();
        if (pedge_now != edge_q - (at_fall ? 0 : 1)) fail("bench missed the pclk edge of the clk_reset fall");
        if (write) apb_write(ADDR_WTARGET, target_word(8, 15, 0), status);
        else apb_read(ADDR_STATUS, data, status);
      end
    join
  endtask

  // rst_n in clk cycles from the write's second pclk edge; the request crosses near 20
  int reset_offsets[8] = '{0, 18, 19, 20, 21, 22, 24, 36};

  task automatic run_reset();
    int status;
    int state;
    int target;
    int outcome;
    int offset;
    logic [31:0] status_word;
    longint edge_e;
    read_case(case_path("reset.txt"));
    start_up();
    expect_read(ADDR_ID, 32'h41434C02, 32'hFFFF_FFFF, 0);
    expect_read(ADDR_STATUS, 32'h0, 32'h7, 0);
    load_tables();
    wait_not_busy();
    settle(60);
    probe_toggle(toggle_state);

    // rst_n at points of a write, counted in clk cycles from its second pclk edge
    foreach (reset_offsets[position]) begin
      offset = reset_offsets[position];
      target = 1 - toggle_state;
      fork
        apply_version_abortable(target, outcome);
        begin
          repeat (2) @(posedge pclk);
          repeat (offset) @(posedge clk);
          #(0.4 * period_ns);
          pulse_rst(20);
        end
      join
      wait_clk_out_of_reset();
      accepting = 1;
      apb_read(ADDR_STATUS, status_word, status);
      if (outcome == 1 && !status_word[2]) fail("STATUS.dropped is 0 after a write that ended with an error");

      // ROOT_COUNT is 0 after rst_n, so keys miss until it is written
      offer_key(1, 0, 0, 32'h0);
      idle(4);
      restore_root_count();
      apb_read(ADDR_STATUS, status_word, status);
      if (status_word[2]) fail("STATUS.dropped not cleared by the next WTARGET write");
      probe_toggle(state);
      if (outcome == 0 && state != target) fail($sformatf("write acknowledged without error was lost (offset %0d)", offset));
      if (outcome == 1 && state == target) fail($sformatf("write ended with an error but landed (offset %0d)", offset));
      $display("rst_n at offset %0d: write %s, table %s", offset, outcome == 0 ? "done" : "dropped",
               state == target ? "new" : "old");
      toggle_state = state;
    end

    // rst_n in mid-traffic, once with a result due at F+2 and once at F+1
    for (int parity = 0; parity < 2; parity++) begin
      traffic(1, 20, parity, toggle_state);
      fork
        begin
          for (int number = 0; number < 25; number++) begin
            offer_key(1, number, toggle_state, NO_EXPECT);
            idle(2);
          end
        end
        begin
          tick(35 + parity);
          #(0.3 * period_ns);
          pulse_rst(20);
        end
      join

      // keys up to E+1 are ignored, the key at E+2 is taken and misses, E+3 is spaced
      edge_e = reset_first_high;
      while (edge_now < edge_e + 2) begin
        offer_key(1, 1, 0, NO_EXPECT);
        idle(1);
      end
      accepting = 1;
      offer_key(1, 2, 0, 32'h0);
      idle(1);
      offer_key(1, 3, 0, MUST_TIMEOUT);
      idle(1);
      for (int number = 0; number < 10; number++) begin
        offer_key(1, number, 0, 32'h0);
        idle(2);
      end
      drain();
      restore_root_count();
    end
    traffic(1, 40, 0, toggle_state);
    drain();

    // STATUS and WTARGET just before and just at the fall of clk_reset
    access_at_clk_reset_fall(0, 0, status, status_word);
    if (status != 0 || !status_word[0]) fail($sformatf("STATUS %08h in the cycle before clk_reset falls", status_word));
    accepting = 1;
    access_at_clk_reset_fall(1, 0, status, status_word);
    if (status != 0 || status_word[0]) fail($sformatf("STATUS %08h in the cycle after clk_reset falls", status_word));
    accepting = 1;
    apb_write(ADDR_WDATA_LO, 32'd2, status);
    access_at_clk_reset_fall(0, 1, status, status_word);
    if (status != 1) fail("WTARGET taken before clk_reset fell");
    accepting = 1;
    wait_not_busy();
    offer_key(1, 4, 0, 32'h0);
    idle(60);
    access_at_clk_reset_fall(1, 1, status, status_word);
    if (status != 0) fail("WTARGET refused after clk_reset fell");
    accepting = 1;
    wait_not_busy();
    idle(8);
    traffic(1, 20, 3, toggle_state);
    drain();

    // WTARGET while clk is in reset is refused and changes nothing
    fork
      pulse_rst(100);
      begin
        repeat (4) pclk_step();
        apb_read(ADDR_STATUS, status_word, status);
        if (!status_word[0]) fail("STATUS.clk_reset is 0 while rst_n is low");
        apb_write(ADDR_WDATA_LO, 32'h0, status);
        apb_write(ADDR_WDATA_HI, 32'h0, status);
        forget_staging();
        apb_write(ADDR_WTARGET, target_word(6, 0, 0), status);
        if (status != 1) fail("WTARGET while clk is in reset did not end with an error");
        expect_read(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, 0);
        expect_read(ADDR_WTARGET, target_written, 32'hFFFF_FFFF, 0);
      end
    join
    restore_root_count();
    probe_toggle(state);
    if (state != toggle_state) fail("a refused WTARGET changed the table");

    // a write acknowledged without error survives a later rst_n
    target = 1 - toggle_state;
    apply_version_abortable(target, outcome);
    if (outcome != 0) fail("write before rst_n failed");
    wait_not_busy();
    idle(5);
    pulse_rst(20);
    restore_root_count();
    probe_toggle(state);
    if (state != target) fail("word written before rst_n was not kept");
    toggle_state = state;
    traffic(1, 40, 5, toggle_state);

    apb_checks();
    run_preset();
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // APB: registers, errors and back-to-back writes

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                             input int error);
    logic [31:0] data;
    int status;
    apb_read(addr, data, status);
    if (status != error) fail($sformatf("read of %03h ended with status %0d, expected %0d", addr, status, error));
    if ($isunknown(data & mask)) fail($sformatf("read of %03h gave unknown bits %08h", addr, data));
    else if (((data ^ value) & mask) != 0) fail($sformatf("read of %03h gave %08h, expected %08h", addr, data, value));
  endtask

  int state_after_reset;

  task automatic apb_checks();
    int status;
    int outcome;
    int target;
    logic [31:0] data;
    logic [11:0] unmapped[8] = '{12'h014, 12'h018, 12'h020, 12'h100, 12'h400, 12'h800, 12'hFFC, 12'h00A};
    // staging registers read back
    apb_write(ADDR_WDATA_LO, 32'hA5A5_0F0F, status);
    apb_write(ADDR_WDATA_HI, 32'h5A5A_F0F0, status);
    expect_read(ADDR_WDATA_LO, 32'hA5A5_0F0F, 32'hFFFF_FFFF, 0);
    expect_read(ADDR_WDATA_HI, 32'h5A5A_F0F0, 32'hFFFF_FFFF, 0);
    forget_staging();

    // other addresses: error, no change, reads give 0
    foreach (unmapped[index]) begin
      expect_read(unmapped[index], 32'h0, 32'hFFFF_FFFF, 1);
      apb_write(unmapped[index], 32'h1234_5678, status);
      if (status != 1) fail($sformatf("write of unmapped %03h ended with status %0d", unmapped[index], status));
      if (apb_wait_cycles != 0) fail($sformatf("write of unmapped %03h was held", unmapped[index]));
    end
    expect_read(ADDR_WDATA_LO, 32'hA5A5_0F0F, 32'hFFFF_FFFF, 0);
    expect_read(ADDR_WDATA_HI, 32'h5A5A_F0F0, 32'hFFFF_FFFF, 0);

    // banks 9 to 14 start nothing, even with a word that would break every table
    apb_write(ADDR_WDATA_LO, 32'h0, status);
    apb_write(ADDR_WDATA_HI, 32'h0, status);
    for (int bank = 9; bank <= 14; bank++) begin
      for (int addr = 0; addr < 1; addr++) begin
        apb_write(ADDR_WTARGET, target_word(8, bank, addr), status);
        if (status != 1) fail($sformatf("WTARGET to bank %0d ended with status %0d", bank, status));
        expect_read(ADDR_STATUS, 32'h4, 32'hFFFF_FFFF, 0);
        expect_read(ADDR_WTARGET, target_written, 32'hFFFF_FFFF, 0);
      end
    end
    forget_staging();
    probe_toggle(state_after_reset);
    if (state_after_reset != toggle_state) fail("table changed by a WTARGET to banks 9 to 14");
    traffic(1, 40, 0, toggle_state);
    drain();

    // ignored bank 15 addresses
    apb_write(ADDR_WDATA_LO, 32'h0, status);
    for (int addr = 2; addr < 256; addr += 85) begin
      apb_write(ADDR_WTARGET, target_word(8, 15, addr), status);
      if (status != 0) fail($sformatf("WTARGET to bank 15 address %0d failed", addr));
    end

    // Straight after a WTARGET write busy is still 1, which holds only the
    // staging registers. A write to another address ends at once.
    apb_write(unmapped[0], 32'h1234_5678, status);
    if (status != 1) fail($sformatf("write of unmapped %03h after WTARGET ended with status %0d", unmapped[0], status));
    if (apb_wait_cycles != 0) fail($sformatf("write of unmapped %03h after WTARGET was held", unmapped[0]));
    wait_not_busy();
    traffic(1, 40, 1, toggle_state);
    drain();

    // a write cut by rst_n sets dropped, and presetn clears it
    outcome = 0;
    for (int offset = 0; offset <= 40 && outcome != 1; offset += 2) begin
      target = 1 - toggle_state;
      fork
        apply_version_abortable(target, outcome);
        begin
          repeat (4) @(posedge pclk);
          repeat (offset) @(posedge clk);
          #(0.4 * period_ns);
          pulse_rst(20);
        end
      join
      wait_clk_out_of_reset();
      accepting = 1;
      if (outcome == 0) toggle_state = target;
    end
    if (outcome != 1) fail("no write was cut by rst_n");
    expect_read(ADDR_STATUS, 32'h4, 32'h4, 0);
    presetn = 1'b0;
    repeat (18) @(posedge pclk);
    #(1.1);
    presetn = 1'b1;
    pclk_step();
    pclk_step();
    expect_read(ADDR_STATUS, 32'h0, 32'h6, 0);
    restore_root_count();
    probe_toggle(state_after_reset);
    if (state_after_reset != toggle_state) fail("table changed by a write cut by rst_n");
  endtask


  //--------------------------------------------------------------------------
  // ready: keys alone at falling budgets in every slice. A key answered down to
  // budget b has its result final at slice edge b + 2, and with b = 38 the
  // result leaves at edge 48, so it is ready b + 10 cycles after the key.

  task automatic run_ready();
    int lowest[MAX_CASE_KEYS];
    int promised = 40;
    int first;
    int answered;
    int slowest = 0;
    void'($value$plusargs("ready_cycles=%d", promised));
    read_case(case_path("ready.txt"));
    start_up();
    load_tables();
    wait_not_busy();
    settle(60);
    for (int index = 0; index < set_size[0]; index++) lowest[index] = 39;
    answered = set_size[0];
    for (int value = 38; value >= 2 && answered > 0; value--) begin
      budget_write(8, value);
      wait_not_busy();
      settle(50);
      first = key_count;
      allow_timeouts = 1;
      for (int index = 0; index < set_size[0]; index++) alone(0, index, 0);
      allow_timeouts = 0;
      idle(4);
      answered = 0;
      for (int index = 0; index < set_size[0]; index++) begin
        if (!key_seen[first + index]) fail($sformatf("key %0d not answered", first + index));
        if (!key_seen_timeout[first + index] && lowest[index] == value + 1) begin
          lowest[index] = value;
          answered++;
        end
      end
    end
    for (int index = 0; index < set_size[0]; index++) begin
      $display("key %0d answered down to budget %0d, ready after %0d cycles", index, lowest[index],
               lowest[index] + 10);
      if (lowest[index] + 10 > promised) begin
        fail($sformatf("key %0d ready after %0d cycles, above %0d", index, lowest[index] + 10, promised));
      end
      if (lowest[index] > slowest) slowest = lowest[index];
    end
    $display("FIGURE lowest_budget %0d", slowest);
    $display("FIGURE ready_cycles %0d", slowest + 10);
    budget_write(8, 32'd38);
    wait_not_busy();
    settle(50);
    traffic(0, 20, 0, 0);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // timeouts: action 0xFFFF from every slice position, beside hits on a rule of action 0xFFFF,
  // and keys that time out in mid-search ahead of keys that must not

  localparam int TIMEOUT_BUDGET = 2;

  // At these budgets a retire key reaches level 7 at slice edge 18, after its
  // stale edge there, and is still reading the long node at its collect edge.
  // No root visit goes stale below budget 27, so the miss key is answered.
  localparam int RETIRE_BUDGETS[3] = '{20, 21, 22};
  localparam int TS_PERIOD = 64;

  // Six passes are 336 edges, so each ring place comes back with its
  // timestamp 16 higher and 18 passes give one place three timestamps.
  localparam int STALE_PASSES = 18;
  localparam int FOLLOW_DELAY = 12;
  localparam int STALE_PASS_EDGES = 56;

  task automatic run_timeouts();
    int first;
    int status;
    read_case(case_path("timeouts.txt"));
    start_up();
    load_tables();
    wait_not_busy();
    settle(60);

    // each group's rules and misses, alone
    for (int group = 0; group < 8; group++) begin
      alone(0, group, 0);
      alone(1, group, 0);
    end
    for (int number = 0; number < set_size[2]; number++) alone(2, number, 0);

    // A key that is not searched times out at the top. Right after a hit of
    // action 0xFFFF, only res_hit and the priority tell the two apart.
    for (int group = 0; group < 8; group++) begin
      offer_key(1, group, 0, NO_EXPECT);
      idle(1);
      offer_key(0, group, 0, NO_EXPECT);
      idle(4);
    end
    drain();

    // At the lowest budget every key times out in the slice that has it, so
    // the group's own hit and a hit of the next group both become timeouts.
    for (int group = 0; group < 8; group++) begin
      budget_write(group, TIMEOUT_BUDGET);
      idle(44);
      offer_key(0, group, 0, MUST_TIMEOUT);
      idle(2);
      offer_key(1, (group + 1) % 8, 0, MUST_TIMEOUT);
      idle(2);
      budget_write(group, 32'd38);
      idle(44);
      alone(0, group, 0);
    end

    // a write to one slice withholds one key of full-rate traffic from it
    for (int group = 0; group < 8; group++) begin
      first = write_count;
      traffic_run = 1;
      fork
        background_traffic(0);
        begin
          repeat (4) pclk_step();
          table_write(group, 8, 255, 64'h0, -1, status);
          if (status != 0) fail("write of an unused rule failed");
          repeat (4) pclk_step();
          traffic_run = 0;
        end
      join
      drain();
      check_withheld(first, write_count);
    end
    traffic(1, 16, 0, 0);
    drain();

    // ROOT_COUNT 5 reaches the retire, stale and follow words
    apply_version(1, 0);
    wait_not_busy();
    settle(10);
    for (int number = 0; number < set_size[5]; number++) alone(5, number, 1);

    // The retire key is collected while it reads the level-7 node, and its
    // reader must stop there. A reader that read on would meet its stale edge
    // again 64 edges later and mark the slot lost, which by then belongs to
    // the miss key of the same timestamp.
    foreach (RETIRE_BUDGETS[position]) begin
      budget_write(8, RETIRE_BUDGETS[position]);
      wait_not_busy();
      idle(44);
      offer_key(3, position % 2, 1, MUST_TIMEOUT);
      idle(TS_PERIOD);
      offer_key(2, 0, 1, NO_EXPECT);
      idle(LATENCY);
    end
    budget_write(8, 32'd38);
    wait_not_busy();
    settle(50);

    // The stale key loses its second and third fork children at level 2,
    // where they wait in the head register and the ring while the first
    // reads 16 misses. The follow key's level-2 path comes just after the
    // first child's reader goes stale, and must find the bank free.
    for (int pass = 0; pass < STALE_PASSES; pass++) begin
      offer_key(4, pass % 2, 1, MUST_TIMEOUT);
      idle(FOLLOW_DELAY);
      offer_key(5, pass % 2, 1, NO_EXPECT);
      idle(STALE_PASS_EDGES - FOLLOW_DELAY);
    end
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // snoops: the order of queued paths, their snoops of the leaf hit and a
  // full queue decide the result, in every slice

  // versions of snoops.txt, one structure each
  localparam int ORDER = 0;
  localparam int SNOOP = 1;
  localparam int OVERFLOW = 2;
  localparam int HEAD = 3;
  localparam int RING = 4;

  localparam int ORDER_LEVELS = 2;
  localparam int ORDER_ROUNDS = 3;
  localparam int OVERFLOW_DELAY = 10;
  localparam int RING_FILLERS = 7;
  localparam int QUEUE_PLACES = 6;

  // A long pass adds three entries to the ring of the order level in every
  // slice and a short pass one.
  task automatic order_pass(input int level, input bit long_key);
    for (int group = 0; group < 8; group++) begin
      if (long_key) begin
        offer_key(0, level * 24 + group, ORDER, NO_EXPECT);
        idle(2);
        offer_key(0, level * 24 + 16 + group, ORDER, MUST_TIMEOUT);
        idle(2);
      end else begin
        offer_key(0, level * 24 + 8 + group, ORDER, NO_EXPECT);
        idle(4);
      end
    end
    idle(16);
  endtask

  task automatic run_snoops();
    read_case(case_path("snoops.txt"));
    start_up();
    load_tables();
    wait_not_busy();
    settle(60);

    // The long key's last two children and the younger key's path queue in
    // the ring in that order. A round of two long passes and a short one
    // moves the ring's tail on by seven, so three rounds give the first
    // ring entry six places, and in one of them the younger path wraps to
    // ring entry 0. Taken before the deciding child, its 20 words would hold
    // the reader until that child goes stale.
    for (int level = 0; level < ORDER_LEVELS; level++) begin
      for (int round = 0; round < ORDER_ROUNDS; round++) begin
        order_pass(level, 1);
        order_pass(level, 1);
        order_pass(level, 0);
      end
    end
    drain();

    // The fast path's hit must prune the two level-4 children that wait
    // behind the long visit, in the head register and in the ring. Read
    // on, either would reach its lower rule before the collect edge.
    // Each key adds one entry to the level-4 ring, so six rounds give the
    // ring's child six ring places.
    apply_version(SNOOP, 0);
    wait_not_busy();
    settle(10);
    for (int round = 0; round < QUEUE_PLACES; round++) begin
      for (int group = 0; group < 8; group++) begin
        offer_key(1, group, SNOOP, NO_EXPECT);
        idle(4);
      end
      idle(10);
    end
    drain();

    // The older key's long visit empties the level-4 head register, whose
    // next path must fill it while the reader is busy. Then its six
    // children and the younger key's path just fit in the head register
    // and the ring.
    apply_version(OVERFLOW, 0);
    wait_not_busy();
    settle(10);
    for (int step = 0; step < 8 + OVERFLOW_DELAY / 4; step++) begin
      if (step < 8) offer_key(2, step, OVERFLOW, MUST_TIMEOUT);
      idle(2);
      if (step >= OVERFLOW_DELAY / 4) offer_key(2, 8 + step - OVERFLOW_DELAY / 4, OVERFLOW, NO_EXPECT);
      idle(2);
    end
    drain();

    // A high hit leaves its priority in the leaf's broadcast register. The
    // low key's level-1 path then waits in the head register behind the
    // level-1 visit of the miss key before it, and must keep its own best.
    apply_version(HEAD, 0);
    wait_not_busy();
    settle(10);
    for (int group = 0; group < 8; group++) begin
      offer_key(3, group, HEAD, NO_EXPECT);
      idle(4);
    end
    for (int group = 0; group < 8; group++) begin
      offer_key(3, 8 + group, HEAD, NO_EXPECT);
      idle(2);
      offer_key(3, 16 + group, HEAD, NO_EXPECT);
      idle(2);
    end
    drain();

    // With three root words, keys two edges apart back up the root queue.
    // The late key, the ninth of a burst, waits in the root ring while the
    // first key's fast hit is broadcast, and must not take that priority as
    // its best, which would stop its root visit before its own word.
    // A burst leaves six entries in the root ring, and four misses two edges
    // apart leave one, so six rounds give the late key six ring places.
    apply_version(RING, 0);
    wait_not_busy();
    settle(10);
    for (int round = 0; round < QUEUE_PLACES; round++) begin
      for (int group = 0; group < 8; group++) begin
        offer_key(4, group, RING, NO_EXPECT);
        idle(2);
        for (int filler = 0; filler < RING_FILLERS; filler++) begin
          offer_key(4, 16 + filler, RING, NO_EXPECT);
          idle(2);
        end
        offer_key(4, 8 + group, RING, NO_EXPECT);
        idle(14);
      end
      for (int filler = 0; filler < 4; filler++) begin
        offer_key(4, 16 + filler, RING, NO_EXPECT);
        idle(2);
      end
      idle(12);
    end
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // limits: keys one cycle from a stale edge, a full queue, a held bank and a
  // collect

  // A stall write started at a rising pclk edge holds bank 3 at slice edge
  // 16 of a key offered 15 clk edges later. The stall key's reader reads the
  // last and deciding word of its level-3 node at that edge.
  localparam int STALL_KEY_DELAY = 15;
  localparam int RING_BUDGET = 24;
  localparam int FAN_PASSES = 32;
  localparam int RING_PASSES = 12;

  task automatic run_limits();
    int status;
    read_case(case_path("limits.txt"));
    start_up();
    load_tables();
    wait_not_busy();
    settle(60);

    // A's visit stops at the second of its three rules, and B, which waits in
    // the head register, takes the leaf bank in that same cycle. Behind 15
    // misses at level 7 it is selected at edge 35 for the late key, which is
    // B's stale edge at budget 38 (b - 3), so the late key must time out. The
    // early key runs one edge ahead and is answered.
    for (int late = 0; late < 2; late++) begin
      for (int group = 0; group < 8; group++) begin
        offer_key(late, group, 0, late ? MUST_TIMEOUT : NO_EXPECT);
        idle(8);
      end
    end
    idle(40);

    // Key B pushes its level-4 path into the queue that A has filled, so B
    // is lost. Each pass moves the slot of B on by one, and 32 passes give it
    // every slot in every slice.
    for (int pass = 0; pass < FAN_PASSES; pass++) begin
      for (int group = 0; group < 8; group++) begin
        offer_key(2, group, 0, NO_EXPECT);
        idle(2);
        offer_key(3, group, 0, MUST_TIMEOUT);
        idle(6);
      end
      idle(2);
    end
    drain();

    // A write to an unused word of bank 3 holds the bank in the cycle that
    // the stall key's reader would read its deciding edge, so the visit must
    // read that word one cycle later. The staging registers are set first, so
    // that each stall write is one WTARGET access.
    table_write(8, 3, 255, 64'h0, -1, status);
    if (status != 0) fail("stall write failed");
    wait_not_busy();
    for (int group = 0; group < 8; group++) begin
      pclk_step();
      fork
        begin
          table_write(8, 3, 255, 64'h0, -1, status);
          if (status != 0) fail("stall write failed");
        end
        begin
          idle(STALL_KEY_DELAY);
          offer_key(4, group, 0, NO_EXPECT);
          idle(1);
        end
      join
      idle(40);
    end
    drain();

    // At budget 24 the ring key's third child enters the level-6 ring at
    // edge 18, after that level's stale edge (b - 9), and waits there at edge
    // 19, when the miss key four edges ahead is collected. The miss key must
    // be answered. Passes of 66 edges move the ring place on by one and the
    // miss key's timestamp by two, so 12 passes give each place two values of
    // timestamp bit 2.
    budget_write(8, RING_BUDGET);
    wait_not_busy();
    settle(50);
    for (int pass = 0; pass < RING_PASSES; pass++) begin
      for (int group = 0; group < 8; group++) begin
        offer_key(6, pass % 4, 0, NO_EXPECT);
        idle(4);
        offer_key(5, group, 0, NO_EXPECT);
        idle(4);
      end
      idle(2);
    end
    drain();
    budget_write(8, 32'd38);
    wait_not_busy();
    settle(50);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // lost: keys whose only path is lost at level 7, while other flags of that
  // stage change before their collect

  // Key A holds the level-7 reader of slice 2 until its stale edge, and its
  // other seven paths fill the queue. The four B keys after it each lose
  // their level-7 path there, and each loss, A's stale paths and A's collect
  // change the stage's flags before the next B is collected. A pass of 40
  // edges moves the slots on by 20, so eight passes give every slot a B.
  localparam int LOST_FOLLOWERS = 4;
  localparam int LOST_PASSES = 8;
  localparam int LOST_PASS_EDGES = 40;

  task automatic run_lost();
    read_case(case_path("top_lost.txt"));
    start_up();
    load_tables();
    wait_not_busy();
    settle(10);
    alone(1, 0, 0);
    for (int pass = 0; pass < LOST_PASSES; pass++) begin
      offer_key(0, 0, 0, MUST_TIMEOUT);
      idle(2);
      for (int follower = 0; follower < LOST_FOLLOWERS; follower++) begin
        offer_key(1, 0, 0, MUST_TIMEOUT);
        idle(2);
      end
      idle(LOST_PASS_EDGES - 2 * (LOST_FOLLOWERS + 1));
    end
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // stops: keys every two edges whose visits stop before the last word of a
  // node. Every key stops at the second of three rules in slice 2, and the
  // keys of set 1 also at word 1 of a level-4 node of three words in slice 5.

  int stop_keys[2] = '{200, 100};

  task automatic run_stops();
    int first;
    int late;
    read_case(case_path("top_stops.txt"));
    start_up();
    load_tables();
    wait_not_busy();
    settle(60);
    foreach (stop_keys[set]) begin
      first = key_count;
      for (int number = 0; number < stop_keys[set]; number++) begin
        offer_key(set, number % set_size[set], 0, NO_EXPECT);
        idle(2);
      end
      drain();
      late = 0;
      for (int number = first; number < key_count; number++) late += key_seen_timeout[number];
      $display("stops, set %0d: %0d of %0d keys timed out", set, late, key_count - first);
    end
    finish_run();
  endtask

  // +test may name several tests, separated by commas, which run in turn,
  // each from its own reset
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
    foreach (names[number]) begin
      current_test = names[number];
      more_tests = number < names.size() - 1;
      case (current_test)
        "workload": run_workload();
        "merge": run_merge();
        "trie": run_trie();
        "writes": run_writes();
        "budget": run_budget();
        "paths": run_paths();
        "reset": run_reset();
        "ready": run_ready();
        "groups": run_groups();
        "timeouts": run_timeouts();
        "snoops": run_snoops();
        "limits": run_limits();
        "stops": run_stops();
        "lost": run_lost();
        default: begin
          fail($sformatf("unknown test %s", current_test));
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    end
  end

endmodule
