r41 Register clock gates in the slice
=====================================

This run gated the slice's queue and prune registers as the plan's section
"Register clock gates" describes, laid out both levels again and signed them
off. The RTL writes the enables (commit 160ce02), synthesis inserts the gates
(7a7e37b) and the scan swap ties their test input to ``scan_en`` (abeb47b).
Both benches passed on the new RTL before any layout. Four slice layouts
were built on the way, each from synthesis, and the last one is the
layout of release 1.5.

.. list-table:: Slice layouts
   :header-rows: 1

   * - Layout
     - What changed
     - Inserted gates
     - Slice power at TT
     - Outcome
   * - A
     - queue, reader, evaluate and key chunk enables
     - 99
     - 41.14 mW
     - 0.68 mW saved, against 1.9 mW predicted; the 187 buffers that the
       tree builder put behind the gates drew 0.45 mW
   * - B
     - the lost-path flags as well (abeb47b)
     - 108
     - 40.06 mW
     - goal met; slice sign-off passed every check but ``record`` (the
       figures had moved), but ``make check-flat`` found the slice insertion
       13.4 ps stale (DR-50)
   * - C
     - the tree's root buffer moved to the clock pin, as a BUFx12 and as a
       BUFx4
     - 108
     - not measured
     - BUFx12: flat timing still 3.1 ps off; BUFx4: the whole tree slower
       (mean arrival 372 ps at global route, a port register 71 ps from the
       mean); neither kept
   * - D
     - a BUFx4 at the clock pin ahead of the tree's root (768dc52)
     - 108
     - 40.08 mW
     - flat timing within 1.2 ps of the slice's view; the layout of 1.5

Layout A showed where the saving went. The gated registers' own power fell
by 1.26 mW, but the tree builder put 187 buffers behind the 99 gates, which
drew 0.45 mW at the workload's duty of about 50%, so the slice lost only
0.68 mW of its 41.82 mW. The plan's model had counted the registers' share
of the tree as saved. The lost-path flags, 288 registers that the workload
never changes after reset, were the largest group left, so layout B gated
them with an enable that takes a set or the clear of a set flag. That took
another 1.08 mW, more than their own 0.52 mW, because the tree builder also
built a lighter main tree once those registers left it (1.64 mW against
2.39 mW at 1.4.1 and 2.32 mW in layout A). This is the layout that the
design review judged (DR-47 to DR-59).

The review found the slice's insertion stale in flat timing. The tree
builder had put its root buffer, a BUFx12, 32 um from the clock pin, where
1.4.1 had a BUFx4 2.7 um from it, and flat timing leaves the wire from the
pin unannotated. Moving the root buffer or making it small did not serve
(layout C). Layout D puts a BUFx4 at the pin ahead of the tree's root, so the
wire runs inside the slice and the pin sees the load it saw at 1.4.1. The
insertion grew by about 32 ps, which the top's budgets follow.

Layout D was signed off with ``make signoff SIGNOFF_FLAGS=--record`` at
commit 7e4258b, which renewed ``runs/signoff.csv`` (commit 531aa61). Both
levels ended SIGNOFF PASS (slice 28 checks, top 29, with the record check
renewing the figures) and every project check passed. Power at TT on the
workload: slice 40.075 mW, strip 324.16 mW (goals 40.8 and 330.0 mW).

.. list-table:: Slice power by group at TT on the workload, mW (``make power-report``)
   :header-rows: 1

   * - Group
     - 1.4.1 (r39)
     - 1.5 (layout D)
   * - SRAM clock pins, other SRAM power, fixed SRAM figures
     - 32.539
     - 32.553
   * - registers
     - 4.695
     - 3.104
   * - clock gates
     - 0.149
     - 0.236
   * - clock network
     - 2.721
     - 2.378
   * - combinational logic
     - 1.132
     - 1.161
   * - hold buffers
     - 0.079
     - 0.155
   * - repair and port buffers
     - 0.509
     - 0.488
   * - total
     - 41.824
     - 40.075

.. list-table:: Inserted gates by the fields behind them, layout D (enable duty from sign-off's activity)
   :header-rows: 1

   * - Fields
     - Gates
     - Bits
     - Duty
     - Gates, tree, registers (mW)
   * - reader, evaluate registers and key chunk
     - 8
     - 408
     - 57.3%
     - 0.011, 0.197, 0.415
   * - reader best and fields of the leaf
     - 19
     - 305
     - 31 to 38%
     - 0.021, 0.055, 0.163
   * - head token
     - 18
     - 414
     - 52.4%
     - 0.023, 0.132, 0.331
   * - ring entry best
     - 54
     - 648
     - 9.2%
     - 0.026, 0.028, 0.116
   * - lost-path flags
     - 9
     - 288
     - 1.2% (the reset only)
     - 0.003, 0.002, 0.004

Other figures of layout D: setup at SS slice +52.7 ps, top +73.5 ps, flat
+41.9 ps; hold at FF slice +7.8 ps, top +7.3 ps, flat +7.5 ps in both modes;
bank gate enables +71.8 ps and inserted gate enables +78.9 ps at SS (``make
gate-enables``); port registers within 31.6 ps (slice) and 21.2 ps (top) of
their clock's mean arrival at SS; every inserted gate within 20 um of the
centroid of its registers (``make gate-placement``); no gate enable unknown
after reset in the four-state runs of both netlists. Hold buffers (``make
hold-buffers``): slice 48 scan-only, 1,334 functional; top 65 scan-only,
1,471 functional, 2 both (1.4.1: 30 and 785, 49 and 977). The scan-only
counts stay under 20% of r34 (344 and 185). The functional hold buffers grow
because the gated registers see the clock later than the rest (DR-49).
