r37 Bench time, at its cause
============================

At release 1.4 the sign-off's bench check of the top noted "the runs took
64 s in all; over 40 s makes gatesim and mutants slow" (r36). The design
description gives the top's runs 40 s together. We measured first, on the
1.4 RTL and bench, then took the time out where it went. The design, its
function and every check, case, key and expected result of the runs stay as
they were.

The machine has 15 cores and 47 GB. A bench run is one simulator process on
one thread, and the sign-off builds the bench once for all runs.

Where the time went at 1.4
--------------------------

The top bench was measured with ``signoff run signoff/acl_top.toml --only
design,bench`` alone on the machine (load average 0.3). Of its 103 s, the
build took 49 s and the ten runs 54 s. Each run's time is the simulator's own
wall time in its log. For the split by phase, the bench now counts the clk
and pclk cycles of each phase and prints them at the end of every run
(commit ff62aac); that commit changes nothing else, and every run simulates
exactly the cycles of 1.4.

.. list-table:: Top runs at 1.4, clk cycles by phase (loads: tables written over APB; wait: STATUS polls and settling after a write; apb: budget and other single writes)
   :header-rows: 1

   * - Run
     - Time (s)
     - clk
     - pclk
     - Start-up
     - Loads
     - Wait
     - APB
     - Traffic
     - Alone
     - Drains
     - rst_n
   * - workload
     - 2.24
     - 6,511
     - 1,302
     - 54
     - 4,225
     - 80
     - 0
     - 2,048
     - 0
     - 104
     - 0
   * - merge
     - 3.12
     - 8,495
     - 1,699
     - 54
     - 6,375
     - 80
     - 0
     - 926
     - 1,008
     - 52
     - 0
   * - trie
     - 2.74
     - 8,394
     - 1,679
     - 54
     - 6,984
     - 140
     - 0
     - 340
     - 720
     - 156
     - 0
   * - writes
     - 2.77
     - 5,919
     - 1,184
     - 54
     - 3,885
     - 80
     - 0
     - 1,796
     - 0
     - 104
     - 0
   * - budget
     - 3.84
     - 9,801
     - 1,960
     - 54
     - 4,055
     - 580
     - 1,112
     - 3,564
     - 384
     - 52
     - 0
   * - paths
     - 14.82
     - 42,457
     - 8,491
     - 54
     - 26,755
     - 170
     - 0
     - 13,806
     - 1,152
     - 520
     - 0
   * - reset
     - 4.34
     - 9,592
     - 1,918
     - 54
     - 7,794
     - 500
     - 0
     - 228
     - 0
     - 624
     - 392
   * - ready
     - 2.80
     - 7,321
     - 1,464
     - 54
     - 1,050
     - 920
     - 409
     - 84
     - 4,752
     - 52
     - 0
   * - groups
     - 10.37
     - 27,125
     - 5,425
     - 54
     - 19,650
     - 240
     - 638
     - 6,335
     - 0
     - 208
     - 0
   * - timeouts
     - 7.00
     - 20,324
     - 4,065
     - 54
     - 14,572
     - 240
     - 646
     - 2,800
     - 1,440
     - 572
     - 0
   * - all
     - 54.0
     - 145,939
     -
     - 540
     - 95,345
     - 3,030
     - 2,805
     - 31,927
     - 9,456
     - 2,444
     - 392

Two things stand out. Table loads are 65% of the clk cycles. A table word
costs about ten pclk cycles (the staging writes, then ``WTARGET``, which is
held while the write crosses to clk and back), so about 50 clk cycles at
1 ns, of which the clk side needs only a few. And each clk cycle is
expensive: the top simulates about 2,700 cycles a second, where the slice bench
runs 40,000 to 50,000. A profile of the writes run (callgrind, 4.07 G
instructions) shows why. The design's clock gates (the bank gates and the
gates of the queue entries, 5,952 clock triggers in the simulator) are
clock domains of their own, and the simulator evaluates every trigger in
every pass of its active region. It took 3.4 passes for each time step, and
the bench made 3.1 time steps a clk cycle (the two clk edges, the bench's
drive 0.2 ns after the rising edge, and the pclk edges and APB steps, which
fell on times of their own). Trigger evaluation alone was 36% of the
instructions.

The slice bench needs no change. Its twelve runs took 3.3 s together (25 s
with the build) under a load of 13, and 154,093 clk cycles, of which 84% are
traffic and 3% table loads, because the slice bench writes a table word in
one cycle.

What changed
------------

Commit 1aec2ac changes two things in the top bench, and nothing that a run
judges.

* Every change of a run falls on one of the two clk edges. pclk now starts
  0.5 ns late, so its rising edge falls on a falling clk edge and its
  falling edge on a rising one. The bench drives keys at the falling clk
  edge instead of 0.2 ns after the rising one, and it samples and drives
  the APB 1.0 ns after the rising pclk edge, which is a falling clk edge.
  That leaves two time steps a clk cycle, and the same run costs 28 to 30%
  less.
* Tables loaded with no key in flight are loaded with clk at the pclk rate
  (5 ns). ``load_tables`` and ``apply_version`` switch the clock when no
  key is in flight and no traffic process runs, and switch it back before
  they return. Writes in traffic, budget writes, the stall and withheld-key
  writes and the writes of the reset tests keep clk at 1 ns, as does the
  whole workload run, whose activity gives the power figures. The reset
  run's edge arithmetic (``clk_edge_time``) takes the shift of the clock
  edges after a slow load into account.

Commit 57baa1d then puts the slow clk edges on the pclk edges. The half
period changes between edges at a point chosen for that, and while the clock
is slow the APB steps at the falling pclk edge, so that a slow cycle also
has two time steps. The paths, groups and trie runs took 19 to 32% less.

