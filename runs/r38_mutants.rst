r38 Mutant survivors of release 1.4 at three draws
==================================================

At release 1.4 both benches met the mutant bars, but left survivors with
reasons that a better test could overturn ("timing only", "not reached",
"not analysed"). This round ran the mutants of both levels at the default
draw, ``--seed 2`` and ``--seed 3`` on the 1.4 RTL and bench (commit
4316abe), each with ``--only mutants`` and an output folder of its own, and
worked through every survivor. The RTL did not change. Each new case passes
on the unmutated design, so none found a fault, and no existing check, case,
key or expected result was changed or loosened.

Each survivor was first tried alone: the mutated bench of its draw was built
again with the new testbench and run with ``+signoff_mutant=N``. Then the
draws ran whole again. For the slice that was at 463c6c2, whose slice bench,
cases and RTL equal those of the release commit. For the top, the default
draw ran at 55cd906 and again inside the release run r39 at 53149ec, and
seeds 2 and 3 ran at 53149ec.

Results
-------

.. list-table:: Mutants caught, before and after (bars 26 of 30 and 14 of 20; 28 and 18 kept at the default draw)
   :header-rows: 1

   * - Level, draw
     - All, before
     - All, after
     - Control, before
     - Control, after
     - Survivors after
   * - slice, default
     - 28 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20
     - 19, 95, 96
   * - slice, seed 2
     - 27 of 30
     - 28 of 30
     - 17 of 20
     - 17 of 20
     - 26, 29, 99, 100, 101
   * - slice, seed 3
     - 30 of 30
     - 30 of 30
     - 20 of 20
     - 20 of 20
     - none
   * - top, default
     - 28 of 30
     - 30 of 30
     - 18 of 20
     - 19 of 20
     - 94
   * - top, seed 2
     - 28 of 30
     - 29 of 30
     - 15 of 20
     - 19 of 20
     - 3, 91
   * - top, seed 3
     - 28 of 30
     - 29 of 30
     - 17 of 20
     - 19 of 20
     - 6, 90

