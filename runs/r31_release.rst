r31 Release 1.3: spare cells, the revision field and budgets held by the flow
============================================================================

Release 1.3 keeps the function of 1.2 and adds what a block needs for a late
change in metal: spare cell clusters at both levels and a revision field in
the ID register whose bits come from tie cell pairs. The top's flow now holds
every slice port budget as a constraint of its own while it places and
repairs, and both testbenches fail by themselves on an unknown result. Two
whole runs were made:

- r30, ``make signoff SIGNOFF_FLAGS=--record`` at 197c2d4 in a working build
  folder, which renewed ``runs/signoff.csv``. Both levels ended SIGNOFF PASS.
  The flat timing check then failed on the 356 spare flip-flops, whose clock
  pins sit on their ties. It was changed to count them apart (8ed6686), and
  the rest of the checks passed when run by hand on that build.
- r31, ``make signoff SIGNOFF_FLAGS=--release`` at 08d645a from a clean
  checkout and an empty build folder, the release run. Both levels ended
  SIGNOFF PASS (29 and 30 checks, nothing open) and every project check
  passed. The DEF and netlist of both levels equal those of r30, byte for
  byte.

A first start of r31 was stopped after the disk filled up under it (the
power and drop checks of the slice could not compile their simulation). Old
build folders were removed and the run was started again from an empty build
folder. Figures that involve an SRAM pin rest on the SRAMs' typical-only
views and are estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r22)
     - Release 1.3 (r31)
   * - Setup at SS, slice / top / flat
     - +63.8 / +75.2 / +54.4 ps
     - +65.7 / +94.7 / +53.9 ps
   * - Hold at FF, slice / top / flat
     - +6.3 / +9.4 / +7.1 ps
     - +6.7 / +7.7 / +6.9 ps
   * - Power on the workload at TT, slice / strip
     - 42.11 / 340.40 mW
     - 41.83 / 338.31 mW
   * - IR drop, slice / top
     - 0.35% / 0.95%
     - 0.35% / 0.94%
   * - Port registers from their clock's mean, slice / top
     - 24.8 / 22.9 ps
     - 21.1 / 7.7 ps
   * - Slice utilization
     - 52.56%
     - 52.22%, of which the spares 0.18%
   * - Cells after synthesis (strip)
     - 209,328
     - 209,353 (the 16 revision ties and 9 more cells at the top)
   * - Routed cells without taps and spares, slice / top
     - 31,659 / 11,350
     - 30,549 / 11,349
   * - Spare cells, slice / top / strip
     - none
     - 360 / 356 / 3,236
   * - Mutants at the default draw, slice / top
     - 28 and 18 / 28 and 18
     - 28 and 18 / 28 and 18
   * - Coverage, lines and branches
     - 100%
     - 100%
   * - DRC, judged markers
     - 0
     - 0 (52 of 260 windows in the slice, 476 of 2,376 at the top)
   * - Global-route overflow
     - 0
     - 0 at both levels
   * - Worst bus-plan segment
     - +141.7 ps
     - +140.7 ps (result, chain 0 to chain 1), M4 and M6 share 92% to 100%

The slice routed with 1,110 fewer cells than in 1.2, mostly hold buffers
(2,403 against 3,305) and clock tree cells (738 against 868). The spares took
a few sites under each bank, which moved the placement. A slice built from
the same scripts with an empty spare list gives the 1.2 layout exactly, so
the change comes from the placement and not from the tools.

Slice port budgets
------------------

The top's flow now bounds its own part of each budgeted slice pin group
(``constraints/acl_top_budgets.sdc``). The result group, which had 45 ps left
in 1.2, now has 118.8 ps.

.. list-table:: Top's use of the slice budgets, flat timing at SS (``make budget-table``)
   :header-rows: 1

   * - Group
     - Budget
     - 1.2 (r22)
     - 1.3 (r31)
   * - ``key_*``
     - 450 ps after
     - 315.7
     - 341.5
   * - ``wr_*``
     - 300 ps after
     - 206.7
     - 212.4
   * - ``rst_n``
     - 300 ps after
     - 178.4
     - 160.6
   * - ``scan_*`` in (shift)
     - 4000 ps after
     - 481.9
     - 494.2
   * - ``res_*``
     - 650 ps before
     - 605.0
     - 531.2
   * - ``scan_*`` out (shift)
     - 4000 ps before
     - 438.4
     - 428.4

Checks that stood out
---------------------

``make check-spares`` found all 360 spares of the slice and 356 of the top in
their places, of their masters, with inputs on their ties and outputs open,
and 16 each of OR2, AND2 and inverters within 30 um of the east output's
registers (farthest 18.5 um). The bank gate enables keep +75.2 ps at SS.

The top's bench took 40.4 s of simulation in the release run, which shared
the machine with the top's DRC and mutants at 12 jobs. It passed, but it
is at the 40 s that the design description allows before gate simulation and
mutants slow down.

Not run or not judged: DRC outside the sampled windows, and mutant draws
other than the default in this run. The slice at ``--seed 2`` was taken to
27 of 30 by two new cases on the same RTL before the release.
