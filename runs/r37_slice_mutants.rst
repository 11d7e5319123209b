r37 Slice mutant survivors at three draws (draft)
=================================================

At release 1.4 the slice bench left ten mutants alive: four at the default
draw (19, 21, 95, 96), six at ``--seed 2`` (17, 26, 29, 99, 100, 101) and
none at ``--seed 3``. We went through each of them against the schedule of
the slice. Two can be shown at the ports, and a new case file now kills
them. The other eight change nothing that any traffic within the interface
can reach, and the reasons are written down below as arguments. No RTL, no
model rule and no existing case, key or expected result changed, and every
new case passes on the unmutated design.

How late a path can be
----------------------

All of the survivors sit in path holders, so everything turns on the ages at
which a path can still be held. The numbers below are slice edges counted
from the key's slice edge 0, with ``b`` the search budget.

* A path of level L is dropped when it is held at age
  ``h(L) = b - 3(9 - L)`` (the head and the ring) or ``h(L) + 1`` (the reader).
  The check is an equality with the key's timestamp, so a path that first
  arrives at a level after that age is never dropped there.
* Every level costs at least two edges, so the earliest leaf evaluation is
  at edge 18 and the earliest valid broadcast of a key's hit is seen in the
  cycle after edge 19.
* Everything of a key is removed at its retire, in the cycle before its
  collect edge ``b``.

From these we get two facts that most of the arguments use.

* At ``b`` of 27 or less no key can hit. A level-1 path arrives at edge 3 or
  later, which is not before ``h(1) = b - 24``. A path that is at level L
  only after ``h(L)`` is read at ``h(L) + 2`` at the earliest, so its child
  arrives at ``h(L + 1)`` or later and is either dropped there or again late.
  At the leaf it is then read at ``b - 1`` at the earliest, which is the
  retire cycle. The ``ready`` run agrees: no key is answered below budget
  29.
* At ``b`` of 28 or more the root visit ends by edge ``b - 26``, every
  level-1 path is read or dropped by edge ``b - 24``, and a level-1 reader
  reads last at ``b - 23``. All of these are at most 15, so levels 0 and 1
  never hold a path while a hit of its own key is broadcast.
  Timestamps repeat only after 64 edges, and no path lives that long.

Cases added
-----------

``tests/cases/slice_late.py`` writes ``tests/cases/slice_late.txt``, which the
``holders`` run reads after its other tests. The expected results come from
the model, and the edges of the holds follow the schedule above.

* Pruned in the ring (version 0, budget 38). Key A forks at level 2 into its
  hit, a path Z with a one-word node and a path X with a two-word node, both
  of bound 1000 at level 3. Level 3 is held so that Z is read at edge 19 and
  X waits in the ring behind Z until edge 19, when A's hit of 2500 must prune
  it. Key B, two edges after A, reaches level 3 behind X with a node of three
  words and reads the last one at the reader's limit. If X is read instead of
  pruned, its reader takes one more edge and B times out. Rounds without B
  move the ring by one entry, so X takes every ring entry with B behind it.
* A late path in the leaf's ring (version 1, budget 20). Two paths of one key
  run one edge apart behind every stale limit and reach the leaf at edges 18
  and 19, while bank 8 is held, so the second one waits in the leaf's ring at
  the retire. The key must time out. The hold lasts until edge 82, and the
  key taken at edge 64, with the same timestamp and a miss at the root, must
  be answered as a miss. A path left behind would be dropped as stale at
  edge 81 and mark the new key's slot as lost. Six rounds use every entry.

.. list-table:: Cases for the design review
   :header-rows: 1

   * - Case
     - Mutant covered
     - Run
   * - ``slice_late.txt`` version 0, a level-3 ring path pruned at edge 19
       ahead of a read at the reader's limit
     - default 21
     - ``holders``
   * - ``slice_late.txt`` version 1, a leaf ring path at the collect edge of
       budget 20, with the key 64 edges later
     - seed 2, 17
     - ``holders``

Survivors
---------

.. list-table:: Survivors of release 1.4 and what answers them
   :header-rows: 1

   * - Draw, mutant
     - Change and place
     - Answer
   * - default 21
     - bit 23 (bound bit 11) of the level-3 ring token stuck at 1,
       ``acl_fanout_queue.sv:101``
     - Killed by version 0 of ``slice_late.txt`` (key B times out)
   * - seed 2, 17
     - bit 2 of ``~retire_hit`` in the leaf queue's ``live`` stuck at 1, so
       leaf ring entry 2 never retires, ``acl_fanout_queue.sv:92``
     - Killed by version 1 of ``slice_late.txt`` (the key 64 edges later
       times out)
   * - default 19
     - broadcast priority bit 4 inverted in the level-0 evaluate snoop,
       ``acl_visit_control.sv:127``
     - Argument A
   * - seed 2, 100
     - the level-0 copy of the broadcast valid stuck at 0,
       ``acl_leaf_stage.sv:147``
     - Argument A
   * - seed 2, 101
     - the level-0 ring snoop compare stuck at 0, ``acl_fanout_queue.sv:89``
     - Argument A
   * - default 96
     - ``selected.bound > selected.best`` stuck at 1 at level 1,
       ``acl_visit_control.sv:67``
     - Argument B
   * - seed 2, 26
     - bound bit 2 of level-1 ring entry 1 stuck at 1,
       ``acl_fanout_queue.sv:174``
     - Argument B
   * - default 95
     - the level-0 retire valid stuck at 1 in ``selected_retire``,
       ``acl_visit_control.sv:65``
     - Argument C
   * - seed 2, 99
     - the level-3 copy of the retire valid stuck at 1,
       ``acl_result_collect.sv:95``
     - Argument C
   * - seed 2, 29
     - bit 0 of ``oldest`` stuck at 0 in the level-7 search for the next
       oldest entry, ``acl_fanout_queue.sv:73``
     - Argument D, with a proof of the pick for every one-hot start

