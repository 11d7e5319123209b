r22 Release 1.2: bank clock gates and slice budgets that both sides keep
========================================================================

Release 1.1 spent a fifth of each slice's power on SRAM clock edges that
did no work, and its slice port budgets held only in flat timing. This round
clocks every bank through a clock gate in its wrapper, splits the slice
budgets again from measured figures, and builds release 1.2 from one clean
checkout. Two whole runs were made, each from a clean checkout and an empty
build folder:

- a4753cb, ``make signoff SIGNOFF_FLAGS=--record``, which renewed
  ``runs/signoff.csv``. Both levels ended SIGNOFF PASS. One own check failed
  in it: the views check's fault case (see below).
- c7c6f49, ``make signoff SIGNOFF_FLAGS=--release``, the release run. It
  differs from a4753cb only in ``runs/signoff.csv`` and that fault case, and
  it rebuilt the same layouts.

The sign-off command refuses ``--release`` and ``--record`` in one run, so the
record needed a run of its own. The two runs gave the same DEF, netlist and
Liberty files, byte for byte, and the same sign-off figures, so the reports
below hold for the release build whichever of the two builds they were printed
from. Figures that involve an SRAM pin rest on the SRAMs' typical-only views,
derated by 10% at SS and FF, and are estimates. That includes every power
figure of the banks.

Power
-----

The power report (``make power-report``, ``flow/checks/power_report.py``)
splits the sign-off's own power check, which runs the testbench's workload at
TT with extracted parasitics, into groups of cells and into units. Run r21
(``runs/r21_power_before.rst``) recorded release 1.1. The bank table's last
column was changed after the release commit (f584848) to count only the
clock edges that reach a bank, because the first version assumed an ungated
bank. Both builds were reported again with that version.

.. list-table:: Power by group, slice, mW (TT, workload of 1,700.7 ns)
   :header-rows: 1

   * - Group
     - Release 1.1 (r20)
     - Release 1.2 (r22)
     - Change
   * - SRAM clock pins
     - 24.240
     - 13.764
     - -10.476
   * - SRAM other Liberty power
     - 1.396
     - 1.277
     - -0.119
   * - SRAM fixed figure (2.0 and 1.5 mW a bank)
     - 17.500
     - 17.500
     - 0
   * - Registers
     - 4.809
     - 4.688
     - -0.121
   * - Clock gates
     - 0.139
     - 0.150
     - +0.011
   * - Clock network
     - 2.743
     - 2.927
     - +0.184
   * - Combinational logic
     - 1.220
     - 1.146
     - -0.074
   * - Hold buffers
     - 0.155
     - 0.167
     - +0.012
   * - Repair and port buffers
     - 0.479
     - 0.487
     - +0.008
   * - Total
     - 52.681
     - 42.105
     - -10.576 (-20.1%)

