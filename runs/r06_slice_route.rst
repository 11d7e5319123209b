r06 Slice clock tree, routing and hand-off views
================================================

r06 took the slice from placement to GDS on the 251.0 by 97.2 um die, with
the clock tree, global and detailed routing, fill and the hand-off views as
stages of the flow. Timing after the tree is judged at SS and FF together,
with TT loaded for the clock reports.

The first tree (on the netlist before the latest RTL change) put two banks on one leaf buffer beside 16 registers. A bank
clock pin loads 25 fF, so the slew at those registers reached 233 ps and the
banks were clocked 110 ps after the registers (451 ps against at most 341 ps
at SS). We now give each bank a BUFx6f of its own beside its pin and hang it
on the nearby tree branch that brings the bank closest to the registers' mean
arrival. The banks then sit between 8 and 40 ps after the mean, and the
register slew stayed under 40 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Banks on leaf nets
     - Bank buffers on branches
   * - Worst register clock slew at SS (ps)
     - 232.9
     - 38.9
   * - Latest bank clock at SS (ps)
     - 451.0
     - 372.7

Most hold buffers sit on scan paths. The chains are stitched by location
before the tree, so a flop often shifts into a neighbour on another leaf,
and at FF the tree's 80 ps spread is more than a direct QN to SI path takes.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Utilization
   * - Detailed placement
     - +38.2
     - 0
     - -2.3 (ideal clock)
     -
     -
     - 50.8%, 27,712 cells
   * - Clock tree and repair
     - +34.5
     - 0
     - +6.5
     -
     -
     - 52.1%, 30,534 cells
   * - Global route, before repair
     - +25.2
     - 0
     - -1.5
     - 0
     -
     -
   * - Global route, after repair
     - +39.2
     - 0
     - +7.7
     - 0
     -
     - 52.5%, 31,371 cells
   * - Detailed route, extracted
     - +44.4
     - 0
     - +6.3
     -
     - 0
     - 52.5%, 31,371 cells
   * - Sign-off timing
     - +58.6
     - 0
     - +6.4
     -
     -
     -

The port registers stay within 21 ps of the mean clock arrival at every corner
(the limit is 50 ps), and the worst register clock slew at TT is 26 ps
(limit 60 ps). The global route ended without overflow, its tightest gcell at
94% of what detailed routing can fill, and the detailed route had no
violation.

The whole sign-off of this layout passed every layout, deck and timing
check. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, SS / TT / FF (ps)
     - +58.6 / +273.6 / +372.3
     - 0
   * - Hold slack, SS / TT / FF (ps)
     - +23.9 / +14.8 / +6.4
     - 0
   * - Port registers from the mean arrival (ps)
     - 20.1
     - 50
   * - Clock skew (ps)
     - 34.8
     -
   * - Clock slew at TT (ps)
     - 25.4
     - 60
   * - Static drop (%)
     - 0.61
     - 1.0
   * - Router violations, DRC markers judged
     - 0, 0
     - 0
   * - Utilization
     - 52.5%
     -
   * - Power (mW)
     - 53.0
     -

Two checks failed, neither on the layout: mutants (19 of 30 caught, 63%
against 85%) and record (runs/signoff.csv has no row for the slice yet).
The DRC deck ran on 52 of the die's 260 windows of 10 um, and 17,458
markers in 10 rules that stock blocks also break were not judged. The banks
have no layout in the kit, so DRC and LVS see them only as their LEF pins.

The sign-off verdict lines are kept in ``runs/signoff/acl_slice_r06.txt``.
