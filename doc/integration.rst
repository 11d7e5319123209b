Integration notes
=================

Sheridan-ACL is delivered as one hardened strip (``acl_top``) that holds eight
copies of the hardened slice (``acl_slice``). The strip is placed between the
match-action stages to the north and buffer admission to the south, and has
pins on its west and east edges only. The switch carries four strips, one per
pipe.

Views
-----

Plain ``make`` builds both levels and every view from a clean checkout, the
slice first, because the top is built on the slice's views. The views land
under ``build/`` and are not kept in the repository. A clean build took 4.1
minutes with 12 layout threads (run r34, commit 8039d72). Builds repeat: the
DEF and netlist of a slice built twice from the same sources are the same,
byte for byte.

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
     - How it is made
   * - GDS
     - ``build/acl_slice/6_final.gds``
     - ``build/acl_top/6_final.gds``
     - KLayout merges the final DEF with the kit's cell layouts, and at the
       top with the slice's GDS. The SRAMs stay empty cells.
   * - LEF abstract
     - ``build/acl_slice/acl_slice.lef``
     - ``build/acl_top/acl_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - Liberty at SS, TT and FF
     - ``build/acl_slice/acl_slice_{SS,TT,FF}.lib``
     - ``build/acl_top/acl_top_{SS,TT,FF}.lib``
     - ``write_timing_model``, one corner a session, on that corner's SPEF
   * - Netlist
     - ``build/acl_slice/6_final.v``
     - ``build/acl_top/6_final.v``
     - written from the final database, fill cells left out
   * - Parasitics at SS and FF
     - ``build/acl_slice/6_final_{SS,FF}.spef``
     - ``build/acl_top/6_final_{SS,FF}.spef``
     - extracted from the final layout with the kit's rules
   * - Constraints of each mode at SS, TT and FF
     - ``build/acl_slice/acl_slice_{func,shift}_{SS,TT,FF}.sdc``
     - ``build/acl_top/acl_top_{func,shift}_{SS,TT,FF}.sdc``
     - ``write_sdc`` after the committed constraints are read with the mode
       set, one corner a session, on the final layout with that corner's
       parasitics
   * - Chain report
     - ``build/acl_slice/acl_slice_chains.txt``
     - ``build/acl_top/acl_top_chains.txt``
     - traced on the final database from each ``scan_in`` port to its
       ``scan_out`` port: length, the flops in shift order and the parity of
       the inversions before each one (see Scan below)
   * - Clock insertion of the slice
     - ``build/acl_slice/acl_slice_insertion.mk``
     -
     - mean clock arrival of the slice's registers behind its clock pin at
       SS, early and late, which the top's budget constraints read

The kit has one set of extraction rules, so the SS and FF parasitics hold the
same values, and the TT Liberty is written from the SS file. Each Liberty view
is written in a session with only its own corner loaded, from the constraints
without their driving-cell lines. With several corners loaded the fast view
takes the slow clock-to-output and hides hold misses at the next level.

The Liberty views of both levels rest on the SRAMs' typical-only timing view,
derated by 10% at SS and FF, so every arc through an SRAM in them is an
estimate. The top's Liberty is built on the slice's, so it inherits that. The
GDS, LEF, netlist, parasitics and constraints do not depend on the SRAM model.

The written constraints stand alone: they need neither ``/opt/signoff`` nor
the committed Tcl, and every budget is resolved to a number. The port budgets
count from the clock arrival at a reference register (``-reference_pin``),
which the committed constraints pick as the register nearest the mean arrival.
That register can differ from corner to corner, so each corner has its own
file, written in a session with only that corner loaded, as sign-off times
it. ``make check-views`` times both levels in both modes at SS and FF under
the committed constraints and under the written file of that corner, port by
port, and allows 10 ps.