The sign-off's clock check reads the runs as "applied 1.0, 5.0 ns", since
the trie run spends most of its cycles in loads. It passes, because a run
applies the stated period.

Table words that no key reads
-----------------------------

We also looked for table words that no run reads, with the model's walk
(every valid word above a best of 0, which reads at least as many words as
the design). They are few: 45 of about 1,900, most of them in the budget and
groups cases. At 5 ns they cost about 0.1 s, so the generators stay as they
are.

Result
------

The final bench (commit 53149ec) has two more runs, ``snoops`` and
``limits``, and 32 more stale passes in ``groups``, all for the mutant
survivors of r38.

.. list-table:: Top bench time
   :header-rows: 1

   * - Bench
     - Runs
     - clk cycles
     - Runs' time
     - In the release run's bench check
   * - 1.4 (commit 4316abe)
     - 10
     - 145,939
     - 54.0 s one at a time on a quiet machine
     - 64 s in r36, with the time note
   * - 57baa1d
     - 10
     - 84,252
     - 19.6 s one at a time, under a load of 2 to 7
     -
   * - 53149ec
     - 12
     - 101,220
     - 28.3 s with six side by side, under a load of 1 to 3; 31.6 s one at
       a time under a load of 1 to 2, three hours later
     - 33.1 s in r39, no note

The cycle counts add the clk cycles of every phase, so those of slow loads
count as one each. The slice's twelve runs took 5.3 s in r39, against 3.3 s
for the 1.4 bench under a load of 13, and its bench check printed no note
either. One run at a time, the final top bench took 31.6 s, so the goal of
25 s alone is missed as measured. The machine was slower by then: the merge
run of the 57baa1d build took 1.26 s where it had taken 0.89 s, and every
run of the final bench was 30 to 50% slower than the same run at 57baa1d.
Scaled by that, the final bench would take about 23 s, but that is an
estimate, not a measurement.

.. list-table:: Top runs at 53149ec, six side by side (sign-off bench check, ``-j 6``)
   :header-rows: 1

   * - Run
     - Time (s)
     - clk cycles (phases)
     - pclk cycles
   * - workload
     - 1.80
     - 6,511
     - 1,302
   * - merge
     - 1.10
     - 3,910
     - 2,208
   * - trie
     - 0.79
     - 3,393
     - 2,208
   * - writes
     - 1.28
     - 3,846
     - 1,421
   * - budget
     - 1.87
     - 6,877
     - 2,270
   * - paths
     - 6.49
     - 23,093
     - 10,511
   * - reset
     - 2.00
     - 7,392
     - 2,169
   * - ready
     - 1.77
     - 6,568
     - 1,545
   * - groups
     - 4.40
     - 15,278
     - 7,364
   * - timeouts
     - 3.09
     - 9,754
     - 5,143
   * - snoops
     - 1.87
     - 7,192
     - 4,529
   * - limits
     - 1.90
     - 7,406
     - 3,875

Clock gates on the queue and prune registers
--------------------------------------------

The queue and prune registers are still clocked freely (0.94 and 0.45 mW a
slice). At 1.3, gating the queues on a scratch build doubled the top's bench
time. We repeated that on a scratch build of the 1.4 RTL with the faster
bench (not merged). Each queue's head register got a gate enabled by
``head_free || head_snoop``, each ring entry's best field one enabled by
``free_tail[i] || snoop_hit[i]``, and each stage's evaluate register one
enabled by ``selected_valid``, which adds 1,152 gates to the strip. All ten
runs still passed.

.. list-table:: Writes run under callgrind, and all runs, with and without the extra gates
   :header-rows: 1

   * - Build
     - Clock triggers
     - Time steps
     - Active passes
     - Instructions
     - Code size
     - Ten runs
   * - 1aec2ac
     - 5,952
     - 10,124
     - 35,632
     - 2.39 G
     - 5.64 MB
     - 25.1 s
   * - with the gates
     - 7,104
     - 10,124
     - 35,632
     - 3.01 G
     - 6.17 MB
     - 44.6 s

The passes and time steps stay the same, so the gates do not make the
simulator iterate more. Each new gate is a new clock domain, though. Its
trigger is evaluated in every pass, and the registers behind it no longer
share the clk domain's code, so the simulator schedules them separately for
each queue instance, which grows the code by 9% and the scheduling of the
non-blocking region (``eval_nba``) by a factor of 2.8. Instructions grow by
26% and the time by 1.8 times, the rest going to cache misses in the larger
code. (Both builds ran side by side under a load of 12, so the times are
comparable with each other only.)

What would avoid it: write those registers with plain enables in the RTL
and let synthesis insert the clock gates (its clock gating option, with the
gate cell of the bank gates), so that the RTL simulation keeps one clock and
only the netlists carry the gates. Gating a queue's best fields with one
gate for the whole ring, rather than one for each entry, would also cut the
count by six.

Gate simulation and mutants
---------------------------

The sign-off prints when each check ended, not how long it ran, so the
release runs do not give these times. Gate simulation of the top was run
alone on the same netlists (tag ``v1.4`` built on this machine) with six
jobs: with the 1.4 bench (10 runs, 20 items) it took 245 s, partly beside the
last checks of r39, and with the bench of 53149ec (12 runs, 24 items) 211 s,
on a quieter machine. The mutant runs of r38, each ``--only mutants`` on
its own with three or four jobs while other work ran, took 1,244, 1,278 and
1,381 s at the default draw and seeds 2 and 3 with the 1.4 bench, and 1,159,
1,053 and 1,257 s with the final bench (the default draw at 55cd906). The
fixed parts of a mutant run (reading the RTL, building the mutated bench
and the proofs of the sign-off) take about a third of it, and the two new
runs add work to every mutant that survives them.
