r37 Top mutants: queue order and snoops (draft)
===============================================

Nine survivors of the 1.4 mutant runs sat in the fan-out queues and visit
controls of the slices. Earlier rounds had called them timing only or not
reached, because no case put a path in the holder that the mutant changes at
the edge where the change matters. This round adds one bench run,
``snoops``, on ``tests/cases/snoops.txt`` from ``tests/cases/snoops.py``,
which builds those situations in every slice. Seven of the nine are now
caught. For the other two we found that no input reaches them, and the
reason is written down below as an argument.

Each survivor was first tried on its own. The mutated bench of each 1.4 draw
was built again with this branch's testbench and run with
``+signoff_mutant=N``, and every case also had to pass with no mutant. No
existing run, case, key or expected result was changed.

Run ``snoops``
--------------

Every slice holds the same tables. Its root word names the slice by chunk 0,
as in ``groups``, and points at the level-1 node of one structure. Each
version of the case rewrites the eight root words, so a key reads only the
words of the structure under test. Budget 38 holds throughout.

.. list-table:: Structures of ``snoops.txt``
   :header-rows: 1

   * - Version
     - Structure
     - What a key must see
   * - 0, order
     - A fork above level 5 or 7 whose first child reads 7 words. The older
       key's children 2 and 3 queue in the ring, and a younger key of the
       slice, two edges later, queues a path to 20 words of misses behind
       them. Child 3 decides.
     - The ring is taken in arrival order. Two long keys and a short one
       move the ring's tail on by seven, so in three rounds the younger path
       wraps to entry 0 in front of child 3 at least once. Taken first, it
       holds the reader until child 3 goes stale, and the older key times
       out instead of hitting.
   * - 1, snoop
     - A fast path hits 2000 at slice edge 19 while a 16-word visit at
       level 4 holds the reader, with one level-4 child in the head register
       and one in the ring. Below them are rules 1500 and 1400.
     - Both waiting children take the hit and are pruned. A child that
       misses it is read and hits its lower rule at about edge 30, which the
       slot table keeps. Six rounds put the ring child in every ring place.
   * - 2, overflow
     - An older key's long level-4 visit, then a fork word that its key does
       not match, then six single-word children. A younger key 10 edges
       later adds one level-4 path.
     - The head register, empty behind the long visit, takes the first
       child, so the six children and the younger path fill it and the six
       ring entries exactly. A seventh waiting path would overflow and lose
       the younger key.
   * - 3, head
     - A key that hits 2200, then per slice a miss key and, two edges
       later, a key whose level-1 path waits in the head register behind the
       miss key's six-word level-1 visit.
     - The waiting path keeps best 0. Taking the broadcast priority left by
       the earlier hit would stop its visit at the first word.
   * - 4, ring
     - ROOT_COUNT 3, so keys two edges apart back up the root queue. Per
       slice a burst of nine keys: a fast hit, seven misses and a late key
       whose root word 1 has bound 400.
     - The late key waits in the root ring while the fast hit (2500) is
       broadcast and must not take it as its best. Four misses between
       rounds move the ring by one place, so six rounds give the late key
       every ring place.

The older order keys, the snoop keys, the younger overflow keys, the head and
late keys are answered exactly, as the model gives them. The younger order
keys and the older overflow keys read 20 words at one level, so their readers
go stale and they are expected to time out from the stale ages of the plan.
``tests/test_model.py`` checks that every key ends at its deciding rule.

Survivors
---------

.. list-table:: Survivors of the 1.4 runs and what now answers them
   :header-rows: 1
   :widths: 10 34 56

   * - Draw, mutant
     - Change and place
     - Answer
   * - default 0
     - ``upper != '0`` stuck at 0 in the oldest-entry search after a take,
       level 5 of slice 4 (``acl_fanout_queue.sv:76``)
     - Caught by the order keys at level 5. Key 64 (set 0 index 4) times
       out instead of hitting 800.
   * - default 22
     - the same condition inverted, level 7 of slice 5
     - Caught by the order keys at level 7. Key 186 (set 0 index 29) times
       out instead of hitting 700.
   * - default 94
     - ``selected_snoop`` stuck at 0, level 0 of slice 0
       (``acl_visit_control.sv:63``)
     - No input reaches it, by the argument below.
   * - seed 2 90
     - ``!head_valid`` stuck at 0 in ``head_free``, level 4 of slice 4
       (``acl_fanout_queue.sv:112``)
     - Caught by the overflow keys. The younger key overflows the ring and
       times out instead of hitting 1100.
   * - seed 2 91
     - ``head_snoop`` stuck at 0 as the condition of the head's best update,
       level 1 of slice 4 (``acl_fanout_queue.sv:130``)
     - No input reaches it, by the argument below.
   * - seed 2 102
     - ``head_token.ts == broadcast.ts`` stuck at 0 in ``head_snoop``,
       level 4 of slice 5 (``acl_fanout_queue.sv:83``)
     - Caught by the snoop keys. Key 245 answers 1500 instead of 2000.
   * - seed 2 108
     - ``head_snoop`` inverted as the condition of the head's best update,
       level 1 of slice 5 (``acl_fanout_queue.sv:130``)
     - Caught by the head keys (key 283 misses instead of hitting 300),
       and also by the younger order keys of slice 5, whose level-1 path
       waits in the head register in the same way.
   * - seed 3 108
     - ``entry_ts[i] == broadcast.ts`` inverted in ``snoop_hit`` of ring
       entry 1, level 0 of slice 2 (``acl_fanout_queue.sv:89``)
     - Caught by the ring keys, in the round where the late key of slice 2
       waits in entry 1.
   * - seed 3 109
     - broadcast bit 18 (``valid``) stuck at 0 in ``snoop_hit`` of ring
       entry 4, level 4 of slice 2 (``acl_fanout_queue.sv:89``)
     - Caught by the snoop keys, in the round where the ring child of slice
       2 waits in entry 4.

