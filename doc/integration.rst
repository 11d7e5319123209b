Integration notes
=================

Sheridan-ACL is delivered as one hardened strip (``acl_top``) that holds eight
copies of the hardened slice (``acl_slice``). The strip is placed between the
match-action stages to the north and buffer admission to the south, and has
pins on its west and east edges only. The switch carries four strips, one per
pipe.

Views
-----

``make`` builds every view from a clean checkout. They land under ``build/``
and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
   * - GDS
     - ``build/acl_slice/6_final.gds``
     - ``build/acl_top/6_final.gds``
   * - LEF abstract
     - ``build/acl_slice/acl_slice.lef``
     - ``build/acl_top/acl_top.lef``
   * - Liberty at SS, TT and FF
     - ``build/acl_slice/acl_slice_{SS,TT,FF}.lib``
     - ``build/acl_top/acl_top_{SS,TT,FF}.lib``
   * - Netlist
     - ``build/acl_slice/6_final.v``
     - ``build/acl_top/6_final.v``
   * - Parasitics
     - ``build/acl_slice/6_final_{SS,FF}.spef``
     - ``build/acl_top/6_final_{SS,FF}.spef``
   * - Constraints
     - ``constraints/acl_slice.sdc``
     - ``constraints/acl_top.sdc``

Each Liberty view is written in a session with only its own corner loaded,
from the constraints without their driving-cell lines. With several corners
loaded the fast view takes the slow clock-to-output and hides hold misses at
the next level.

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

Software
--------

Tables are loaded over APB as the interface describes. After ``rst_n`` every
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
every M9 strap held at the supply, the drop was 1.19% in the strip and 0.46%
in a slice (run r13, TT, 2.0 mW for each node bank and 1.5 mW for each leaf
bank). Feeding the M9 straps from bumps at a coarser pitch adds to that.

Scan
----

Six chains shift at 100 MHz with ``scan_en`` at 1. Chains 0 to 3 pass through
chain ``j`` of every slice in group order, chain 4 holds the strip's own
``clk`` registers and chain 5 its ``pclk`` registers. Scan flops in ASAP7 have
only an inverted output, so a chain may invert its data.
