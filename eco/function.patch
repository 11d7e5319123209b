diff --git a/model/acl_model.py b/model/acl_model.py
index db2627a..50ea309 100644
--- a/model/acl_model.py
+++ b/model/acl_model.py
@@ -32,8 +32,12 @@ class Result:
         return self.hit << 28 | self.priority << 16 | self.action
 
 
+# The top gives a timeout action 0xFFFF from release 1.3.1 on. A slice's own
+# result keeps action 0, and only merge() makes a timeout.
+TIMEOUT_ACTION = 0xFFFF
+
 MISS = Result()
-TIMEOUT = Result(timeout=1)
+TIMEOUT = Result(action=TIMEOUT_ACTION, timeout=1)
 
 
 def best_of_rules(rules, key):
diff --git a/rtl/acl_pkg.sv b/rtl/acl_pkg.sv
index cac6b51..046d8c3 100644
--- a/rtl/acl_pkg.sv
+++ b/rtl/acl_pkg.sv
@@ -69,7 +69,7 @@ package acl_pkg;
   localparam logic [APB_ADDR_BITS-1:0] APB_WTARGET = 12'h010;
   localparam int REVISION_BITS = 8;
   localparam logic [APB_DATA_BITS-REVISION_BITS-1:0] ID_PREFIX = 24'h41434C;
-  localparam logic [REVISION_BITS-1:0] REVISION = 8'h01;
+  localparam logic [REVISION_BITS-1:0] REVISION = 8'h02;
 
   // WTARGET fields
   localparam int TARGET_BITS = 16;
diff --git a/rtl/top/acl_east_output.sv b/rtl/top/acl_east_output.sv
index 91f17cf..beeba14 100644
--- a/rtl/top/acl_east_output.sv
+++ b/rtl/top/acl_east_output.sv
@@ -48,7 +48,9 @@ module acl_east_output
     res_timeout <= answer & timeout;
     res_hit <= found & merged.hit;
     res_priority <= found ? merged.prio : '0;
-    res_action <= found ? merged.action : '0;
+    // A timeout carries an all-ones action. It stays a term of its own beside
+    // the found mux, because the metal-only change ORs it into each D pin.
+    res_action <= found ? merged.action : {ACTION_BITS{answer & timeout}};
   end
 
 endmodule
diff --git a/tb/acl_top_tb.sv b/tb/acl_top_tb.sv
index c4ca44a..7d5405e 100644
--- a/tb/acl_top_tb.sv
+++ b/tb/acl_top_tb.sv
@@ -10,6 +10,7 @@ module acl_top_tb;
   localparam logic [31:0] MAY_TIMEOUT = 32'h4000_0000;
   localparam logic [31:0] MUST_TIMEOUT = 32'h2000_0000;
   localparam logic [31:0] NO_EXPECT = 32'hFFFF_FFFF;
+  localparam logic [15:0] TIMEOUT_ACTION = 16'hFFFF;
 
   // register addresses
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -28,6 +29,7 @@ module acl_top_tb;
   real pclk_phase_ns = 0.3;
   string test_name;
   string case_file;
+  string case_dir = "tests/cases";
 
   logic clk = 1'b0;
   logic pclk = 1'b0;
@@ -84,6 +86,7 @@ module acl_top_tb;
   // clocks
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    void'($value$plusargs("cases=%s", case_dir));
     void'($value$plusargs("period_ns=%f", period_ns));
     forever begin
       #(period_ns / 2.0) clk = ~clk;
@@ -130,6 +133,10 @@ module acl_top_tb;
   logic [127:0] case_key[10][MAX_CASE_KEYS];
   logic [31:0] case_code[10][MAX_CASE_KEYS][MAX_VERSIONS];
 
+  function automatic string case_path(input string name);
+    return {case_dir, "/", name};
+  endfunction
+
   task automatic read_case(input string name);
     int fd;
     string token;
@@ -461,10 +468,10 @@ module acl_top_tb;
     if (res_tag != number[11:0]) begin
       fail($sformatf("key %0d: tag %03h, expected %03h", number, res_tag, number[11:0]));
     end
-    if (res_timeout && (res_hit || res_priority != 0 || res_action != 0)) begin
+    if (res_timeout && (res_hit || res_priority != 0 || res_action != TIMEOUT_ACTION)) begin
       fail($sformatf("key %0d: timeout with fields %08h", number, seen));
     end
