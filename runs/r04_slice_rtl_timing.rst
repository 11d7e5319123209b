r04 Slice RTL for timing margin
===============================

r03 placed with +46.6 ps at SS. 234 of the worst 300 endpoints started at the
budget register in the middle of the slice and ran through the 64-way select
of the retiring key's valid bit into the queue pointers of L6. The rest came
from the leaf broadcast, which fans out to about 175 path holders across the
slice.

Changes, each checked cycle for cycle against the previous RTL by a lockstep
bench (199 runs at queue depths 4, 6 and 8, random budget writes, gaps,
resets and table writes):

* The retire valid bit is a register, loaded from the key history with the
  budget that holds after the edge, and each stage has its own copy of the
  retire valid and timestamp registers.
* The leaf's hit register is copied once per stage, all copies on the same
  clock, gate and reset, so the broadcast still reaches every prune check in
  the cycle after the hit.
* The evaluate cycle makes one compare against a best value that is chosen
  from registers before the bank word arrives, in place of two compares and a
  multiplexer.
* The queue's head is refilled by a single multiplexer selected by whether the
  head is free, which takes the prune check off the refill path.

The lockstep bench also showed two faults in the old RTL. A key taken at edge
n-1, just before a new budget is copied at edge n, must be collected with the
new budget (the interface's hand-over rule). The old RTL computed that key's
retiring timestamp and its stale limits from the old budget, so with a new
budget of 2 a key that should time out hit, and with a budget raised from 28
to 38 the key's root path was dropped at age 1. Both now use the budget after
the edge. These 16 results are the only differences from the old RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Worst path
     - Low-Vt cells
     - Cells
   * - r03 (before)
     - +46.6
     - budget, retire select, L6 queue pointer
     - 15.0%
     - 27,266
   * - intermediate
     - +101.7
     - broadcast copy to L7 head register
     - 11.5%
     - 27,778
   * - r04 (after)
     - +38.2
     - leaf stale limit to leaf queue pointer
     - 9.6%
     - 27,712

The intermediate run differs from the final RTL only in where the stale limit
registers take their budget, yet the leaf's queue pointer logic lost about
80 ps, built with slower standard-Vt cells. Placed slack moves by 30 to 60 ps
with synthesis' cell choices, so we judge RTL changes over more than one run.
The queue pointer search (retire or stale compare, live entries, first-entry
search, pointer) is the family to restructure next. Not run here: clock tree,
hold repair, routing, equivalence.
