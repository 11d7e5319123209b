r08 Strip top: clock tree, routing and whole sign-off
=====================================================

The top was rebuilt on the routed slice's views and carried to GDS. The stock
tree builder was rejected: it put the west and east port registers 322 ps
apart (latency up to 1,072 ps) and left hold at -128.7 ps. The tree is now our
own (DR-9): a root buffer at the clk pin, BUFx16f buffers every 150 um along
the spine to the middle of the strip (x = 539.4 um), matched branches to
points between the pairs of each half, and two matched runs from each branch
point per pair, one to the pair's two slice clock pins and one to the top's
own registers there. The builder then fills in below the taps, the 74 clock
gates and pclk. A balancing script adds delay buffers where a subtree is
early, counting each slice pin with the slice's insertion delay read from its
Liberty (305 ps at SS). The trunk nets are kept on M6 and M7.

.. list-table:: Clock arrival on the extracted layout (ps)
   :header-rows: 1

   * - Corner
     - West
     - Middle
     - East
     - Slice pins
     - Port registers from mean
   * - SS
     - 779
     - 763
     - 759
     - 467 to 482
     - 20.4
   * - FF
     - 473
     - 455
     - 458
     - 298 to 309
     - 19.6

A first quick sign-off failed hold at FF by 8.3 ps on four endpoints: every
net named like an instance lost its wire load in sign-off's timing, so the
trunk read as bare pins. The trunk and delay nets now have names of their own,
and the final stage stops if any net shares an instance's name. A full
design-rule repair at global route added 7,417 buffers on nets over the slices
and took the top to 20,355 cells, over the specification's 20,000; repair now
runs only where a limit is broken.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
   * - Placement on routed slice views
     - +145.3
     - +37.2
     -
     -
     - 11,341
   * - Stock clock tree (rejected)
     - +46.1
     - -128.7
     -
     -
     -
   * - Own tree, balanced, repaired
     - +107.4
     - +8.1
     -
     -
     - 11,007
   * - Global route, full repair (rejected)
     - +95.3
     - +10.8
     - 105
     -
     - 20,355
   * - Global route
     - +59.4
     - +13.1
     - 88
     -
     - 11,772
   * - Detailed route, extracted
     - +84.1
     - +11.6
     -
     - 0
     - 11,772
   * - Sign-off
     - +80.9
     - +10.8
     -
     - 1,528 (M6.W.2)
     - 11,772

Detailed routing was started with 88 global-route edges over capacity by one
to four tracks at the east edge of the west fence, against our rule of no
overflow; it finished with no violation in 15 s.

The whole sign-off (4,276 s) passed 26 checks, among them slack, clocks,
electrical, routing, LVS, IR (0.39%, with the slices counted at 0 mW, so an
estimate), equivalence, the RTL check and gate simulation. It failed on:

* drc, rule M6.W.2, 1,528 markers on 476 of 2,376 windows. The M5 to M8 via
  stacks of the grid land M6 pads as tall as the 0.8 um M8 straps are wide,
  and the deck allows 0.64 um. The straps are now 0.544 um; the rebuilt top's
  DRC is recorded in the run table.
* levels: the slice GDS had been rewritten (chains ending on reset flops)
  after the slice's own whole run.
* mutants (r07) and record.

The verdict lines are kept in ``runs/signoff/acl_top_r08.txt``.
