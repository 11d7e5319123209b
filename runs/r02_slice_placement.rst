r02 and r03 Slice placement and the 5:1 outline
===============================================

r02 placed the slice on a die of 273.9 by 91.8 um, sized for 49% utilization
at placement. Setup met with +63.1 ps at SS, TNS 0. The ten worst endpoints
lay within 2 ps of each other, all fed by the leaf broadcast, which crosses
the slice through three rebuffered inverters (about 180 ps) and a chain of
OA332 gates into the lost-path flags of L5 and L6.

That die was too wide for the strip. Four slices, three 8 um channels and
50 um of ends make 1,170 um against a height of 2 x 91.8 + 20 = 203.6 um, a
ratio of 5.75 where the requirements ask for 5:1. We solved the ratio and the
area together: with W = 2.5 H + 6.5 (the 5:1 condition) and a core that holds
about 12,100 um2 of cells, taps and banks at 52% after the clock tree and
hold repair, H comes to about 98 um. On the 2.16 um grid that keeps the bank
pins on M4 tracks and the rows whole, that is 97.2 um, and W is 251.0 um.

r03 placed the same netlist on 251.0 by 97.2 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Die (um)
     - 273.9 x 91.8
     - 251.0 x 97.2
   * - Utilization at placement
     - 49.0%
     - 50.5%
   * - WNS at SS (ps)
     - +63.1
     - +46.6
   * - Worst path
     - leaf broadcast to L6 lost flags
     - budget register to L6 queue pointer
   * - Congestion estimate (edges over capacity)
     - 19
     - 19

The worst path of r03 starts at the budget register in the middle of the slice
and runs through the stale-drop compare into the queue pointer of L6, about
100 um away. The budget changes only after 42 edges without a key, so a
registered copy of each stage's stale limit, next to the stage, removes the
path without changing behaviour. The congestion estimate's 19 edges each have
one track too many and free tracks beside them. The picture shows the logic
pulled toward the middle of the slice, with the channels beside L0 and L7
nearly empty.

Not checked at this stage: clock tree, hold after the tree, routing.
