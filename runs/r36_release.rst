r36 Release 1.4: the 1.3.1 function from the tree, chains in clock tree order
============================================================================

Release 1.4 builds the function of release 1.3.1 from the tree's RTL and lays
out both levels again, with each level's scan chains stitched in the order
of its clock tree. Two whole runs were made:

- r35, ``make signoff SIGNOFF_FLAGS=--record`` at 611fa71 in a working build
  folder (the scratch build of the first 1.4 layouts, with every stage redone
  from the tree stage on), which renewed ``runs/signoff.csv`` at 3634eda.
  Both levels ended SIGNOFF PASS and every project check passed.
- r36, ``make signoff SIGNOFF_FLAGS=--release`` at 3634eda from a clean
  checkout and an empty build folder, the release run, with 12 sign-off jobs
  and 12 layout threads, in 75 minutes on 15 cores (exit status 0). Both
  levels end SIGNOFF PASS: acl_slice with 29 checks passed and acl_top with
  30, nothing pending (``runs/signoff/acl_slice_r36.txt``,
  ``runs/signoff/acl_top_r36.txt``). The record check of each level found
  the figures of r35 in ``runs/signoff.csv`` unchanged, and every project
  check of ``make signoff`` passed on the same build: scan and reset netlist
  simulations, the bank read probes, the bank gate checks, flat timing, the
  bus plan, the strip targets, the written views, pin order, cell counts,
  the spare check, the budget table, the gate enables, the chain reports
  and every faults case. The hold buffer table below was printed by
  ``make hold-buffers`` on that build after the run.

In r36 the top's bench runs took 64 s in all (55 s when run again alone on
the same build and machine, against 37 s in r35 on an earlier machine); the
design description gives them 40 s, beyond which the sign-off notes that
gate simulation and mutants slow down. It is a note of the sign-off, not a
failed check, and the bench is locked in this release.

Figures that involve an SRAM pin rest on the SRAMs' typical-only views and
are estimates, and so is every power figure.

How the chains are stitched
---------------------------

The tree stage of each level takes the location stitch of placement apart
once the tree and the bank clock buffers stand, walks the tree from the
clock port depth first (found by query from every scan flop's clock pin
through buffers and clock gates), and stitches the chains again in that
order, before the design rule repair and the timing repair
(``flow/scripts/scan_order.tcl``, doc/plan.rst "Scan chains"). The first
build with it met the goal, so no second attempt was needed.

.. list-table:: Scan order in the tree stage (``reports/scan_order.txt``)
   :header-rows: 1

   * - Chain
     - Flops
     - Runs of one clock net
   * - slice 0, 1, 2, 3
     - 2,463, 2,464, 2,463, 2,464
     - 157, 144, 137, 135
   * - top 4 (``clk``)
     - 2,365
     - 180
   * - top 5 (``pclk``)
     - 91
     - 3

Hold repair at the slice's tree stage found 218 endpoints against 739 in
r34 and added 663 buffers against 1,594, and the top's found 165 against
439. The prediction of the plan (some 15 to 40 scan links in the slice)
held: 30 scan-only buffers remain in the slice, and 49 at the top.

Hold buffers by kind
--------------------

.. list-table:: ``make hold-buffers`` on the r36 build, power at TT on the workload (estimates)
   :header-rows: 1

   * - Level and kind
     - 1.3.1 (r33)
     - 1.4 (r36)
   * - slice, scan inputs only
     - 1,722, 135.68 um2, 0.0598 mW
     - 30, 2.33 um2, 0.0011 mW
   * - slice, functional only
     - 681, 60.84 um2, 0.0669 mW
     - 785, 71.14 um2, 0.0777 mW
   * - slice, both
     - 0
     - 0
   * - top, scan inputs only
     - 789, 64.31 um2, 0.0167 mW
     - 49, 3.92 um2, 0.0013 mW
   * - top, functional only
     - 880, 76.81 um2, 0.0554 mW
     - 977, 84.78 um2, 0.0619 mW
   * - top, both
     - 0
     - 0

The goal was measured against r34 (the 1.3.1 function built by the 1.3
flow: 1,722 in the slice, 926 at the top): 30 is 1.7% of it and 49 is 5.3%.
The functional buffers rose by 104 in the slice and 97 at the top, because
the new layouts moved paths, with the same hold margin, uncertainty and
corners as 1.3.

