r44 Stop words: a visit that stops hands its bank cycle to the queue head
=========================================================================

Release 1.5 issued a visit's next read in the cycle in which the evaluate
stage judged the word before it. When that word stopped the visit, the read
was squashed (in the leaf the hit's broadcast pruned the reader instead),
and ``pull = !reader_valid && !stall`` kept the queue head out of that
cycle. A visit that stopped at word k of a longer node therefore cost k + 1
cycles. At one key every two cycles each such key brought three cycles of
work to its stage for every two of time, the queue backed up, and keys that
keep within the rate promise of the interface ("Which keys time out") timed
out. The most common case is a rule list of three or more rules of one
pattern, which the reference compiler builds for rules that share a 128-bit
pattern.

From 1c7cbac the reader and the head are checked in parallel, and the head
takes the bank in the cycle in which the visit stops, or in which the reader
is pruned, stale or retired (the plan's "Slice pipeline"). The bank's read
data, the stop compare and the issue select now lie ahead of the bank
address, the bank gate's enable and three enables of inserted gates in one
cycle (DR-61, DR-62). A review of the mend found a lost-path flag that its
own key's clear removed at queue depth 4, fixed at e181db7 (DR-60).

The benches gained a ``stops`` test at both levels (0f48683), which fails on
the 1.5 RTL and passes on the mend:

.. list-table:: Keys that time out in the stops test (none may)
   :header-rows: 1

   * - Level and case
     - Keys
     - 1.5 RTL
     - Mended RTL
   * - slice, a stop word after the root edge (three-word root)
     - 100
     - 45
     - 0
   * - slice, a stop word at level 0, 1, 2, 3, 4, 5, 6, 7 and in the rule
       list (nodes of 3, 4 and 16 words, invalid or bound 0)
     - 40 each
     - 15, 15, 14, 13, 12, 11, 10, 10 and 8
     - 0
   * - slice, two-word nodes (control)
     - 40 each
     - 0
     - 0
   * - slice, rule lists of 3, 4 and 8 rules of one pattern
     - 100, 40, 40
     - 30, 8, 8
     - 0
   * - top, three rules of one pattern in group 2, a key every second edge
     - 200
     - 71
     - 0
   * - top, the same and a stop word at level 4 of group 5
     - 100
     - 58
     - 0

The counts are the same in the simulator and in Verilator. On the 1.5 RTL
the slice's ``forked,stops`` run fails with 739 errors and the top's
``timeouts,stops`` run with 129. The top's ``limits`` case moved its leaf
keys one edge later (15 miss words at level 7 in place of 14), so that the
late key's path B again meets the leaf's stale edge: on the mend the late
key times out and the early key is answered, and with 14 or 16 miss words
the run fails. On the 1.5 RTL the early keys of the new case time out.

r44 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` at 77645bf in
the working folder, whose build held both levels laid out from that commit's
sources, on 15 cores. It took 95 minutes and exited 0. Both levels end
SIGNOFF PASS (acl_slice 28 checks, acl_top 29, the record check not
applicable in a record run, nothing pending), and every project check of
``make signoff`` passed: scan shift and four-state reset runs, the netlist
probes (the top's cycles), the bank gate checks, flat timing, the bus plan,
floorplan targets, views, pin order, cell counts, spares, the budget table,
gate enables, gate placement and every fault case. The gate simulation of
the top ran the workload and ready runs on the synthesized and the final
netlists, which check the 48-cycle latency, 500 lookups per us and the
readiness within 40 cycles. The run renewed ``runs/signoff.csv``
(``runs/signoff/acl_slice_r44.txt``, ``runs/signoff/acl_top_r44.txt``). Later
commits change a comment of the visit control, whose synthesized slice
netlist stays byte for byte the same, the benches, the model tests and the
documents. Figures that involve an SRAM pin rest on the SRAMs'
typical-only views and are estimates, and so is every power figure.

::

   PASS  slack        36 of 36 items passed, 294 s
   PASS  mutants      2 of 2 items passed, 1278 s
   figures: ... power_mw=40.197 ... setup_slack_ns=0.066883 hold_slack_ns=0.010534
   SIGNOFF PASS acl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  gatesim      24 of 24 items passed, 583 s
   PASS  mutants      2 of 2 items passed, 2372 s
   figures: bench_lookups_per_us=500 bench_latency_cycles=48 ... power_mw=325.28 ... setup_slack_ns=0.0498 hold_slack_ns=0.009634
   SIGNOFF PASS acl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   worst setup 89.7 at g_level[6].u_stage.u_bank.u_gate.u_icg
   worst inserted gate setup 87.1 at clockgate$_31
   setup worst    +43.9 ps  key_tag[10] -> ingress.tag[10]$_DFF_P_

Targets
-------

.. list-table:: r44 against release 1.5 (r43)
   :header-rows: 1

   * - Target
     - 1.5 (r43)
     - r44
   * - Power at TT on the workload, at most 40.8 mW a slice and 330.0 mW the strip
     - 40.08 and 324.16 mW
     - 40.20 and 325.28 mW
   * - Setup at SS: slice, top, flat
     - +52.7, +73.5, +41.9 ps
     - +66.9, +49.8, +43.9 ps
   * - Clock gate enables at SS: bank gates, inserted gates
     - +71.8, +78.9 ps
     - +89.7, +87.1 ps
   * - Hold at FF in both modes: slice, top, flat
     - +7.8, +7.3, +7.5 ps
     - +10.5, +9.6, +10.3 ps
   * - Port registers within 50 ps of their clock's mean arrival
     - slice 31.6, top 21.2 ps
     - slice 21.2, top 12.8 ps
   * - Scan-only hold buffers at most 20% of r34 (344 and 185)
     - slice 48, top 65
     - slice 60, top 51
   * - Functional hold buffers (no limit)
     - slice 1,334, top 1,471
     - slice 1,428, top 1,505
   * - Latency, rate, readiness
     - 48 cycles, 500 lookups per us, 39 cycles
     - the same
   * - Cells after synthesis
     - 199,060 (24,217 a slice)
     - 208,474 (25,394 a slice)
   * - Inserted clock gates a slice
     - 108
     - 116 (the key chunk's own, DR-62)
   * - Spine bus segments, worst slack
     - +141.5 ps
     - +152.1 ps
   * - Outline, channels, layers, overflow, SLVT, spares, chain reports
     - met
     - met, the same outline
   * - Mutants at the default draw (goal 28 of 30 and 18 of 20)
     - slice 28 and 18, top 30 and 17
     - slice 27 and 19, top 27 and 16 (see below)
   * - Coverage
     - 100% at both levels
     - 100% at both levels

The slice grew by 1,177 synthesized cells (4.9%), since the head's checks
now run beside the reader's and both candidates' next values are formed
ahead of the issue decision. Its worst setup path at SS runs from a leaf
ring entry's time stamp to the leaf queue's oldest pointer (+66.9 ps). We
did not analyse why the slice's setup rose from +52.7 ps. The new paths from
the bank's read data, like every other path, had +57.8 ps or more in the
layout's own report at SS (the worst into a bank address, +60.9 ps).

Mutants. The new RTL gives a new draw. In r44 the slice's default draw
caught 27 of 30 (19 of 20 in control logic) and the top's 27 of 30 (16 of
20). The slice survivor 14 (the level-6 lost flags' clear compare inverted)
is caught by the slice bench's ``lost`` test (5f11908) on the mutated
netlist of r44, and the slice's bench, coverage, gate simulation and mutant
checks run again at 5f11908 (r45, ``signoff run signoff/acl_slice.toml
--only lock,design,bench,coverage,mutants,gatesim``, exit 0) caught 28 of 30
and 19 of 20 (``runs/signoff/acl_slice_r45.txt``). The top survivor 3 (slice
2's level-7 clear bit of slot 21 inverted) is caught by the top bench's
``lost`` test (6966bc9) on the mutated netlist of r44. CI at 6966bc9, with both benches final, ran
the bench, coverage and mutant checks of both levels from an empty build
folder and HOME (``.ci/run``, 13 steps passed in 1,077 s): the slice's
default draw caught 28 of 30 and 19 of 20, the top's 28 of 30 and 16 of 20,
and neither bench check printed a time note. The top's goal of 18 of 20 in
control logic stays missed (17 at 1.5). The other
survivors were not caught: slice 19 (a level-0 word under evaluation meets
its own key's broadcast, which the level-0 stale limit of edge 11 and the
earliest hit at about edge 20 seem to rule out), slice 21 (a ring token's
bound bit stuck at 1, seen at the ports only through a table-write stall
under a broadcast, not tried), slice 109 in control logic, and the top's 1
and 28 and control survivors 101, 102, 105 and 107. None of these has a
proof.

Bench time. Built as the sign-off builds it and run one run at a time, three
passes alternating with the 1.5 bench on the 1.5 RTL, on a machine at a
load of about 1: the 1.5 top bench took 30.4, 30.5 and 26.7 s and the
current one 32.4, 32.2 and 29.2 s, 5 to 9% longer (the stops and lost
tests add about 2,500 clk cycles). The 1.5 bench took 25.0 s in r43 on a
quieter machine, so by the same ratio the current bench would take about
26.8 s there, and the goal of 25 s alone, which 1.5 reached with no margin,
is missed by that estimate.

What was not done
-----------------

- The full sign-off was not run again after the benches gained the
  ``lost`` tests. Their bench checks were: r45 ran the bench, gate
  simulation and mutants of the slice at 5f11908 and the bench and gate
  simulation of the top at 6966bc9 (``runs/signoff/acl_top_r45.txt``, the
  workload and ready runs on both netlists with 48 cycles and 500 lookups
  per us), and CI ran both benches with coverage and mutants at 6966bc9.
- No release run: this state has no tag.
- DRC was judged at the default draw only, as before.
- The slice bench runs at the shipped queue depth of 6 only. The mend and
  the lost-flag fix were run at depths 4 to 12 with the review's own copy of
  the bench, which is not part of any project check.
- Gate simulation times were not measured alone.