Arguments A to D are arguments from the RTL, not proofs.

Argument A (level 0 never sees its own key's hit). Every use of the
broadcast in a holder is gated by a timestamp match. A level-0 ring entry or
head holds a root path that has not been read, and no key hits before its
root node is read. A level-0 reader or evaluation would need the root visit
to run to edge 19, but at ``b`` of 28 or more it ends by ``b - 26`` (at most
12), and at 27 or less no key hits. So the valid, the snoop compare and the
priority of the level-0 snoops never act.

Argument B (level 1 never prunes). Tokens reach level 1 with a best of 0,
because level 0 never sees a hit (argument A), and level 1 never holds a path
while its key's hit is broadcast, for the reason given above. Every path has
a bound of at least 1, since a child is only started when its edge's bound is
above the best. So the prune check of level 1 always passes, whether the
bound is read with bit 2 raised or the compare is stuck. Only the check uses
a path's own bound, and children take the bound of their edge.

Argument C (no timestamp meets a retire that is not valid). A path lives from
its key's slice edge 0 to the retire at ``b - 1`` at most. ``retire_ts`` is
the timestamp of the edge ``b - 1`` edges back, and ``retire_valid`` is set
exactly when a key was taken there, so a held path with that timestamp can
only belong to that key.
A budget only changes after 41 edges without a key, when nothing is in
flight, and after a reset no path exists until the first key, whose
timestamp also sets the edge counter. So whenever a held timestamp equals
``retire_ts``, the valid is 1 anyway. For mutant 99 the level-3 timeout
register may also be set by a lost flag at an edge with no retire, but the
collect reads the stage timeouts only two edges after a valid retire.

Argument D (the oldest pointer is one-hot). ``oldest`` resets to entry 0
and is loaded only with a one-hot pick or with the one-hot tail. With entry
0 the oldest, the unmutated search scans every entry from there, and the
mutated one sees no entry at or after it other than entry 0, which
``live & ~oldest`` leaves out, so both fall back to the lowest live entry.
With any other oldest entry, bit 0 of ``oldest`` is 0 in both.

Proofs
------

``tools/equiv_pick.sh`` cuts the search for the next oldest entry out of the
queue and proves with the equivalence checker that the pick of mutant 29
equals the pick as written for every one-hot or empty start (exit 0, with
the checker's certificate accepted). The same job finds the whole OR chain
cut unequal (exit 1), so it can fail. That the start is always one-hot is
still the argument above.

Two wider runs ended undecided (exit 2) and prove nothing: the whole queue
at depth 6 against its copy with mutant 29, from reset, and a queue with its
visit control under the inputs of levels 0 and 1 (best 0, bound at least 1,
no broadcast) against the copy with mutant 96. A difference put into the
second setup on purpose (the head's stale check removed) was found at once,
but the unmutated copy was stopped before it ended, so we do not know that
this setup can prove anything.

Results
-------

Each draw ran with ``--only mutants`` and its own output folder on this
branch, one after the other, with four jobs.

.. list-table:: Slice (bars 26 of 30 and 14 of 20; 28 and 18 kept at the default draw)
   :header-rows: 1

   * - Draw
     - All, caught before
     - All, caught after
     - Control, caught before
     - Control, caught after
   * - default
     - 28 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20
   * - seed 2
     - 27 of 30
     - 28 of 30
     - 17 of 20
     - 17 of 20
   * - seed 3
     - 30 of 30
     - 30 of 30
     - 20 of 20
     - 20 of 20

The draws did not move, and the mutants left are exactly those of arguments
A to D:

.. code-block:: text

   pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   note: survivor 19 (all): rtl/slice/acl_visit_control.sv:127: ...
   note: survivor 95 (control): rtl/slice/acl_visit_control.sv:65: ...
   note: survivor 96 (control): rtl/slice/acl_visit_control.sv:67: ...

The ``holders`` run grows from 42 to 43 microseconds of simulated time. The
sign-off gave 3.3 s of ``rtl_simulation_s`` for all twelve runs at release
1.4. On the shared machine of this round, with runs taken in turn, the old
bench measured 4.5 and 5.9 s and the new one 4.4 and 5.0 s, so the change is
lost in the load. Line and branch coverage stay at 100% (213 of 213 lines,
95 of 95 branches).

Not checked
-----------

* Eight survivors rest on arguments, and only the combinational part of
  argument D is proved. The two wider equivalence runs ended undecided.
* The new cases rely on the schedule of the slice as measured on this
  design (the holds, the reader's limit and the edge of the first hit), as
  the ``holders`` run already does. A design that kept paths longer, or read
  the first hit earlier, would fail them.
* In the project's simulator the ``holders`` run passes on the RTL with the
  stale-read SRAM models (``make -f flow/netsim.mk
  build/netsim/bank_gates/stale_holders.pass``). Gate simulation, the other
  simulator runs and the whole sign-off were not run on this branch, and
  the sign-off's lock will see a changed bench.