-    if (!res_hit && (res_priority != 0 || res_action != 0)) begin
+    if (!res_hit && !res_timeout && (res_priority != 0 || res_action != 0)) begin
       fail($sformatf("key %0d: miss with fields %08h", number, seen));
     end
     key_seen[number] = 1;
@@ -661,7 +668,7 @@ module acl_top_tb;
   // workload: one key every two cycles, all groups loaded
 
   task automatic run_workload();
-    if (!$value$plusargs("case=%s", case_file)) case_file = "tests/cases/workload.txt";
+    if (!$value$plusargs("case=%s", case_file)) case_file = case_path("workload.txt");
     read_case(case_file);
     start_up();
     load_tables();
@@ -689,7 +696,7 @@ module acl_top_tb;
   task automatic run_merge();
     longint base;
     int index;
-    read_case("tests/cases/merge.txt");
+    read_case(case_path("merge.txt"));
     start_up();
     load_tables();
     wait_not_busy();
@@ -762,7 +769,7 @@ module acl_top_tb;
   endtask
 
   task automatic run_trie();
-    read_case("tests/cases/trie.txt");
+    read_case(case_path("trie.txt"));
     start_up();
     load_tables();
     wait_not_busy();
@@ -799,7 +806,7 @@ module acl_top_tb;
   task automatic run_paths();
     int first;
     int late;
-    read_case("tests/cases/paths.txt");
+    read_case(case_path("paths.txt"));
     start_up();
     load_tables();
     wait_not_busy();
@@ -872,7 +879,7 @@ module acl_top_tb;
   endfunction
 
   task automatic one_slice_decides();
-    next_case("tests/cases/slices.txt");
+    next_case(case_path("slices.txt"));
 
     // Each deep key loses its path at one level of one slice, where its
     // reader goes stale long before the 16 words are read. Keys every two
@@ -1020,7 +1027,7 @@ module acl_top_tb;
 
   task automatic run_groups();
     int status;
-    read_case("tests/cases/top_groups.txt");
+    read_case(case_path("top_groups.txt"));
     start_up();
     load_tables();
     wait_not_busy();
@@ -1135,7 +1142,7 @@ module acl_top_tb;
   task automatic run_writes();
     int first;
     int status;
-    read_case("tests/cases/writes.txt");
+    read_case(case_path("writes.txt"));
     start_up();
     load_tables();
     wait_not_busy();
@@ -1226,7 +1233,7 @@ module acl_top_tb;
 
   task automatic run_budget();
     int first;
-    read_case("tests/cases/budget.txt");
+    read_case(case_path("budget.txt"));
     start_up();
     load_tables();
     wait_not_busy();
@@ -1513,9 +1520,9 @@ module acl_top_tb;
     int offset;
     logic [31:0] status_word;
     longint edge_e;
-    read_case("tests/cases/reset.txt");
+    read_case(case_path("reset.txt"));
     start_up();
-    expect_read(ADDR_ID, 32'h41434C01, 32'hFFFF_FFFF, 0);
+    expect_read(ADDR_ID, 32'h41434C02, 32'hFFFF_FFFF, 0);
     expect_read(ADDR_STATUS, 32'h0, 32'h7, 0);
     load_tables();
     wait_not_busy();
@@ -1767,7 +1774,7 @@ module acl_top_tb;
     int answered;
     int slowest = 0;
     void'($value$plusargs("ready_cycles=%d", promised));
-    read_case("tests/cases/ready.txt");
+    read_case(case_path("ready.txt"));
     start_up();
     load_tables();
     wait_not_busy();
@@ -1809,6 +1816,120 @@ module acl_top_tb;
     finish_run();
   endtask
 
