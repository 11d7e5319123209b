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
index c4ca44a..aaaa840 100644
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
@@ -1809,6 +1816,72 @@ module acl_top_tb;
     finish_run();
   endtask
 
+  //--------------------------------------------------------------------------
+  // timeouts: action 0xFFFF from every slice position, beside hits on a rule of action 0xFFFF
+
+  localparam int TIMEOUT_BUDGET = 2;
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
+    finish_run();
+  endtask
+
   initial begin
     #(0.01);
     case (test_name)
@@ -1821,6 +1894,7 @@ module acl_top_tb;
       "reset": run_reset();
       "ready": run_ready();
       "groups": run_groups();
+      "timeouts": run_timeouts();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $display("BENCH FAIL");
diff --git a/tests/cases/timeouts.py b/tests/cases/timeouts.py
new file mode 100644
index 0000000..1904fb4
--- /dev/null
+++ b/tests/cases/timeouts.py
@@ -0,0 +1,78 @@
+#!/usr/bin/env python3
+"""Writes tests/cases/timeouts.txt, a rule of its own and a rule of action 0xFFFF in every group."""
+
+import argparse
+import random
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
+
+from acl_compile import Rule, compile_rules
+from acl_gen import Case, key_of, pattern, shared_load
+from acl_model import GROUPS, MISS, TIMEOUT, TIMEOUT_ACTION, Result, expect, merge
+
+OWN_BRANCH = 0xA000
+FULL_BRANCH = 0xF000
+MISS_CHUNKS = (0x0000, 0x5555, 0xA0F0, 0xF00F)
+OWN_PRIORITY = 1000
+FULL_PRIORITY = 2000
+MISS_KEYS = 4
+
+
+def rules_of(group):
+    own = pattern([(OWN_BRANCH | group, 0xFFFF)] + [(0, 0)] * 7)
+    full = pattern([(FULL_BRANCH | group, 0xFFFF)] + [(0, 0)] * 7)
+    return [Rule(*own, OWN_PRIORITY + group, 0x0A00 | group),
+            Rule(*full, FULL_PRIORITY + group, TIMEOUT_ACTION)]
+
+
+def build(args):
+    rng = random.Random(args.seed)
+    case = Case(args.command)
+    slices = [compile_rules(rules_of(group)) for group in range(GROUPS)]
+    shared_load(case, slices)
+
+    def free_key(first):
+        return key_of([first] + [rng.getrandbits(16) for _ in range(7)])
+
+    # set 0: a hit on the group's own rule; set 1: a hit on its rule of action 0xFFFF
+    for group in range(GROUPS):
+        key = free_key(OWN_BRANCH | group)
+        case.key(0, key, [expect(slices, key, strict=True)])
+        assert case.keys[-1][2][0] == Result(1, OWN_PRIORITY + group, 0x0A00 | group).code()
+    for group in range(GROUPS):
+        key = free_key(FULL_BRANCH | group)
+        case.key(1, key, [expect(slices, key, strict=True)])
+        assert case.keys[-1][2][0] == Result(1, FULL_PRIORITY + group, TIMEOUT_ACTION).code()
+
+    # set 2: misses in every group
+    for first in MISS_CHUNKS[:MISS_KEYS]:
+        key = free_key(first)
+        case.key(2, key, [expect(slices, key, strict=True)])
+        assert case.keys[-1][2][0] == MISS.code()
+
+    # a timeout in one group wins over a hit of action 0xFFFF in another
+    full_hit = Result(1, FULL_PRIORITY, TIMEOUT_ACTION)
+    assert merge([full_hit, TIMEOUT]) == TIMEOUT and TIMEOUT != full_hit
+
+    case.notes.append("set 0: own rule of the group, set 1: its rule of action ffff (index = group); set 2: misses")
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
index 0000000..1511262
--- /dev/null
+++ b/tests/cases/timeouts.txt
@@ -0,0 +1,168 @@
+# python3 tests/cases/timeouts.py -o tests/cases/timeouts.txt
+# set 0: own rule of the group, set 1: its rule of action ffff (index = group); set 2: misses
+V 1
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
+K 0 a000226591b7d8f1cd61c3861027414c 13e80a00
+K 0 a0011e2f7ed4c2ce731178e5a6ce612e 13e90a01
+K 0 a002c9e935bf18077ce40741e4b0d5f4 13ea0a02
+K 0 a00363ca6ec99b81c324c464008ab222 13eb0a03
+K 0 a0047204442eb8b6cd443a909755f1fd 13ec0a04
+K 0 a0051a2be6c3514307d405b60683a648 13ed0a05
+K 0 a0068a9a025bf06ce1986196afbd3773 13ee0a06
+K 0 a007f8136c0fb9d1076f871238c0c381 13ef0a07
+K 1 f0007019f06d7eed8d883bab587f3b1a 17d0ffff
+K 1 f001ad453802c2cd75a8f3c64a2fed2f 17d1ffff
+K 1 f00205806a8ad66bea908e73ec14a46d 17d2ffff
+K 1 f00319992f97a11dfe17b940dc254be0 17d3ffff
+K 1 f0041ef2be3e552be544b8b3f927b610 17d4ffff
+K 1 f0058034efbaf79b6c0f81f9d47de901 17d5ffff
+K 1 f006ab9930994da948be966bf934e1ea 17d6ffff
+K 1 f0077fd6d8a0f0df815a64b296c8da71 17d7ffff
+K 2 000008d67af03e24be65cc22677f6a10 00000000
+K 2 5555aa2c2c4a5dfb8c7ee1fab3fac69d 00000000
+K 2 a0f0acabbcfb5fec1622705fa9ec8228 00000000
+K 2 f00f1ba1c74829e8855cd70764ac5eda 00000000