Both seed 3 mutants act on one ring entry only, which the sign-off's change
text does not say. The netlist of the draw names the entry by the clock gate
of the compared timestamp register. This is why the snoop and ring cases
repeat until every ring place has been used.

Why 91 and 94 cannot be reached
-------------------------------

This is an argument from the RTL, not a proof. We did not run the
equivalence checker on it, because the unit that decides it is a whole slice
driven with timestamps that follow the clock, and the sign-off's own proof of
both mutants was left undecided.

Let the age of a path be the slice edges since its key was taken, and ``b``
the budget, which cannot change while a key is in flight because a written
budget waits for 41 edges with no key. The root path is pushed at age 0 and
first held at age 1. At level ``L`` the head register and the ring drop a
path at age ``s(L) = b - 27 + 3L``, and the reader one edge later. The checks
compare for equality, so a path first held after its stale age is not
dropped. A path is read at the earliest in the edge after its push, and its
child is pushed in the next one, so a level costs at least two edges while
``s(L)`` rises by three.

Take ``d(L) = s(L) - a(L)``, where ``a(L)`` is the age at which a path is
first held at level ``L``. A path with ``d(L) = 0`` is dropped at once. If
``d(L) > 0`` and the path survives, its last word at that level is read by
age ``s(L)``, so ``d(L+1) >= 1``. If ``d(L) < 0``, then ``d(L+1) <= d(L) +
1``, so it can reach zero but never pass it. A hit must be evaluated before
the collect edge at age ``b - 1``, so its rule word is read by age ``b - 3 =
s(8)``, which needs ``d(8) >= 0`` and therefore ``d(L) >= 1`` at every level,
starting with ``d(0) = b - 28``. So no key hits below budget 29, and at
budgets 29 to 38 every path of a key is held at level ``L`` only up to age
``s(L)``, that is up to age 11 at level 0 and 14 at level 1.

The first hit of a key is broadcast at age 19 at the earliest, one edge after
its rule word is evaluated at the end of eight levels and the leaf. A
broadcast names one timestamp, and keys with the same timestamp are 64 edges
apart, while every path of a key is gone by its collect edge at age 37 at
most. Reset clears every holder and the broadcast. So a valid path at level 0
or 1 never sees a broadcast of its own timestamp.

* Mutant 94 removes that match from the level-0 issue check. The match only
  feeds ``selected_best`` and ``selected_wins``, which matter only for a
  valid selected path, so the mutant behaves as the design.
* Mutant 91 removes it from the best update of the level-1 head register,
  which is used only while the head holds a valid path and is not freed, so
  the mutant behaves as the design.

The same bound holds at level 2, where the reader's last age is 17.

Results
-------

To be filled in from the three whole draws on this branch.

Run time and coverage
---------------------

``snoops`` simulates 7,160 clk cycles, 3,874 of them in table loads at the
pclk rate, and takes 2.6 s alone. The sign-off's bench check passed all
eleven runs with ``rtl_simulation_s`` 27.8 s (30.4 s for the ten runs before,
on a shared machine). Line and branch coverage stay at 100 % (373 of 373
lines, 167 of 167 branches).

Not checked
-----------

The new run has not been simulated on the synthesized or routed netlists
(gatesim). The order and overflow cases stand a few edges from a stale age by
design: the deciding order child is read six edges before it goes stale, and
the younger overflow key is read eight edges before. They were placed by
simulation, so a change of the stage pipeline can move them. The ring places
are counted from reset, and the rounds cover every place only while no other
structure adds entries to the same rings in between. The argument for 91 and
94 was not put to the equivalence checker.