With the slice of release 1.2 (2,463 scan-only, 842 functional, rebuilt at
tag v1.2) and that of 1.3 (1,722 and 681, r34), the counts of 1.2, 1.3 and
1.4 are accounted for in runs/r34_hold_buffers.rst and here.

Figures beside 1.3.1
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3.1 (r33)
     - 1.4 (r36)
   * - Routed cells without taps and spares, slice / top
     - 30,549 / 11,349
     - 29,134 / 10,619
   * - Routed cells with taps, without spares, slice / top
     - 34,352 / 20,246
     - 32,937 / 19,516
   * - Cell area, slice / top
     - 5,883.7 / 1,744.7 um2
     - 5,787.5 / 1,681.7 um2
   * - Slice utilization (same outline)
     - 52.22%
     - 51.80%
   * - Power on the workload at TT, slice / strip
     - 41.83 / 338.31 mW
     - 41.82 / 338.13 mW
   * - Setup at SS, slice / top / flat
     - +65.7 / +94.7 / +53.9 ps
     - +51.9 / +92.9 / +42.5 ps
   * - Hold at FF, slice / top / flat (both modes)
     - +6.7 / +8.2 / +6.9 ps
     - +10.1 / +10.0 / +10.1 ps
   * - Shift-mode hold at FF, slice / top / flat
     - +6.7 / +8.2 / +6.9 ps
     - +10.1 / +10.0 / +10.1 ps
   * - Global-route overflow, slice / top
     - 0 / 0 (the ECO rerouted 39 nets)
     - 0 / 0
   * - Global-route usage, slice
     - 19.6%
     - 20.2%
   * - Port registers from their clock's mean, slice / top
     - 21.1 / 5.9 ps
     - 21.2 / 14.4 ps
   * - IR drop, slice / top
     - 0.35% / 0.94%
     - 0.21% / 0.94%
   * - Slice insertion at SS, early / late
     - 265.3 / 314.2 ps taken (stale, 233.0 / 275.7 measured)
     - 233.6 / 276.4 ps, from the slice's own layout

The slice's wire grew from 237.4 to 244.6 mm, as the plan expected from
walks by leaf.

Slice budgets
-------------

.. list-table:: ``make budget-table`` (top's use at SS, slack slice alone / flat)
   :header-rows: 1

   * - Group
     - Budget
     - 1.3.1 (r33)
     - 1.4 (r36)
   * - ``key_*``
     - 450 ps after
     - 341.5
     - 306.9, setup +218.3 / +410.0, hold +23.9 / +51.4
   * - ``wr_*``
     - 300 ps after
     - 212.4
     - 203.6
   * - ``rst_n``
     - 300 ps after
     - 160.6
     - 184.9
   * - ``scan_*`` in (shift)
     - 4000 ps after
     - 494.2
     - 542.5, hold +18.8 / +39.2
   * - ``res_*``
     - 650 ps before
     - 531.2
     - 538.1, setup +105.7 / +169.5
   * - ``scan_*`` out (shift)
     - 4000 ps before
     - 428.4
     - 425.6, hold +66.1 / +53.3

The scan inputs take 48 ps more of their budget, as the plan expected from
the longer paths inside the slice to a chain's first flop.

Chains
------

The chain reports (``acl_slice_chains.txt``, ``acl_top_chains.txt``) list
every chain with its ports, length, flops in shift order and the parity of
its inversions, and fail on a broken chain, a flop passed twice, a flop left
out, a broken end rule or slice chains of unequal length (``chains-faults``
shows them failing). The scan netlist simulations traced the same lengths
and parities from the netlists and shifted through every chain at both
levels. The slice's chains 0 and 2 invert, 1 and 3 do not; the strip's
chains 0 to 3 do not, and 4 and 5 do.

Not run or not judged: DRC outside the sampled windows, mutant draws other
than the default, and a shift simulation with cell delays (the scan netlist
simulations run without them, DR-40).

Layout
------

``runs/slice_final.png``, ``runs/top_final.png`` and ``runs/top_west.png``
are drawn by the flows from the r36 build and reduced by ``make pictures``;
the placement pictures of r36 equal those already in ``runs/``.
