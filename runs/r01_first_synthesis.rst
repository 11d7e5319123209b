r01 First synthesis and the queue depth
=======================================

The first synthesis of the full slice (SS, RVT and LVT, every register kept
under its own name) counted these cells for the four queue depths that the
specification accepts.

.. list-table::
   :header-rows: 1

   * - Queue depth
     - Cells
     - Registers
   * - 4
     - 22,445
     - 8,756
   * - 6
     - 25,010
     - 9,638
   * - 8
     - 28,062
     - 10,520
   * - 12
     - 34,352
     - 12,284

Depth 6 is nearest the planned 25,000 cells, so the RTL's default is 6. The
slice's smoke tests passed at every depth. The top's own logic came to 5,277
cells with the slices as black boxes.

Synthesis estimated 0 to 2 ps of setup slack at 1.0 GHz with buffers counted.
The worst paths ran from the leaf broadcast through the snoop and prune
compares to a bank's enable, and from the retiring timestamp through the kill
compares into the queue pointers. A plain timing report without buffering
showed -65 to -121 ps, mostly on the head-register refill multiplexer (fanout
39 to 46). Placement then judged these paths (r02).