An earlier version wrote one file a mode with all three corners loaded, which
kept the register nearest the mean at all corners together. On the release
layouts (r18) the top's ``res_*`` ports then differed from sign-off's by up to
25 ps at SS. With one file a corner, every figure of both levels agrees to
0.0 ps on the same layouts. The written files carry no comments, so sign-off
keeps reading the committed constraints.

Slice budgets
-------------

Each slice is timed alone against the port budgets of
``constraints/acl_slice.sdc``, which count from the mean clock arrival at the
slice's registers. A key bit may arrive up to 450 ps after it, a write or
reset bit up to 300 ps, and a result must be ready 650 ps before the next
edge. In shift mode the scan inputs may arrive 4 ns after the mean arrival
and the scan outputs must be ready 4 ns before the next edge. Both minimum
delays are 0 ps, so hold is checked against the mean arrival itself. The
top's station register drives the inputs, and its pair merge reads the
outputs. The plan's section on slice port budgets derives each figure.

The table below gives, for each pin group, how much of its budget the top
uses, the margin left, and the worst slack over all eight copies. For an
input the use is the latest arrival at the slice pin less the mean late clock
arrival at that copy's registers. For an output it is the mean early clock
arrival plus the period, less the setup uncertainty and the required time at
the pin. Slack is given twice, for the slice alone against its budgets and
from flat timing of the strip, both netlists linked with their extracted
parasitics. The scan groups are timed in shift mode (100 MHz), the others in
functional mode. Setup is at SS and hold at FF.

.. Printed by flow/checks/budget_table.py (make budget-table) in run r36 (commit 3634eda, release 1.4).

.. list-table:: Slice budgets on the release 1.4 layouts, r36 (slack: slice alone / flat)
   :header-rows: 1

   * - Group
     - Direction
     - Mode
     - Pins
     - Budget (ps)
     - Top's use at SS (ps)
     - Margin (ps)
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - ``key_*``
     - input
     - func
     - 135
     - 450 after
     - 306.9
     - +143.1
     - +218.3 / +410.0
     - +23.9 / +51.4
   * - ``wr_*``
     - input
     - func
     - 77
     - 300 after
     - 203.6
     - +96.4
     - +429.9 / +534.6
     - +18.8 / +47.7
   * - ``rst_n``
     - input
     - func
     - 1
     - 300 after
     - 184.9
     - +115.1
     - +82.0 / +177.9
     - +24.5 / +54.8
   * - ``scan_*``
     - input
     - shift
     - 5
     - 4000 after
     - 542.5
     - +3457.5
     - +5745.1 / +9210.3
     - +18.8 / +39.2
   * - ``res_*``
     - output
     - func
     - 31
     - 650 before
     - 538.1
     - +111.9
     - +105.7 / +169.5
     - +26.6 / +58.3
   * - ``scan_*``
     - output
     - shift
     - 4
     - 4000 before
     - 425.6
     - +3574.4
     - +5609.5 / +9137.0
     - +66.1 / +53.3

The top keeps every budget and the slice meets every budget alone, each
with margin, so either side can be rebuilt against its budgets. Flat timing
(``make check-flat``) still times the strip as a whole at sign-off. The
slice-alone figures are timed on the flow's own extraction, and they sit a
few picoseconds from sign-off's, which extracts again. Every figure on a path
through an SRAM is an estimate. ``make budget-table`` fails if the top's use
of a group exceeds its budget or any slack in the table is not positive.

The table comes from the release 1.4 layouts (run r36), whose top keeps
the budgets by its own constraints (``constraints/acl_top_budgets.sdc``). To update the table
for another build, run ``make budget-table LAYOUT_NAME=...`` and paste what
it prints.

Pin order
---------

The slice has all 254 signal pins on M5 along its south edge, which faces the
spine, 0.024 um wide and at least 0.192 um apart. In the strip the slices of
even groups are placed R0 north of the spine and those of odd groups MX south
of it. MX keeps the x order, so both copies of a pair see the same pin order
at the same x. ``doc/pin_order_slice.csv`` lists every pin with its layer, its
offset from the slice's origin along the edge, and its x and y in each of the
eight copies, read from the top's DEF.

