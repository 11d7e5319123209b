r37 Top mutant survivors, second share (draft)
==============================================

Release 1.4 met the top's mutant bars at all three draws, but left survivors
that r19 had put down as "timing only", "not reached" or "no port shows it".
This record answers seven of them. Four are caught by a new bench run,
``limits``, one is proved equal to the design, and two are explained by an
argument from the RTL. The other survivors of the three draws are handled in
a record of their own.

We tried each survivor alone first. The mutated netlist of each draw's
release run was built again with this branch's bench, and a mutant was run
with ``+signoff_mutant=N``. Every new case also passes with no mutant, in the
sign-off's bench check. No RTL, no rule of the model and no existing case,
key or expected result was changed.

The limits run
--------------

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
---------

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
-------------------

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

Results
-------

"Before" is the release run of each draw on the 1.4 bench. "This branch" is
``--only mutants`` at each draw on commit 2994769 (bench, cases and RTL as at
the head of this branch), one draw at a time with four jobs (913, 1,109 and
1,209 s). All four mutants of this share that have a case are caught by
``test=limits``. The sign-off still counts seed 2 mutant 3 and seed 3 mutants
6 and 90 as survivors, because its own proof gives up after about a minute on
the whole top. At seed 3 it set aside mutants 16 and 21 by its rule and drew
others, as at 1.4.

.. list-table:: Top (bars 26 of 30 and 14 of 20)
   :header-rows: 1

   * - Draw
     - Bench
     - All, caught
     - Control, caught
   * - default
     - 1.4
     - 28 of 30
     - 18 of 20
   * - default
     - this branch
     - 28 of 30
     - 19 of 20
   * - seed 2
     - 1.4
     - 28 of 30
     - 15 of 20
   * - seed 2
     - this branch
     - 29 of 30
     - 16 of 20
   * - seed 3
     - 1.4
     - 28 of 30
     - 17 of 20
   * - seed 3
     - this branch
     - 29 of 30
     - 17 of 20

Design review lines
-------------------

.. list-table:: Cases for the design review table
   :header-rows: 1

   * - Case
     - Mutant
     - Run
   * - Late leaf key, its queued path selected at its leaf stale edge
     - default 90
     - ``limits``
   * - Fan key B pushing into a full level-4 queue, in every slot
     - seed 2, 7
     - ``limits``
   * - Stall write on the deciding word of a level-3 visit
     - seed 2, 103
     - ``limits``
   * - Ring key in the level-6 ring at the collect of a key four edges older,
       budget 24
     - seed 3, 23
     - ``limits``

Not checked
-----------

Only design, bench, coverage and mutants ran (coverage 373 of 373 lines and
167 of 167 branches). The new run has not been simulated on the synthesized
or routed netlists. The stall key is placed by simulation: one delay puts the
write on the deciding word, so a change of the bench's clocking or of the
write path can move it off, and the case would then still pass without
catching anything. The leaf and ring keys stand one cycle from a stale edge
on purpose, so a change of the stage pipeline moves them too. The arguments
for seed 3 mutants 6 and 90 are not proofs.
