r05 Strip top placement
=======================

The strip was placed with the slice's placed abstract (LEF, and Liberty at SS,
TT and FF, each written in a session with one corner loaded). The outline came
to 1,078.7 by 214.65 um (5.025:1), with a 20.25 um spine (75 rows), channels
of 8.21 um and ends of 25.06 um. The north slices stand at R0 and the south
ones at MX, so every slice's pin edge faces the spine. The top's 233 west pins
and 49 east pins are on M4, none on the long edges.

Synthesis gave 5,266 cells of the top's own logic (2,456 registers). After
placement there were 11,700 cells without taps, 6,401 of them buffers, which
drive the spine buses across the pairs. Setup at SS (ideal clocks, 5% OCV,
30 ps uncertainty) met with +137.7 ps, and hold at SS with +17.9 ps.

.. list-table:: Slack by family at SS
   :header-rows: 1

   * - Paths
     - Worst slack (ps)
   * - Key hops between stations
     - +377 to +396
   * - Write-bus hops between stations
     - +384 to +428
   * - Result chain merges
     - +159 to +213
   * - Station to slice inputs
     - +210 to +269
   * - Slice results to pair merge
     - +268 to +302
   * - Key and result ports
     - +253 and +245
   * - Tag store read multiplexer (worst)
     - +137.7

The end logic needed fences. Without them the congestion estimate was nearly
clean, but the tag store drifted to x = 450 um and the output register to
x = 940 um, far from their pins. A west fence over the west end and the first
60 um of spine, and an east fence over the east end, keep them in place.
Buffers that placement adds on fenced nets join the fence and were dragged up
to 700 um by legalization, which left 352 slew violations; global placement
now removes them, legalizes once with the fences and drops the fences before
repair.

.. list-table:: Floorplan runs
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Congested edges
   * - End fences, density 0.6
     - +58
     - 319
   * - Soft blockage at the spine mouth
     - +8
     - 259
   * - Density 0.35, 20 um station fences
     - +123
     - 70 (4 slew violations)
   * - Final
     - +137.7
     - 75
   * - West fence to station 0 (rejected)
     -
     - 564
   * - No end fences (rejected)
     - +119
     - 6

The first run stopped at global placement: the raw resets had no clock, so
the first stage of each reset synchronizer was an unconstrained endpoint. The
constraints now give each a zero input delay under its maximum-delay bound.
scan_en, left free in the flow for hold repair, needed -559 ps to cross the
strip in 1 ns; it changes only between shift and capture, so the flow bounds it
by the shift period.

Not run at this stage: clock tree, routing, hold at FF, IR drop, DRC.