.. image:: spine_edge.png
   :alt: The slice's spine edge with its pin groups, scan at both ends, the key chunks below their levels and the write, reset, clock and result pins at the middle

.. list-table:: Slice pins on the spine edge, from west to east
   :header-rows: 1

   * - Group
     - Pins
     - Offset (um)
     - First and last
   * - ``scan_*``
     - 5
     - 2.364 to 3.132
     - ``scan_en``, ``scan_in[3:0]``
   * - ``key_*``
     - 4 x 16
     - 14.892 to 102.780
     - ``key_data[127]`` to ``key_data[64]``, 16 below each of levels 0 to 3
   * - ``wr_*``
     - 77
     - 109.212 to 123.804
     - ``wr_valid`` to ``wr_data[0]``
   * - ``rst_n``
     - 1
     - 123.996
     -
   * - ``key_*``
     - 7
     - 124.188 to 125.340
     - ``key_valid``, ``key_ts[5:0]``
   * - ``clk``
     - 1
     - 125.532
     -
   * - ``res_*``
     - 31
     - 125.724 to 131.484
     - ``res_valid`` to ``res_action[0]``
   * - ``key_*``
     - 4 x 16
     - 148.236 to 236.124
     - ``key_data[63]`` to ``key_data[0]``, 16 below each of levels 4 to 7
   * - ``scan_*``
     - 4
     - 248.076 to 248.652
     - ``scan_out[3:0]``

The slices' origins in the strip are at x = 25.056, 284.256, 543.456 and
802.656 um for the pairs 0 to 3. The pin edge of the R0 copies lies at
y = 117.45 um and that of the MX copies at y = 97.2 um, so the spine between
them is 20.25 um wide. A pin's x in the strip is the pair's origin plus its
offset (``clk`` of pair 0 is at 150.588 um).

The strip has its pins on M4 on the west and east edges only, at the same
pitch. ``doc/pin_order_top.csv`` lists them with their offsets from the
strip's origin along the edge (y).

.. image:: strip_edges.png
   :alt: The strip's west and east edges with their pin groups, key and APB on the west edge, results and scan outputs on the east edge

.. list-table:: Strip pins, from south to north
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Offset (um)
   * - west
     - ``scan_*``
     - 7
     - 93.660 to 94.812
   * - west
     - ``key_*``
     - 141
     - 95.004 to 121.884
   * - west
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - 4
     - 122.076 to 122.652
   * - west
     - ``apb_*``
     - 81
     - 122.844 to 138.204
   * - east
     - ``scan_*``
     - 6
     - 98.076 to 99.036
   * - east
     - ``res_*``
     - 43
     - 99.228 to 107.292

``make pin-order`` writes both files and both pictures again from the LEF
views and the top's DEF in ``build/``. The files in the repository come from
the r13 layouts and match the release 1.2 layouts (r22). ``make check-pin-order`` fails when the committed files no
longer match the build, and ``make pin-order-faults`` shows it failing on a
copy with ``clk`` moved by one pitch. It compares with the views only, not
with the pin plan of the slice's settings.

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``pclk`` (200 MHz) are asynchronous to each other and
enter on the west edge. Port timing counts from the mean clock arrival at the
strip's registers: ``key_*`` arrive up to 450 ps after the clock, ``res_*``
must be captured from 500 ps before it, and ``apb_*`` have 2.0 ns each way.

``rst_n`` and ``presetn`` may be asserted asynchronously and must stay low for
at least 16 cycles of their own clock. Both must be applied at power-up,
because the ``clk`` side of the table write handshake follows the request
rather than its own reset. The first key is taken two ``clk`` edges after the
first edge that samples ``rst_n`` high.

Releases 1.4 and 1.3.1
----------------------

