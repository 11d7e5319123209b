r19 Top mutants at three draws
==============================

After r14 the top met its mutant bars at the default draw with nothing to
spare, and missed them at ``--seed 2`` and ``--seed 3``. Most survivors sat in
one slice (``group[N]``) and needed a situation that the slice bench sets up
but that the top's cases give to one slice only, or to none. So this round
brings those situations to every slice, and adds a few that r14 had left open.

We first tried each survivor on its own. The mutated netlist of the last
whole run of each draw (r18 at the default draw, r14 at seeds 2 and 3) was
built again with the new bench, and a survivor was run alone with
``+signoff_mutant=N``, which takes seconds instead of a whole draw. Every new
case had to pass with no mutant. Then the three draws were run whole on
commit 96f1f5c, each with ``--only lock,design,bench,coverage,mutants`` and an
output folder of its own. No check was loosened and no existing case was
changed.

Cases
-----

* Run ``budget``: each slice in turn takes budget 37 over keys 20 edges apart,
  while the other seven keep 38. The timed key must still finish 41 edges
  after the last key and time out 42 edges after it, and finish again once 38
  is back. The timed key walks into every slice, so until now a slice that
  took a wrong budget was hidden behind the seven that timed out correctly.
* Run ``groups`` (new), on ``tests/cases/top_groups.txt`` from
  ``tests/cases/top_groups.py``. Every slice holds the same tables below four
  root words of its own, so a key's first chunk names the slice that decides
  it. The structures are these.

  - Stop, at levels 4 to 7. A level-2 fork leads to a fast path that hits
    priority P at about slice edge 19, and to a 20-word node of misses at
    level M whose words all have bound P. Once the hit is broadcast, the visit
    must stop on the next word, because its bound is not above the best. A
    visit that reads on loses its reader at age b - 3(9 - M) + 1 and the key
    times out. P is even, so a bound read one too high also shows.
  - Ring, at levels 3 and 4. A five-edge fork above the level whose first
    child reads five words while the others queue, as in the paths run at
    levels 5 to 7. The key's chunk picks child 2, 3 or 4, which then decides
    from the ring. All bounds are below 1024, so a best raised by a high bit
    prunes the path. Six rounds of one long and two short keys give each
    deciding child six ring places.
  - Leaf, two four-edge forks at level 7. Child 0 holds the leaf reader for two
    words, child 1 waits in the head register and children 2 and 3 in the
    ring. In one fork child 2 decides, in the other child 1.
  - Queue keys. A key that takes root words 2 and 3 pushes two level-1 paths
    on consecutive edges. Two edges behind a key that reads the 7-word node of
    root word 1, the first waits in the head register and the second, the
    only one that finds a rule, in the level-1 ring.
  - Stale, at levels 3 to 7. A three-edge fork whose first child reads 20
    misses while the other two wait in the head register and the ring until
    they go stale, so the key must time out. A miss key of the same slice,
    taken 12 edges later, is in flight when that happens and must be answered
    as a miss. A lost path flags only its own slot, so the level-7 passes are
    repeated 32 times, five slots on each time, until the miss keys have
    taken every slot.
  - Below budget 38 a result is read back from the slot table. At budget 36
    the stale and miss keys make every slice collect a timeout and a miss in
    turn.
  - With ROOT_COUNT 1, a key that misses at the root is still in its root
    visit at collect edge 3 and is done by edge 4. Each slice alone takes
    budget 3, where the key must time out, and then all take 4, where it is
    answered.

.. list-table:: Survivors of r14 caught by the new cases, tried one at a time
   :header-rows: 1

   * - Case
     - Default draw
     - Seed 2
     - Seed 3
   * - Budget 37 in one slice at a time
     -
     -
     - 4, 11, 94
   * - Stop
     - 14, 91
     -
     - 8
   * - Ring
     - 24
     - 25, 26
     -
   * - Leaf
     -
     - 23, 101
     -
   * - Queue keys
     -
     -
     - 31, 92
   * - Stale keys with miss keys in flight
     -
     -
     - 22
   * - Budget 3 with one root word
     -
     -
     - 97

Hits and misses are the model's exact codes, and ``tests/test_model.py`` checks
that every set ends at its deciding rule. The stale keys and the keys at
budget 3 are expected to time out from the stale ages of the plan and the
two-cycle stage, in the same way as the deep keys of the paths run. Every key
reads the four root words in every slice, so keys come at least four edges
apart, except the two keys of a queue pair.

Results
-------

"Before" is the last whole run of each draw: the release run r18 at the
default draw, and the two r14 runs at seeds 2 and 3. Bench time is the
sign-off's ``rtl_simulation_s`` for all runs of the bench, on a shared
machine.

.. list-table:: Top (bars 26 of 30 and 14 of 20)
   :header-rows: 1

   * - Draw
     - Bench
     - All, caught
     - Control, caught
     - Bench time
   * - default
     - 908f219 (r18)
     - 26 of 30
     - 17 of 20
     - 21.7 s
   * - default
     - 96f1f5c
     - 28 of 30
     - 18 of 20
     - 28.2 s
   * - seed 2
     - fb7810b
     - 25 of 30
     - 14 of 20
     - 25.7 s
   * - seed 2
     - 96f1f5c
     - 28 of 30
     - 15 of 20
     - 26.4 s
   * - seed 3
     - 64dca32
     - 21 of 30
     - 13 of 20
     - 20.1 s
   * - seed 3
     - 96f1f5c
     - 26 of 30
     - 16 of 20
     - 29.6 s