Every mutant that a bench caught at 1.4 is caught after, at every draw of
both levels (each draw's ``mutants.csv`` compared number by number; the
draws did not move). One came close. The faster top bench of 1aec2ac moved
the timestamps of the budget run, which had caught seed 3 mutant 4 (the slot
compare of one slot of slice 5's slot table inverted), and with that bench
alone it survived. From 55cd906 the limits run catches it, and 53149ec adds
a case aimed at it: at budget 36 each slice's stale key takes every slot of
its slot table, whose timeout is written into that slot. Tried alone, that
case catches the mutant in the groups run. The whole seed 3 draw at 53149ec
records the limits run as the one that caught it.

.. list-table:: Survivors that stay
   :header-rows: 1

   * - Level, draw, mutant
     - Change and place
     - Reason
   * - slice, default 19; seed 2 100 and 101
     - the level-0 snoops of the broadcast (``acl_visit_control.sv:127``,
       ``acl_leaf_stage.sv:147``, ``acl_fanout_queue.sv:89``)
     - Argument A below: level 0 never holds a path while its own key's hit
       is broadcast.
   * - slice, default 96; seed 2 26
     - the level-1 prune compare and a level-1 ring bound bit
       (``acl_visit_control.sv:67``, ``acl_fanout_queue.sv:174``)
     - Argument B: level 1 never prunes.
   * - slice, default 95; seed 2 99
     - a retire valid stuck at 1 (``acl_visit_control.sv:65``,
       ``acl_result_collect.sv:95``)
     - Argument C: a held timestamp meets the retire timestamp only when the
       retire is valid.
   * - slice, seed 2 29
     - ``oldest[0]`` stuck at 0 in the level-7 next-oldest search
       (``acl_fanout_queue.sv:73``)
     - Argument D that ``oldest`` is one-hot, with a proof of the pick for
       every one-hot or empty start (``tools/equiv_pick.sh``).
   * - top, default 94; seed 2 91
     - the level-0 issue snoop of slice 0 and the level-1 head snoop of
       slice 4 (``acl_visit_control.sv:63``, ``acl_fanout_queue.sv:130``)
     - Argument: no valid level-0 or level-1 path meets a broadcast of its
       own timestamp.
   * - top, seed 2 3
     - entry 27 of the tag store toggles while it holds
       (``acl_tag_store.sv:54``)
     - Proved equal from a start of zeros with every input free (``make -f
       flow/mutants.mk mutant-proofs``), by the open model checker after the
       equivalence checker gave no answer; the same setup finds a change
       that shows at the ports (``mutant-proof-faults``).
   * - top, seed 3 6
     - the reset of the level-7 copy of the leaf's hit register of slice 4
       (``acl_leaf_stage.sv:149``)
     - Argument: the copy differs only in the cycle after a reset edge, whose
       fields are loaded again before anything reads them.
   * - top, seed 3 90
     - the searched bit of the tag leaving pair 3 stuck at 1
       (``acl_station.sv:97``)
     - Argument: a key that is not searched reaches no slice, so its merge
       is incomplete and already a timeout.

No survivor is left as "timing only", "not reached" or "not analysed". The
arguments are arguments from the RTL, not proofs.

Slice
-----

At release 1.4 the slice bench left ten mutants alive: four at the default
draw (19, 21, 95, 96), six at ``--seed 2`` (17, 26, 29, 99, 100, 101) and
none at ``--seed 3``. We went through each of them against the schedule of
the slice. Two can be shown at the ports, and a new case file now kills
them. The other eight change nothing that any traffic within the interface
can reach, and the reasons are written down below as arguments. No RTL, no
model rule and no existing case, key or expected result changed, and every
new case passes on the unmutated design.

How late a path can be
~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~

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
~~~~~~~~~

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
~~~~~~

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

Not checked
~~~~~~~~~~~

* Eight survivors rest on arguments, and only the combinational part of
  argument D is proved. The two wider equivalence runs ended undecided.
* The new cases rely on the schedule of the slice as measured on this
  design (the holds, the reader's limit and the edge of the first hit), as
  the ``holders`` run already does. A design that kept paths longer, or read
  the first hit earlier, would fail them.
* In the project's simulator the ``holders`` run passes on the RTL with the
  stale-read SRAM models (``make -f flow/netsim.mk
  build/netsim/bank_gates/stale_holders.pass``). Gate simulation and the whole
  sign-off ran in the release run r39.

Top: the snoops run
-------------------

Nine survivors of the 1.4 mutant runs sat in the fan-out queues and visit
controls of the slices. Earlier rounds had called them timing only or not
reached, because no case put a path in the holder that the mutant changes at
the edge where the change matters. This round adds one bench run,
``snoops``, on ``tests/cases/snoops.txt`` from ``tests/cases/snoops.py``,
which builds those situations in every slice. Seven of the nine are now
caught. For the other two we found that no input reaches them, and the
reason is written down below as an argument.

Run ``snoops``
~~~~~~~~~~~~~~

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
~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Run time and coverage
~~~~~~~~~~~~~~~~~~~~~

``snoops`` simulates 7,160 clk cycles, 3,874 of them in table loads at the
pclk rate, and takes 2.6 s alone. With both new runs, line and branch
coverage of the top stay at 100% (373 of 373 lines, 167 of 167 branches).

Not checked
~~~~~~~~~~~

The order and overflow cases stand a few edges from a stale age by
design: the deciding order child is read six edges before it goes stale, and
the younger overflow key is read eight edges before. They were placed by
simulation, so a change of the stage pipeline can move them. The ring places
are counted from reset, and the rounds cover every place only while no other
structure adds entries to the same rings in between. The argument for 91 and
94 was not put to the equivalence checker.

Top: the limits run
-------------------

Seven more survivors of the top had been put down by r19 as "timing only",
"not reached" or "no port shows it". Four are caught by a second new bench
run, ``limits``, one is proved equal to the design, and two are explained by
an argument from the RTL.

The limits run
~~~~~~~~~~~~~~

``tests/cases/limits.py`` writes ``tests/cases/limits.txt``. Every slice holds
the same tables below four root words of its own, so a key's first chunk
names the slice that searches it, as in the groups run. Expected codes come
from the model. Where a key must time out because of the schedule (a stale
edge, a full queue), the bench gives ``MUST_TIMEOUT`` and the reason below
follows from the plan's ages. Ages are slice edges of the key.

Leaf keys (budget 38)
   A level-7 node of 14 misses and then the edges A and B. A leads to three
   rules in falling order, the first of which wins, and B to one rule below
   it. The late key takes the second word of the level-1 node, so it runs one
   edge behind the early key. For the late key the leaf reader evaluates A's
   first rule at edge 33 and its second at 34, and frees at 35. B waits in
   the head register from edge 33 and is selected at 35, which is its stale
   edge at budget 38 (``b - 3``), so the late key must time out. The early
   key's B is selected at 34, pruned by A's hit, and the key is answered.

Fan keys (budget 38)
   Key A forks into ten level-4 paths. The first reads a node of 40 misses,
   so the head register and the six ring entries are full from A's edge 17
   until its queued paths go stale at edge 23. Key B, two edges later, waits
   at level 3 behind A's ten-word visit and pushes its one level-4 path at
   A's edge 19, into the full queue. B's path is lost and B must time out.
   A pass gives every slice one pair, and 32 passes of 66 edges give B every
   slot in every slice.

Stall keys (budget 38)
   The key's level-3 node holds seven misses and the deciding edge last,
   which its reader reads at edge 16. A write to the unused word 255 of bank
   3, started at a rising ``pclk`` edge with the staging registers already
   set, holds the bank at edge 16 of a key offered 15 ``clk`` edges later.
   The visit must read the deciding word one cycle later and hit.

Ring keys (budget 24)
   A level-5 fork of three. The first child reads 40 misses at level 6, the
   second waits in the head register and the third enters the level-6 ring
   at edge 18. At budget 24 the stale edge of level 6 is edge 15, before any
   of the three arrive, so the third child is still in the ring when the key
   four edges older is collected. That key misses at the root and must be
   answered. The ring key itself must time out (the model's certain timeout,
   40 words in one bank). A pass of 66 edges moves the ring place on by one
   and the older key's timestamp by two, so 12 passes give each ring place
   both values of timestamp bit 2.

The run simulates 7,400 ``clk`` cycles: 3,000 of table loads at the ``pclk``
rate, 3,800 of traffic and the rest in waits and drains. It takes 2.5 s
alone and 2.4 s in the sign-off's bench check, where the eleven runs took
26.9 s of simulation (``rtl_simulation_s``) under load.

Survivors
~~~~~~~~~

.. list-table:: Survivors of this share and what answers them
   :header-rows: 1
   :widths: 10 30 25 35

   * - Draw, mutant
     - Change
     - Place
     - Answer
   * - default 90
     - ``rule_wins`` stuck at 0 in ``!rule_wins``, so the leaf stops every
       visit after its first rule
     - ``acl_leaf_stage.sv:124``, leaf of slice 5
     - Caught by the late leaf key of slice 5, answered at edge 48 with A's
       hit instead of a timeout. B is selected one cycle earlier and pruned.
   * - seed 2, 3
     - ``entry_valid[27]`` inverted in its hold, so the entry toggles while
       it is not written
     - ``acl_tag_store.sv:54``
     - Proved equal (below). No input sequence shows it.
   * - seed 2, 7
     - ``overflow_slot == slot`` stuck at 0 for slot 30, so an overflow sets
       no lost flag there
     - ``acl_lost_flags.sv:27``, level 4 of slice 5
     - Caught by fan key B of slice 5 in the pass that gives it slot 30,
       answered as a miss instead of a timeout.
   * - seed 2, 103
     - ``!stall`` stuck at 1 in ``selected_ready``, so the reader reads
       during a table write
     - ``acl_visit_control.sv:68``, level 3 of slice 1
     - Caught by the stall key of slice 1, which skips its deciding edge and
       misses instead of hitting priority 2000.
   * - seed 3, 6
     - the reset of the level-7 copy of the leaf's hit register lost
     - ``acl_leaf_stage.sv:149``, slice 4
     - Argument (below). No input sequence shows it.
   * - seed 3, 23
     - ``retire_ts`` bit 2 forced to 1 in the retire compare of ring entry 4
     - ``acl_fanout_queue.sv:87``, level 6 of slice 1
     - Caught by the miss key ahead of a ring key of slice 1, which times
       out. Entry 4 takes the ring key's timestamp, four above its own, for
       the collected key's.
   * - seed 3, 90
     - the searched bit of the tag leaving pair 3 stuck at 1
     - ``acl_station.sv:97``
     - Argument (below). No input sequence shows it.

r19 had found no port for seed 3 mutant 23, because a level-6 path goes
stale at age ``b - 9``, long before a key four edges younger is collected.
That holds at budget 38. Below about 25 the stale edges of the lower levels
fall before a path can arrive there, so paths wait in the rings until their
collect, and the compare of the ring entries is reached.

Proof and arguments
~~~~~~~~~~~~~~~~~~~

Seed 2 mutant 3, proved. The tag store is read at a fixed distance from its
write, and an entry that toggles while it holds has toggled an even number of
times by then. ``make -f flow/mutants.mk mutant-proofs`` joins the key
ingress, which counts the timestamps, and the tag store as ``acl_top`` does
(``tests/mutants/tag_path.sv``), once as written and once with
``tests/mutants/tag_store_27.sed`` applied. The two make a miter with every
input free, the clock gates as a latch and an AND, and every register at 0 at
the start. Property directed reachability proved the outputs equal in every
reachable state (``Property proved``, 1,031 s on one core). By our reading
the two copies of entry 27 differ exactly when timestamp bit 0 is 1, and the
read index is odd only when timestamp bit 0 is 0, so entry 27 is read when
both copies agree. Before that, the equivalence checker was asked the same
question on the same unit, with the RTL as reference, the synthesized mutant
as candidate, both compared after a reset and registers free to differ. It
stopped after 408 s of a 600 s budget without an answer, having found no
relation between the registers, so the open model checker (Yosys and ABC)
stood in for it. That job was run by hand and is not kept in the project.

Seed 3 mutant 6, argument from the RTL. The mutated register differs from the
design only in the cycle after a clock edge at which the slice's ``rst_n`` is
low and ``hit_next`` is high. That edge clears every valid bit of level 7 of
the same slice (head, ring, reader and evaluate register) and its lost flags.
In the following cycle the extra broadcast can only change ``best`` fields:
those of ring entries that are not valid and not the tail, and
``reader.best`` while the reader is idle. A ring entry loads ``best`` from the
push in every cycle that it is the free tail, so also in the cycle that makes
it valid, and the reader loads the whole token when it reads. The head
register loads its whole token in every cycle that it is empty. No output of
level 7 and no valid bit reads a changed field before it is loaded again, and
from the next edge on the two copies are equal again. This is an argument,
not a proof. No proof was run at the slice.

Seed 3 mutant 90, argument from the RTL. The east output takes a timeout when
``searched`` is 0 or when the merged result is a timeout, and an incomplete
merge is a timeout. A key that is not searched gets no key valid at any
station, so no slice takes a key at its edge, and every slice's
``res_valid`` for that position, which follows ``key_taken`` by exactly 40
edges through the reset ``age_valid`` chain, is 0. The merge is then
incomplete, so the east output gives a timeout with or without the searched
bit. Around a reset the slices, the stations' valid registers and the tag
store are all cleared before any entry written after the reset is read, 42
edges after its key, so no earlier result can meet a later tag. This is an
argument, not a proof. A proof needs the slices' result timing and was not
attempted.

Not checked
~~~~~~~~~~~

The stall key is placed by simulation: one delay puts the
write on the deciding word, so a change of the bench's clocking or of the
write path can move it off, and the case would then still pass without
catching anything. The leaf and ring keys stand one cycle from a stale edge
on purpose, so a change of the stage pipeline moves them too. The arguments
for seed 3 mutants 6 and 90 are not proofs.