Release 1.4 carries the function of 1.3.1 in its RTL and is laid out again
from it at both levels, so ``make`` writes its views under ``build/acl_slice``
and ``build/acl_top``. The pins, their order and the outlines are those of
1.3 and 1.3.1, so a floorplan or power plan made for those holds, but the
cells, their placement and the routing differ, and so does the order of the
scan chains. Every spare of both levels is free again.

Release 1.3.1 was the 1.3 strip with one change made in metal. Its views
are built at tag ``v1.3.1`` (``make`` for the 1.3 base, then ``make
eco-sources eco-all`` into ``build/acl_top_eco``).

Software
--------

Tables are loaded over APB as the interface describes. From release 1.3.1 a
result with ``res_timeout`` = 1 carries ``res_action`` = 0xFFFF, and ``ID``
reads 0x41434C02, whose low byte is the revision. After ``rst_n`` every
slice's root count is 0, so software must write the root counts again before
lookups hit; the SRAM contents are kept. A change of a slice's search budget
takes effect only after that slice has seen no key for 42 cycles, so software
pauses the slice's keys for that long after writing it. Each table write
withholds one key from its slice, which is answered as a timeout.

Power
-----

The strip's mesh is on M8 and M9, and its supply pins are the M9 straps
(1.6 um wide, 21.6 um apart for each rail). The static drop is budgeted at 2%
of the supply inside the strip and 1% inside each slice, so the supply at the
strip's pins must stay within the remainder of the switch's own budget. With
every M9 strap held at the supply, the drop was 0.94% in the strip and 0.21%
in a slice (run r36, TT, 2.0 mW for each node bank and 1.5 mW for each leaf
bank on top of the cells). Feeding the M9 straps from bumps at a coarser
pitch adds to that.

On the testbench's workload at TT the strip draws 338.1 mW and each slice
41.8 mW (run r36), of which 32.5 mW are the SRAMs' own figures, so these
numbers are estimates. Each SRAM bank is clocked through its own clock gate
and sees an edge only in the cycles that access it. A workload that keeps
every bank busy in every cycle brings a slice back to about 53 mW, the
figure of release 1.1.

Scan
----

Six chains shift at 100 MHz with ``scan_en`` at 1. Chains 0 to 3 pass through
chain ``j`` of every slice in group order, chain 4 holds the strip's own
``clk`` registers and chain 5 its ``pclk`` registers. Scan flops in ASAP7 have
only an inverted output, so a chain may invert its data. The SRAM banks are not in
the chains, and their clock gates pass every edge while ``scan_en`` is 1, so
a scan test leaves the rule tables undefined and software must load them
again.

.. list-table:: Chains of release 1.4
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Inversions from ``scan_in`` to ``scan_out``
   * - 0 to 3 of a slice
     - ``scan_in[j]``, ``scan_out[j]`` of the slice
     - ``clk``
     - 2,463 (chains 0 and 2), 2,464 (1 and 3)
     - odd for chains 0 and 2, even for 1 and 3
   * - 0 to 3 of the strip
     - ``scan_in[j]``, ``scan_out[j]``
     - ``clk``
     - 19,704 (0 and 2), 19,712 (1 and 3), all in the slices
     - even
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 2,365
     - odd
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``pclk``
     - 91
     - odd

From release 1.4 each level stitches its chains in the order of its clock
tree, so that neighbours in a chain share a leaf of the tree and shift hold
needs almost no buffers. The lengths and parities are those of 1.3, but the
order of the flops in every chain is new, so test patterns must be made from
the chain report of the release that they run on. The reports list every
flop in shift order with the parity of the inversions between ``scan_in``
and its scan input, and at the top each slice's chain as one entry of that
slice's length. No scan DEF is written, because the layout tool has no
command for one, and the chains cannot be reordered outside the strip.

A slice chain ends on a register that the reset clears, so ``scan_out[0]`` to
``scan_out[3]`` are known from the reset on. Chains 4 and 5 end on data
registers, so ``scan_out[4]`` and ``scan_out[5]`` are unknown until the first
shift after reset.