The mutants items of the three reports at 96f1f5c:

.. code-block:: text

   default  all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   default  control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   seed 2   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   seed 2   control  75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
   seed 3   all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   seed 3   control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

All three draws now meet both bars. The default draw has two in hand on all
mutants and four on control logic, and seed 2 has two and one. Seed 3 is
exactly at the bar on all mutants, with two in hand on control logic, and we
found no port that shows any of its four remaining survivors. The new run
takes about 5 s of the bench time, which is now 26 to 30 s. At seed 3 the
sign-off set aside mutants 16 and 21 by its rule and drew others, as in r14.

Survivors
---------

"Timing only" means that the mutant changes how many words are read or in
what order, while every table gives the same results, so a port could show it
only through a timeout at an exact boundary that no case sets up. "No port
shows it" means that we found no input sequence for which the result
differs.

.. list-table:: Top survivors at 96f1f5c
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Why no case catches it
   * - default 0, 22
     - oldest-entry search of the L5 queue of slice 4 and the L7 queue of
       slice 5
     - Timing only: after the ring wraps, a younger queued path is taken
       first.
   * - default 90
     - the leaf visit of slice 5 never stops on a losing rule
     - Timing only: rule lists are in falling order, so the rules read on
       cannot win.
   * - default 94
     - the L0 snoop of the selected path of slice 0 never matches
     - No port shows it: an L0 path is read by age 13, and hits come at age
       19 or later.
   * - seed 2 3
     - tag store entry 27 valid inverted in its hold
     - No port shows it, as far as we found. The hold becomes a toggle, and
       the entry is read a fixed, even number of edges after it is written.
   * - seed 2 7
     - an L4 overflow of slice 5 sets no lost flag
     - Not reached. An overflow needs more waiting paths than the head
       register and the six ring entries hold, and at L4 those still queued
       go stale (age 23) before the key's own hit can prune them, so the key
       is flagged lost anyway.
   * - seed 2 90
     - the L4 head register of slice 4 is not refilled while empty and the
       reader busy
     - Timing only: the path goes through the ring and is taken one cycle
       later, when the reader frees.
   * - seed 2 91, 108
     - the L1 head snoop of slice 4 never, and of slice 5 always, takes the
       broadcast
     - No port shows 91: an L1 path leaves the head by age 14, and hits come
       at 19 or later. 108 takes another key's hit into a waiting L1 head and
       is not reached: that needs an older key of the slice to hit while the
       younger one waits at L1.
   * - seed 2 102
     - the L4 head snoop of slice 5 never matches
     - Timing only: the issue check still sees the broadcast of its own
       cycle, and a missed earlier hit only costs a read.
   * - seed 2 103
     - L3 of slice 1 reads during a table write
     - Not reached: needs a write to bank 3 at the edge a deciding L3 path is
       selected. The stall cases hold banks 4, 6 and 7.
   * - seed 3 6
     - one broadcast copy of slice 4 not reset
     - No port shows it: under rst_n the copy can stay 1 for one cycle while
       the stage it feeds is held in reset, and at the release it loads the
       same value as without the mutant.
   * - seed 3 23
     - the L6 retire compare of slice 1 with timestamp bit 2 forced to 1
     - No port shows it: it retires a ring entry whose timestamp is 4 above
       the collected key's. That key is b - 4 edges old at the collect edge,
       and an L6 path goes stale at age b - 9.
   * - seed 3 25, 27
     - the stale compare of L2 ring entry 1 of slices 4 and 5 with a
       timestamp bit forced to 1
     - No port shows it, by this argument: the entry misses its stale edge,
       but a ring entry only waits while the head register holds a path. The
       head holds the oldest path, which at that edge belongs to the same key
       and goes stale with it, so the key is flagged lost anyway.
   * - seed 3 90
     - the searched bit of the tag at pair 3 stuck at 1
     - No port shows it: a key that is not searched reaches no slice, so the
       merge already counts it as a timeout.
   * - seed 3 103
     - the L7 reader of slice 0 is kept through its collect edge
     - Not analysed to the end.
   * - seed 3 107
     - the L0 ring snoop of slice 2 matches every other timestamp
     - Not reached: needs a hit of an older key of the slice while a root
       path waits in the L0 ring.
   * - seed 3 108
     - the L4 ring snoop of slice 2 never sees a valid broadcast
     - Timing only: a queued path misses a prune and costs a read.

Not checked
-----------

Only lock, design, bench, coverage and mutants ran. Seed 3 has no margin on
all mutants, and the reasons given above for its survivors are arguments from
the RTL, not proofs. The new run has not been simulated on the synthesized or
routed netlists (gatesim), so it is not yet known whether it passes there or
how much time it adds to those runs. Several of the new cases stand close to
a stale boundary on purpose. The stop at level 4 ends about three edges before
its reader would go stale, and the ring keys at level 3 and the queue keys
have a similar margin. These margins follow from the plan's ages, but the
cases were placed by simulation, so a change of the stage pipeline can move
them.
