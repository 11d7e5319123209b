r09 Clean rebuild and whole sign-off of both levels
===================================================

Both levels were built from an empty build folder at commit 5a9eef8, with the
top's M8 straps at 0.544 um. The slice took 1 min 44 s from RTL to its views
and the top 54 s, on 8 layout threads. The slice's whole sign-off took 8
minutes and the top's about 40, most of it in DRC (38 minutes) beside the
mutants (30).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold FF (ps)
     - IR drop
     - DRC
     - Verdict
   * - slice
     - +59.8
     - +6.0
     - 0.52%
     - 0
     - OPEN (mutants)
   * - top
     - +97.4
     - +10.4
     - 3.19% VDD, 2.92% VSS
     - 0
     - FAIL (ir); open mutants, levels

The M6.W.2 markers of r08 are gone. The top's drop failed its 2% share for
the first time, because this is the first run in which the slice's own run
stood on the same GDS, so the top counted each slice at its 52.6 mW. Before
that every slice counted as 0 mW.

Only the eight slice nodes were over 0.7% of drop, all at the middle of their
slice::

    group\[0\].slice,VDD,M1,151.6080,166.0500,0.677668
    group\[1\].slice,VDD,M1,151.6080,48.6000,0.680174

The drop analysis puts a slice's current onto its M5 supply straps along the
slice's middle line, and from there the current runs along each 0.12 um strap
to the nearest M8 crossing, 3.8 um away for VDD, and down a via stack with
one cut on V6 and V7. About 15 mV of the 22 mV fell along the straps. The fix
is in r10.

The flat timing, bus plan and target checks all passed on this layout (func
SS +46.2 ps setup, func FF +6.3 ps hold, worst bus segment +165.1 ps), as did
the scan shift and four-state reset simulations of both levels.

Routed die areas, for the outline limits: the slice is 250.992 x 97.2 um
(24,396 um2) at 52.42% utilization, counting cells, taps and macros, and the
strip is 1,078.7 x 214.65 um (231,543 um2).