.. list-table:: Power by unit, slice, mW (bank includes its SRAM's Liberty and fixed power)
   :header-rows: 1

   * - Unit
     - Bank, 1.1
     - Bank, 1.2
     - Stage total, 1.1
     - Stage total, 1.2
     - Bank enabled
   * - level 0
     - 4.888
     - 4.226
     - 5.405
     - 4.742
     - 75.4%
   * - level 1
     - 4.869
     - 4.199
     - 5.448
     - 4.776
     - 75.3%
   * - level 2
     - 4.889
     - 3.854
     - 5.438
     - 4.399
     - 62.5%
   * - level 3
     - 4.864
     - 4.165
     - 5.476
     - 4.759
     - 73.7%
   * - level 4
     - 4.907
     - 3.223
     - 5.449
     - 3.773
     - 38.2%
   * - level 5
     - 4.908
     - 3.609
     - 5.500
     - 4.168
     - 52.9%
   * - level 6
     - 4.888
     - 3.677
     - 5.482
     - 4.255
     - 55.6%
   * - level 7
     - 4.891
     - 3.348
     - 5.473
     - 3.898
     - 43.4%
   * - leaf
     - 4.407
     - 2.581
     - 4.829
     - 2.973
     - 33.5%

The queue, prune and chunk parts of each stage moved by under 0.05 mW. The
other units of the slice: result collect 0.484 and 0.481 mW, slot table
0.214 and 0.218, leaf broadcast 0.196 and 0.194, slice level 0.508 and
0.507, clock tree 2.607 and 2.850 mW. The bank clock buffers fell from 0.136
to 0.078 mW, since they now switch only in enabled cycles. The clock tree
grew by 0.24 mW with the longer branches to the gates and 211 more tree
buffers.

Each bank's clock pin now toggles in exactly the cycles in which its chip
enable is high (75.4% at level 0 down to 33.5% at the leaf), so the report's
power of clock edges without an access fell from 10.496 mW to 0.002 mW.

.. list-table:: Power of the strip by group, mW
   :header-rows: 1

   * - Group
     - Release 1.1 (r20)
     - Release 1.2 (r22)
   * - Slices (eight times the slice's own figure)
     - 421.448
     - 336.842
   * - Top: registers and clock gates
     - 0.982
     - 0.985
   * - Top: clock network
     - 1.546
     - 1.487
   * - Top: logic
     - 0.196
     - 0.215
   * - Top: hold, repair and port buffers
     - 0.909
     - 0.873
   * - Total
     - 425.080
     - 340.404 (-19.9%)

By unit, the top's own cells barely moved: the four stations 0.614 and
0.639 mW, the chain merges, tag store, ingress, east output, write launch
and APB registers 0.561 and 0.560 mW, the clock tree 1.546 and 1.487 mW,
the repeaters 0.908 and 0.873 mW.

The targets were at most 44.7 mW for the slice and 361 mW for the strip,
15% under release 1.1. Both are met, by 2.6 and 20.6 mW.

What was taken out and what was not
-----------------------------------

The bank clock gates took out 10.5 mW of the 10.5 mW that the report showed
on idle bank edges. The report named three more kinds of power that does no
work. Each was weighed on its figure:

- Registers clocked while they hold. The report counts 1,452 registers with
  an enable and a free clock, 1.88 mW of their own power, 1.41 mW in the
  stage queues and 0.45 mW in the prune registers. We gated the queues'
  head token and each entry's best priority (72 more gates a slice) on a
  scratch build. The slice fell from 41.97 to 41.03 mW, 0.94 mW, but the
  strip's testbench, which clocks 576 more gated branches, took 59.7 s of
  simulation against 31.9 s without them on the same quiet machine, where
  the sign-off allows 40 s for all runs. Gatesim and the mutants would have
  slowed in the same proportion, so the change was not kept, and the prune
  registers were not tried.
- SRAM address and data pins. Their Liberty power is 0.033 mW for all nine
  banks over every cycle, so keeping them still would save nothing that
  shows.
- Hold buffers. The 3,305 hold buffers of a routed slice (3,440 before) draw
  0.167 mW, and 2,463 of them serve scan inputs only.

Clock structure
---------------

Each wrapper holds an ICG whose enable is the bank's chip enable and whose
test enable is ``scan_en``. The tree script takes the gates' clock inputs off
the clock while the register tree is built, puts each gate beside its bank,
hangs it on the branch that brings the SRAM pin nearest the registers' mean
arrival, and puts the bank's own BUFx6f between gate and pin. With a search
reach of 40 um the banks came out from 37 ps before to 77 ps after the mean
(307 to 421 ps against 344 ps), because only late branches lay that near. The
gate and buffer add about 80 ps, so the reach is now 80 um, and the banks lie
at 313 to 364 ps against the mean of 344 ps. The review of the change is DR-15
to DR-23 of ``doc/design_review.rst``.

.. list-table:: Bank gate enables, slice alone, flow extraction (``make gate-enables``)
   :header-rows: 1

   * - Corner
     - Worst setup
     - Worst hold
   * - SS
     - +68.0 ps, level 2
     - 
   * - FF
     -
     - +141.2 ps, leaf

The worst enable path at SS starts at the level's ``reader_valid``
register and runs through 15 cells of issue logic to the gate's ``ENA``
(arrival 1,046 ps). The gate's clock pin sees the edge at 1,202 ps and its
latch needs 77 ps of setup::

   g_level[2].u_stage.u_visit.reader_valid$_SDFF_PP0_/QN   394.5
   _30046_/Y (OR2x2_ASAP7_75t_L)                          1045.2
   g_level[2].u_stage.u_bank.u_gate.u_icg/ENA             1046.2
   g_level[2].u_stage.u_bank.u_gate.u_icg/CLK             1201.9
   library setup time                                      -76.9
   slack (MET)                                              68.0

Slice port budgets
------------------

The budgets were split again from the release 1.1 figures (keys 450 ps
after the mean arrival, results 650 ps before the edge, scan 4 ns each way
in shift mode, writes and reset 300 ps), as the plan derives. Printed by
``make budget-table`` from the release build:

.. list-table:: Slice budgets, release 1.2 (slice alone / flat)
   :header-rows: 1

   * - Group
     - Mode
     - Budget (ps)
     - Top's use (ps)
     - Margin (ps)
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - ``key_*``
     - func
     - 450 after
     - 315.7
     - +134.3
     - +192.5 / +388.2
     - +14.5 / +46.9
   * - ``wr_*``
     - func
     - 300 after
     - 206.7
     - +93.3
     - +411.5 / +498.2
     - +18.2 / +57.7
   * - ``rst_n``
     - func
     - 300 after
     - 178.4
     - +121.6
     - +74.3 / +169.7
     - +23.5 / +63.3
   * - ``scan_*`` in
     - shift
     - 4000 after
     - 481.9
     - +3518.1
     - +5737.5 / +9251.1
     - +17.8 / +28.5
   * - ``res_*``
     - func
     - 650 before
     - 605.0
     - +45.0
     - +104.1 / +82.4
     - +20.7 / +63.5
   * - ``scan_*`` out
     - shift
     - 4000 before
     - 438.4
     - +3561.6
     - +5670.6 / +9201.0
     - +53.9 / +88.4

The top now keeps every budget, and the slice meets every budget alone. The
result group has the least room: the top's use rose from 566.2 ps (r18) to
605.0 ps with this layout of the top, so its margin is 45 ps.

Timing and the other targets
----------------------------

.. list-table:: Worst paths
   :header-rows: 1

   * - Level
     - Check
     - Slack
     - Path
   * - slice
     - setup, func, SS
     - +63.8 ps
     - ``u_collect.stage_retire_ts[16]`` to ``g_level[6].u_stage.u_queue.oldest[3]``
   * - slice
     - hold, func, FF
     - +6.3 ps
     - ``u_slots.g_slot[11].stored_action[9]`` to ``u_slots.g_slot[19].stored_action[15]``
   * - top
     - setup, func, SS
     - +75.2 ps
     - ``key_data[101]`` to ``ingress.bus_key_data[101]``
   * - top
     - hold, func, FF
     - +9.4 ps
     - ``tag_store.entry[42].payload[10]`` to ``tag_store.entry[51].payload[1]``
   * - flat
     - setup SS, hold FF
     - +54.4 ps, +7.1 ps
     - shift mode +5.51 ns at SS

Against release 1.1 the slice lost 18.6 ps of setup (+82.4 ps) and the top
17.8 ps (+93.0 ps), in paths that do not pass the gates. The other targets
were measured on the same build:

- 48 cycles from key to result and 500.0 lookups per us in the strip's
  workload on the RTL and both netlists, ready within 39 cycles, lowest
  search budget 29.
- Scan shift through every chain of both netlists, and four-state reset on
  the RTL and the netlists (``make netsim-all``).
- SLVT 0%, IR drop 0.35% in the slice (limit 1%) and 0.95% at the top
  (limit 2%), slice utilization 52.56%, outlines unchanged (24,396 and
  231,544 um2), channels 8.21 um.
- Zero global-route overflow at both levels and no detailed-route
  violation.
- Port registers within 24.8 ps (slice) and 22.9 ps (top) of their clock's
  mean arrival.
- Bus plan: every segment positive, worst +141.7 ps (the result chain from
  chain 1 to chain 2). The share of horizontal wire on M4 and M6 is now 84%
  to 99% by segment, where r18 had 97% to 99%, because the top's router
  made other choices on this layout. The lowest shares are on the scan
  segments and a result segment.
- Line and branch coverage 100% at both levels.
- Mutants at the default draw: slice 28 of 30 and 18 of 20, top 28 of 30
  and 18 of 20. At ``--seed 2`` and ``--seed 3`` (``--only mutants`` on the
  same RTL): slice 26 and 16, and 30 and 20; top 28 and 15, and 26 and 16.
  These are the counts of r19 at every draw. The slice at seed 2 and the
  top at seed 3 are still exactly at the bar of 26, and their survivors on
  this RTL were not analysed again.
- Written constraints: every case of ``make check-views`` at 0.0 ps.
- New four-state checks of the gates (``make netsim-bank-gates``): a write
  in the first cycle after reset, no bank edge while idle, a bank edge in
  every shift cycle, reads after a long idle, and all twelve slice bench
  runs with SRAM models whose read data are good only in the cycle after a
  read. All pass, and they fail with gates that ignore writes.

DRC beyond the default draw
---------------------------

The sign-off's DRC judges a sample of windows: 52 of the slice's 260 and 476
of the top's 2,376 at each draw. Beside the release run's default draw, the
slice ran draws 2 to 5 on the record build (whose DEF is the release
build's, byte for byte) and the top draws 2 to 5 on the release build
(``signoff run ... --only drc --seed N``, about 45 minutes each for the top,
two side by side). Every draw passes with 0 judged markers. The markers in
the rules that stock blocks break too, which are not judged, number 17,480
to 20,434 in the slice and 231,146 to 240,012 at the top.

What failed or went unchecked
-----------------------------

- The record run's ``check-faults`` failed on the views check's fault case,
  because its pattern only matched a key budget of 300 ps. The case now sets
  the key bit to 100 ps whatever its budget, and the release run passed it.
- Windows that none of the five draws of a level met were not judged.
- The slice testbench compares results with ``==``, so in a four-state
  simulation an unknown result passes. The sign-off runs it in two states,
  where this cannot happen, but our four-state runs of the bench need the
  result monitor that ``netsim-bank-gates`` binds in.
- In the release run the top's bench runs took 42 s together, and the
  sign-off noted that over 40 s gate simulation and mutants slow down. The
  run shared the machine with the extra mutant and DRC draws. Alone on a
  quiet machine the same RTL took 31.9 s (r20: 32.4 s).

The verdict lines are in ``runs/signoff/acl_slice_r22.txt`` and
``runs/signoff/acl_top_r22.txt``. Tag ``v1.2`` is on c7c6f49.