+  //--------------------------------------------------------------------------
+  // timeouts: action 0xFFFF from every slice position, beside hits on a rule of action 0xFFFF,
+  // and keys that time out in mid-search ahead of keys that must not
+
+  localparam int TIMEOUT_BUDGET = 2;
+
+  // At these budgets a retire key reaches level 7 at slice edge 18, after its
+  // stale edge there, and is still reading the long node at its collect edge.
+  // No root visit goes stale below budget 27, so the miss key is answered.
+  localparam int RETIRE_BUDGETS[3] = '{20, 21, 22};
+  localparam int TS_PERIOD = 64;
+
+  // Six passes are 336 edges, so each ring place comes back with its
+  // timestamp 16 higher and 18 passes give one place three timestamps.
+  localparam int STALE_PASSES = 18;
+  localparam int FOLLOW_DELAY = 12;
+  localparam int STALE_PASS_EDGES = 56;
+
+  task automatic run_timeouts();
+    int first;
+    int status;
+    read_case(case_path("timeouts.txt"));
+    start_up();
+    load_tables();
+    wait_not_busy();
+    idle(60);
+
+    // each group's rules and misses, alone
+    for (int group = 0; group < 8; group++) begin
+      alone(0, group, 0);
+      alone(1, group, 0);
+    end
+    for (int number = 0; number < set_size[2]; number++) alone(2, number, 0);
+
+    // A key that is not searched times out at the top. Right after a hit of
+    // action 0xFFFF, only res_hit and the priority tell the two apart.
+    for (int group = 0; group < 8; group++) begin
+      offer_key(1, group, 0, NO_EXPECT);
+      idle(1);
+      offer_key(0, group, 0, NO_EXPECT);
+      idle(4);
+    end
+    drain();
+
+    // At the lowest budget every key times out in the slice that has it, so
+    // the group's own hit and a hit of the next group both become timeouts.
+    for (int group = 0; group < 8; group++) begin
+      budget_write(group, TIMEOUT_BUDGET);
+      idle(44);
+      offer_key(0, group, 0, MUST_TIMEOUT);
+      idle(2);
+      offer_key(1, (group + 1) % 8, 0, MUST_TIMEOUT);
+      idle(2);
+      budget_write(group, 32'd38);
+      idle(44);
+      alone(0, group, 0);
+    end
+
+    // a write to one slice withholds one key of full-rate traffic from it
+    for (int group = 0; group < 8; group++) begin
+      first = write_count;
+      traffic_run = 1;
+      fork
+        background_traffic(0);
+        begin
+          repeat (4) pclk_step();
+          table_write(group, 8, 255, 64'h0, -1, status);
+          if (status != 0) fail("write of an unused rule failed");
+          repeat (4) pclk_step();
+          traffic_run = 0;
+        end
+      join
+      drain();
+      check_withheld(first, write_count);
+    end
+    traffic(1, 16, 0, 0);
+    drain();
+
+    // ROOT_COUNT 5 reaches the retire, stale and follow words
+    apply_version(1, 0);
+    wait_not_busy();
+    idle(10);
+    for (int number = 0; number < set_size[5]; number++) alone(5, number, 1);
+
+    // The retire key is collected while it reads the level-7 node, and its
+    // reader must stop there. A reader that read on would meet its stale edge
+    // again 64 edges later and mark the slot lost, which by then belongs to
+    // the miss key of the same timestamp.
+    foreach (RETIRE_BUDGETS[position]) begin
+      budget_write(8, RETIRE_BUDGETS[position]);
+      wait_not_busy();
+      idle(44);
+      offer_key(3, position % 2, 1, MUST_TIMEOUT);
+      idle(TS_PERIOD);
+      offer_key(2, 0, 1, NO_EXPECT);
+      idle(LATENCY);
+    end
+    budget_write(8, 32'd38);
+    wait_not_busy();
+    idle(50);
+
+    // The stale key loses its second and third fork children at level 2,
+    // where they wait in the head register and the ring while the first
+    // reads 16 misses. The follow key's level-2 path comes just after the
+    // first child's reader goes stale, and must find the bank free.
+    for (int pass = 0; pass < STALE_PASSES; pass++) begin
+      offer_key(4, pass % 2, 1, MUST_TIMEOUT);
+      idle(FOLLOW_DELAY);
+      offer_key(5, pass % 2, 1, NO_EXPECT);
+      idle(STALE_PASS_EDGES - FOLLOW_DELAY);
+    end
+    finish_run();
+  endtask
+
   initial begin
     #(0.01);
     case (test_name)
@@ -1821,6 +1942,7 @@ module acl_top_tb;
       "reset": run_reset();
       "ready": run_ready();
       "groups": run_groups();
+      "timeouts": run_timeouts();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $display("BENCH FAIL");
diff --git a/tests/cases/timeouts.py b/tests/cases/timeouts.py
new file mode 100644
index 0000000..b420c92
--- /dev/null
+++ b/tests/cases/timeouts.py
@@ -0,0 +1,173 @@
+#!/usr/bin/env python3
+"""Writes tests/cases/timeouts.txt: rules of action 0xFFFF, and keys that time out ahead of keys that must not."""
+
+import argparse
+import random
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
+
+from acl_compile import LEVELS, REG_BANK, Rule, compile_rules, edge_word, rule_word
+from acl_gen import Case, key_of, pattern, shared_load
+from acl_model import GROUPS, MISS, MUST_TIMEOUT, TIMEOUT, TIMEOUT_ACTION, Result, expect, merge
+
+OWN_BRANCH = 0xA000
+FULL_BRANCH = 0xF000
+MISS_CHUNKS = (0x0000, 0x5555, 0xA0F0, 0xF00F)
+OWN_PRIORITY = 1000
+FULL_PRIORITY = 2000
+MISS_KEYS = 4
+
+# Version 1 raises ROOT_COUNT from 2 to 5 to reach three more root words,
+# which every slice shares.
+ROOT_WORDS = 2
+MORE_ROOT_WORDS = 5
+MISS_WORD = 0x7777
+
+# retire: a chain of single edges into a level-7 node of misses
+RETIRE_BRANCH = 0xB000
+RETIRE_WORDS = 80
+RETIRE_BOUND = 900
+
+# stale: a level-1 fork of three children, where the first and the third
+# read the same level-2 node of misses and the second leads to a rule
+STALE_BRANCH = 0xC000
+STALE_WORDS = 16
+STALE_PRIORITIES = (300, 250, 240)
+FOLLOW_BRANCH = 0xD000
+FOLLOW_PRIORITY = 200
+
+
+def rules_of(group):
+    own = pattern([(OWN_BRANCH | group, 0xFFFF)] + [(0, 0)] * 7)
+    full = pattern([(FULL_BRANCH | group, 0xFFFF)] + [(0, 0)] * 7)
+    return [Rule(*own, OWN_PRIORITY + group, 0x0A00 | group),
+            Rule(*full, FULL_PRIORITY + group, TIMEOUT_ACTION)]
+
+
+def chain(tables, first, last, node, bound):
+    """Single don't-care edges from level first to level last, ending in node."""
+    for level in range(last, first - 1, -1):
+        addr = tables.allocate(level, 1)
+        tables.put(level, addr, edge_word(0, 0, node[0], node[1] - 1, bound))
+        node = (addr, 1)
+    return node
+
+
+def rule_path(tables, level, priority, action):
+    rule = tables.allocate(8, 1)
+    tables.put(8, rule, rule_word(priority, action))
+    return chain(tables, level, LEVELS - 1, (rule, 1), priority)
+
+
+def miss_node(tables, level, words, bound):
+    addr = tables.allocate(level, words)
+    for index in range(words):
+        tables.put(level, addr + index, edge_word(MISS_WORD, 0xFFFF, 0, 0, bound))
+    return (addr, words)
+
+
+def add_searches(tables):
+    """The retire, stale and follow structures, below root words 2 to 4."""
+    retire = chain(tables, 1, 6, miss_node(tables, 7, RETIRE_WORDS, RETIRE_BOUND), RETIRE_BOUND)
+
+    misses = miss_node(tables, 2, STALE_WORDS, STALE_PRIORITIES[0])
+    found = rule_path(tables, 2, STALE_PRIORITIES[1], 0x0C01)
+    fork = tables.allocate(1, 3)
+    for child, node in enumerate((misses, found, misses)):
+        tables.put(1, fork + child, edge_word(0, 0, node[0], node[1] - 1, STALE_PRIORITIES[child]))
+
+    follow = rule_path(tables, 1, FOLLOW_PRIORITY, 0x0D00)
+    words = [(RETIRE_BRANCH, retire, RETIRE_BOUND), (STALE_BRANCH, (fork, 3), STALE_PRIORITIES[0]),
+             (FOLLOW_BRANCH, follow, FOLLOW_PRIORITY)]
+    for offset, (branch, node, bound) in enumerate(words):
+        tables.put(0, ROOT_WORDS + offset, edge_word(branch, 0xFF00, node[0], node[1] - 1, bound))
+
+
+def build(args):
+    rng = random.Random(args.seed)
+    case = Case(args.command)
+    case.versions = 2
+    slices = [compile_rules(rules_of(group)) for group in range(GROUPS)]
+    assert all(tables.root_count == ROOT_WORDS for tables in slices)
+    for tables in slices:
+        add_searches(tables)
+    shared_load(case, slices)
+    case.updates.append((1, 8, REG_BANK, 0, MORE_ROOT_WORDS))
+    raised = []
+    for tables in slices:
+        more = tables.copy()
+        more.root_count = MORE_ROOT_WORDS
+        raised.append(more)
+
+    def codes(key, strict=True):
+        return [expect(slices, key, strict), expect(raised, key, strict)]
+
+    def free_key(first):
+        return key_of([first] + [rng.getrandbits(16) for _ in range(7)])
+
+    def other_chunk():
+        value = rng.getrandbits(16)
+        while value == MISS_WORD:
+            value = rng.getrandbits(16)
+        return value
+
+    # set 0: a hit on the group's own rule; set 1: a hit on its rule of action 0xFFFF
+    for group in range(GROUPS):
+        key = free_key(OWN_BRANCH | group)
+        case.key(0, key, codes(key))
+        assert case.keys[-1][2] == [Result(1, OWN_PRIORITY + group, 0x0A00 | group).code()] * 2
+    for group in range(GROUPS):
+        key = free_key(FULL_BRANCH | group)
+        case.key(1, key, codes(key))
+        assert case.keys[-1][2] == [Result(1, FULL_PRIORITY + group, TIMEOUT_ACTION).code()] * 2
+
+    # set 2: misses in every group
+    for first in MISS_CHUNKS[:MISS_KEYS]:
+        key = free_key(first)
+        case.key(2, key, codes(key))
+        assert case.keys[-1][2] == [MISS.code()] * 2
+
+    # set 3: retire keys, which read every word of the level-7 node
+    for _ in range(2):
+        key = key_of([RETIRE_BRANCH | rng.getrandbits(8)] + [other_chunk() for _ in range(7)])
+        case.key(3, key, codes(key, strict=False))
+        assert case.keys[-1][2] == [MISS.code(), MUST_TIMEOUT]
+
+    # set 4: stale keys, which take all three fork children; set 5: follow keys
+    for _ in range(2):
+        key = key_of([STALE_BRANCH | rng.getrandbits(8), rng.getrandbits(16), other_chunk()]
+                     + [rng.getrandbits(16) for _ in range(5)])
+        case.key(4, key, codes(key, strict=False))
+        assert case.keys[-1][2][1] & ~(1 << 30) == Result(1, STALE_PRIORITIES[1], 0x0C01).code()
+    for _ in range(2):
+        key = free_key(FOLLOW_BRANCH | rng.getrandbits(8))
+        case.key(5, key, codes(key))
+        assert case.keys[-1][2] == [MISS.code(), Result(1, FOLLOW_PRIORITY, 0x0D00).code()]
+
+    # a timeout in one group wins over a hit of action 0xFFFF in another
+    full_hit = Result(1, FULL_PRIORITY, TIMEOUT_ACTION)
+    assert merge([full_hit, TIMEOUT]) == TIMEOUT and TIMEOUT != full_hit
+
+    case.notes.append("set 0: own rule of the group, set 1: its rule of action ffff (index = group); set 2: misses")
+    case.notes.append("version 1: ROOT_COUNT 5; set 3: retire keys, set 4: stale keys, set 5: follow keys")
+    return case
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--seed", type=int, default=1)
+    parser.add_argument("-o", "--output")
+    args = parser.parse_args()
+    args.command = "python3 tests/cases/timeouts.py " + " ".join(sys.argv[1:])
+    case = build(args)
+    if args.output:
+        with open(args.output, "w") as out:
+            case.write(out)
+    else:
+        case.write(sys.stdout)
+
+
+if __name__ == "__main__":
+    main()
diff --git a/tests/cases/timeouts.txt b/tests/cases/timeouts.txt
new file mode 100644
index 0000000..b40165d
--- /dev/null
+++ b/tests/cases/timeouts.txt
@@ -0,0 +1,299 @@
+# python3 tests/cases/timeouts.py -o tests/cases/timeouts.txt
+# set 0: own rule of the group, set 1: its rule of action ffff (index = group); set 2: misses
+# version 1: ROOT_COUNT 5; set 3: retire keys, set 4: stale keys, set 5: follow keys
+V 2
+L 8 7 83 10c8000300000000
+L 8 2 20 10c8000400000000
+L 8 3 4 10c8000400000000
+L 8 4 4 10c8000400000000
+L 8 5 4 10c8000400000000
+L 8 0 4 10c80006ff00d000
+L 8 1 6 10c8001400000000
+L 8 6 4 10c8005300000000
+L 8 1 5 10f00f0300000000
+L 8 7 82 10fa000200000000
+L 8 2 19 10fa000300000000
+L 8 3 3 10fa000300000000
+L 8 4 3 10fa000300000000
+L 8 5 3 10fa000300000000
+L 8 1 4 10fa001300000000
+L 8 6 3 10fa005200000000
+L 8 2 3 112c0000ffff7777
+L 8 2 4 112c0000ffff7777
+L 8 2 5 112c0000ffff7777
+L 8 2 6 112c0000ffff7777
+L 8 2 7 112c0000ffff7777
+L 8 2 8 112c0000ffff7777
+L 8 2 9 112c0000ffff7777
+L 8 2 10 112c0000ffff7777
+L 8 2 11 112c0000ffff7777
+L 8 2 12 112c0000ffff7777
+L 8 2 13 112c0000ffff7777
+L 8 2 14 112c0000ffff7777
+L 8 2 15 112c0000ffff7777
+L 8 2 16 112c0000ffff7777
+L 8 2 17 112c0000ffff7777
+L 8 2 18 112c0000ffff7777
+L 8 0 3 112c0203ff00c000
+L 8 1 3 112c0f0300000000
+L 8 7 2 13840000ffff7777
+L 8 7 3 13840000ffff7777
+L 8 7 4 13840000ffff7777
+L 8 7 5 13840000ffff7777
+L 8 7 6 13840000ffff7777
+L 8 7 7 13840000ffff7777
+L 8 7 8 13840000ffff7777
+L 8 7 9 13840000ffff7777
+L 8 7 10 13840000ffff7777
+L 8 7 11 13840000ffff7777
+L 8 7 12 13840000ffff7777
+L 8 7 13 13840000ffff7777
+L 8 7 14 13840000ffff7777
+L 8 7 15 13840000ffff7777
+L 8 7 16 13840000ffff7777
+L 8 7 17 13840000ffff7777
+L 8 7 18 13840000ffff7777
+L 8 7 19 13840000ffff7777
+L 8 7 20 13840000ffff7777
+L 8 7 21 13840000ffff7777
+L 8 7 22 13840000ffff7777
+L 8 7 23 13840000ffff7777
+L 8 7 24 13840000ffff7777
+L 8 7 25 13840000ffff7777
+L 8 7 26 13840000ffff7777
+L 8 7 27 13840000ffff7777
+L 8 7 28 13840000ffff7777
+L 8 7 29 13840000ffff7777
+L 8 7 30 13840000ffff7777
+L 8 7 31 13840000ffff7777
+L 8 7 32 13840000ffff7777
+L 8 7 33 13840000ffff7777
+L 8 7 34 13840000ffff7777
+L 8 7 35 13840000ffff7777
+L 8 7 36 13840000ffff7777
+L 8 7 37 13840000ffff7777
+L 8 7 38 13840000ffff7777
+L 8 7 39 13840000ffff7777
+L 8 7 40 13840000ffff7777
+L 8 7 41 13840000ffff7777
+L 8 7 42 13840000ffff7777
+L 8 7 43 13840000ffff7777
+L 8 7 44 13840000ffff7777
+L 8 7 45 13840000ffff7777
+L 8 7 46 13840000ffff7777
+L 8 7 47 13840000ffff7777
+L 8 7 48 13840000ffff7777
+L 8 7 49 13840000ffff7777
+L 8 7 50 13840000ffff7777
+L 8 7 51 13840000ffff7777
+L 8 7 52 13840000ffff7777
+L 8 7 53 13840000ffff7777
+L 8 7 54 13840000ffff7777
+L 8 7 55 13840000ffff7777
+L 8 7 56 13840000ffff7777
+L 8 7 57 13840000ffff7777
+L 8 7 58 13840000ffff7777
+L 8 7 59 13840000ffff7777
+L 8 7 60 13840000ffff7777
+L 8 7 61 13840000ffff7777
+L 8 7 62 13840000ffff7777
+L 8 7 63 13840000ffff7777
+L 8 7 64 13840000ffff7777
+L 8 7 65 13840000ffff7777
+L 8 7 66 13840000ffff7777
+L 8 7 67 13840000ffff7777
+L 8 7 68 13840000ffff7777
+L 8 7 69 13840000ffff7777
+L 8 7 70 13840000ffff7777
+L 8 7 71 13840000ffff7777
+L 8 7 72 13840000ffff7777
+L 8 7 73 13840000ffff7777
+L 8 7 74 13840000ffff7777
+L 8 7 75 13840000ffff7777
+L 8 7 76 13840000ffff7777
+L 8 7 77 13840000ffff7777
+L 8 7 78 13840000ffff7777
+L 8 7 79 13840000ffff7777
+L 8 7 80 13840000ffff7777
+L 8 7 81 13840000ffff7777
+L 8 0 2 13840002ff00b000
+L 8 1 2 1384000200000000
+L 8 2 2 1384000200000000
+L 8 3 2 1384000200000000
+L 8 4 2 1384000200000000
+L 8 5 2 1384000200000000
+L 8 6 2 13844f0200000000
+L 8 8 2 0000000010c010fa
+L 8 8 3 0000000010d000c8
+L 0 0 1 13e80001ffffa000
+L 0 1 1 13e8000100000000
+L 0 2 1 13e8000100000000
+L 0 3 1 13e8000100000000
+L 0 4 1 13e8000100000000
+L 0 5 1 13e8000100000000
+L 0 6 1 13e8000100000000
+L 0 7 1 13e8000100000000
+L 1 0 1 13e90001ffffa001
+L 1 1 1 13e9000100000000
+L 1 2 1 13e9000100000000
+L 1 3 1 13e9000100000000
+L 1 4 1 13e9000100000000
+L 1 5 1 13e9000100000000
+L 1 6 1 13e9000100000000
+L 1 7 1 13e9000100000000
+L 2 0 1 13ea0001ffffa002
+L 2 1 1 13ea000100000000
+L 2 2 1 13ea000100000000
+L 2 3 1 13ea000100000000
+L 2 4 1 13ea000100000000
+L 2 5 1 13ea000100000000
+L 2 6 1 13ea000100000000
+L 2 7 1 13ea000100000000
+L 3 0 1 13eb0001ffffa003
+L 3 1 1 13eb000100000000
+L 3 2 1 13eb000100000000
+L 3 3 1 13eb000100000000
+L 3 4 1 13eb000100000000
+L 3 5 1 13eb000100000000
+L 3 6 1 13eb000100000000
+L 3 7 1 13eb000100000000
+L 4 0 1 13ec0001ffffa004
+L 4 1 1 13ec000100000000
+L 4 2 1 13ec000100000000
+L 4 3 1 13ec000100000000
+L 4 4 1 13ec000100000000
+L 4 5 1 13ec000100000000
+L 4 6 1 13ec000100000000
+L 4 7 1 13ec000100000000
+L 5 0 1 13ed0001ffffa005
+L 5 1 1 13ed000100000000
+L 5 2 1 13ed000100000000
+L 5 3 1 13ed000100000000
+L 5 4 1 13ed000100000000
+L 5 5 1 13ed000100000000
+L 5 6 1 13ed000100000000
+L 5 7 1 13ed000100000000
+L 6 0 1 13ee0001ffffa006
+L 6 1 1 13ee000100000000
+L 6 2 1 13ee000100000000
+L 6 3 1 13ee000100000000
+L 6 4 1 13ee000100000000
+L 6 5 1 13ee000100000000
+L 6 6 1 13ee000100000000
+L 6 7 1 13ee000100000000
+L 7 0 1 13ef0001ffffa007
+L 7 1 1 13ef000100000000
+L 7 2 1 13ef000100000000
+L 7 3 1 13ef000100000000
+L 7 4 1 13ef000100000000
+L 7 5 1 13ef000100000000
+L 7 6 1 13ef000100000000
+L 7 7 1 13ef000100000000
+L 0 0 0 17d00000fffff000
+L 0 1 0 17d0000000000000
+L 0 2 0 17d0000000000000
+L 0 3 0 17d0000000000000
+L 0 4 0 17d0000000000000
+L 0 5 0 17d0000000000000
+L 0 6 0 17d0000000000000
+L 0 7 0 17d0000000000000
+L 1 0 0 17d10000fffff001
+L 1 1 0 17d1000000000000
+L 1 2 0 17d1000000000000
+L 1 3 0 17d1000000000000
+L 1 4 0 17d1000000000000
+L 1 5 0 17d1000000000000
+L 1 6 0 17d1000000000000
+L 1 7 0 17d1000000000000
+L 2 0 0 17d20000fffff002
+L 2 1 0 17d2000000000000
+L 2 2 0 17d2000000000000
+L 2 3 0 17d2000000000000
+L 2 4 0 17d2000000000000
+L 2 5 0 17d2000000000000
+L 2 6 0 17d2000000000000
+L 2 7 0 17d2000000000000
+L 3 0 0 17d30000fffff003
+L 3 1 0 17d3000000000000
+L 3 2 0 17d3000000000000
+L 3 3 0 17d3000000000000
+L 3 4 0 17d3000000000000
+L 3 5 0 17d3000000000000
+L 3 6 0 17d3000000000000
+L 3 7 0 17d3000000000000
+L 4 0 0 17d40000fffff004
+L 4 1 0 17d4000000000000
+L 4 2 0 17d4000000000000
+L 4 3 0 17d4000000000000
+L 4 4 0 17d4000000000000
+L 4 5 0 17d4000000000000
+L 4 6 0 17d4000000000000
+L 4 7 0 17d4000000000000
+L 5 0 0 17d50000fffff005
+L 5 1 0 17d5000000000000
+L 5 2 0 17d5000000000000
+L 5 3 0 17d5000000000000
+L 5 4 0 17d5000000000000
+L 5 5 0 17d5000000000000
+L 5 6 0 17d5000000000000
+L 5 7 0 17d5000000000000
+L 6 0 0 17d60000fffff006
+L 6 1 0 17d6000000000000
+L 6 2 0 17d6000000000000
+L 6 3 0 17d6000000000000
+L 6 4 0 17d6000000000000
+L 6 5 0 17d6000000000000
+L 6 6 0 17d6000000000000
+L 6 7 0 17d6000000000000
+L 7 0 0 17d70000fffff007
+L 7 1 0 17d7000000000000
+L 7 2 0 17d7000000000000
+L 7 3 0 17d7000000000000
+L 7 4 0 17d7000000000000
+L 7 5 0 17d7000000000000
+L 7 6 0 17d7000000000000
+L 7 7 0 17d7000000000000
+L 0 8 0 000000001ffff7d0
+L 1 8 0 000000001ffff7d1
+L 2 8 0 000000001ffff7d2
+L 3 8 0 000000001ffff7d3
+L 4 8 0 000000001ffff7d4
+L 5 8 0 000000001ffff7d5
+L 6 8 0 000000001ffff7d6
+L 7 8 0 000000001ffff7d7
+L 0 8 1 0000000010a003e8
+L 1 8 1 0000000010a013e9
+L 2 8 1 0000000010a023ea
+L 3 8 1 0000000010a033eb
+L 4 8 1 0000000010a043ec
+L 5 8 1 0000000010a053ed
+L 6 8 1 0000000010a063ee
+L 7 8 1 0000000010a073ef
+L 8 15 0 0000000000000002
+U 1 8 15 0 0000000000000005
+K 0 a000226591b7d8f1cd61c3861027414c 13e80a00 13e80a00
+K 0 a0011e2f7ed4c2ce731178e5a6ce612e 13e90a01 13e90a01
+K 0 a002c9e935bf18077ce40741e4b0d5f4 13ea0a02 13ea0a02
+K 0 a00363ca6ec99b81c324c464008ab222 13eb0a03 13eb0a03
+K 0 a0047204442eb8b6cd443a909755f1fd 13ec0a04 13ec0a04
+K 0 a0051a2be6c3514307d405b60683a648 13ed0a05 13ed0a05
+K 0 a0068a9a025bf06ce1986196afbd3773 13ee0a06 13ee0a06
+K 0 a007f8136c0fb9d1076f871238c0c381 13ef0a07 13ef0a07
+K 1 f0007019f06d7eed8d883bab587f3b1a 17d0ffff 17d0ffff
+K 1 f001ad453802c2cd75a8f3c64a2fed2f 17d1ffff 17d1ffff
+K 1 f00205806a8ad66bea908e73ec14a46d 17d2ffff 17d2ffff
+K 1 f00319992f97a11dfe17b940dc254be0 17d3ffff 17d3ffff
+K 1 f0041ef2be3e552be544b8b3f927b610 17d4ffff 17d4ffff
+K 1 f0058034efbaf79b6c0f81f9d47de901 17d5ffff 17d5ffff
+K 1 f006ab9930994da948be966bf934e1ea 17d6ffff 17d6ffff
+K 1 f0077fd6d8a0f0df815a64b296c8da71 17d7ffff 17d7ffff
+K 2 000008d67af03e24be65cc22677f6a10 00000000 00000000
+K 2 5555aa2c2c4a5dfb8c7ee1fab3fac69d 00000000 00000000
+K 2 a0f0acabbcfb5fec1622705fa9ec8228 00000000 00000000
+K 2 f00f1ba1c74829e8855cd70764ac5eda 00000000 00000000
+K 3 b07dbb96079278250b214efbb410d92a 00000000 20000000
+K 3 b0fb9d6497da940364c2a5ac2b9c2b28 00000000 20000000
+K 4 c0803a18fb690326c54133138a24eb8a 00000000 50fa0c01
+K 4 c0dc8c5f3b6f678a83865804f3d4d8f3 00000000 50fa0c01
+K 5 d0935a707589e8e544efa8c28c499be3 00000000 10c80d00
+K 5 d0f5bab901766239c89ddb61d20bf463 00000000 10c80d00
