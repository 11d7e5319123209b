r19 Slice mutants at three draws
================================

After r14 the slice met the mutant bars at the default draw only. At
``--seed 2`` it caught 22 of 30, and at ``--seed 3`` it had no margin. Most of
the survivors sat in path holders that no case loaded at the right moment: a
queued bound that a key's best could reach, a ring entry that missed or took a
wrong broadcast, a stale limit that no case met exactly, and a visit stopped
after a late hit. This round adds one bench run, ``holders``, built for those
moments, and a few keys to the ``budget`` run. Survivors of each draw were
first tried one at a time against the mutated RTL of their draw with the new
bench. Then the three draws ran whole, each with
``--only lock,design,bench,coverage,mutants`` and an output folder of its own.
No check was loosened, the RTL did not change, and no case fails on the
unmutated design.

Holding a level
---------------

Most new cases hold one level on purpose. The bench writes zero to word 255
of that level's bank, which no table uses, on every cycle of a chosen window.
A write reaches the bank at slice edge 1 of the write, and a search read of
the bank at the same edge waits, so the window sets the slice edge at which a
held path is read next. All tables come from ``tests/cases/slice_holders.py``,
which writes ``tests/cases/slice_holders.txt`` with the model's expected codes
for each key and each of its 30 table versions. The versions differ only in
the two root words, which point at a different subtree each time.

Cases added
-----------

* Stale ages (run ``holders``). The plan drops a queued path of level L once
  its age reaches ``b - 3(9 - L)`` and a reader one edge later. The bench
  holds level L of a single key so that its head is read exactly at that
  edge, and then one edge later, for every level, at budgets 38 and 31, and
  at odd and even timestamps. The same is done for the reader of two-word
  nodes. A key read at its limit must be answered, because every later level
  is then reached at its own limit, and one held a single edge longer must
  time out.
* Bounds of 2^v (run ``holders``). Twelve versions put a single rule of
  priority 2^v under one-word nodes, so every bound on the path is 2^v. Two
  keys two edges apart are held at level L (1 to 8) until the second waits in
  the ring behind the first. While a key's best is still 0, a lost bound bit
  then prunes its only path. Six rounds a level put the second key into every
  ring entry.
* A key again 64 edges later (run ``holders``). The leaf's broadcast register
  keeps the timestamp and priority of the last rule it evaluated, here the
  hit of the same key, whose timestamp the second key shares. The
  second key is held at each level, in the head and, six times, in the ring
  behind a third key. Only a valid broadcast may raise its best.
* Paths held under a hit (run ``holders``). A fork above level L (5 to 8)
  sends its first child to a hit of 2500, while level L holds the third child,
  whose rule of 2300 the hit must prune. It waits in the head, or in the ring
  behind a second child (the filler) for keys whose chunk matches that one.
  Keys are taken at every timestamp modulo 8, and a ring holder that misses
  the broadcast lets the lower rule overwrite the result.
* A visit stopped after a late hit (run ``holders``). Above level L (4 to 7)
  the second child's node starts with an edge that matches no key (bound
  2900) and goes on with eight edges of 2000 or less. Level L is held until
  the hit of 2500 is known, so the visit must stop at its second word.
* Invalid words (run ``holders``). A node of two words at level L (1 to 8)
  whose first word is invalid. The visit ends there, although the read of the
  second word, which matches every key, is already issued, so the key misses.
* A bound above its rule (run ``holders``). Below a fork above level 7 the
  third child's edge has a bound of 2600 over a single rule of 2450. It
  reaches the leaf after the key's hit of 2500, behind the filler that the
  leaf's head holds while bank 8 is held, so it waits in the leaf's ring. Such
  a bound keeps the search exact, since the visit rule only needs a bound not
  below the rules beneath it. The rule must not replace the best.
* Slot table against the collect (run ``budget``). At budgets 30 and 31 a
  short key is followed ``38 - b`` edges later by the key ``TIMED_38``, which
  must time out. The first key's result is read from the slot table at the
  edge at which the second key is collected.

Results
-------

"Before" is the bench of r14 (commit d649969) at seeds 2 and 3, and the bench
of commit 38575bb, which r18 ran at the default draw. The runs ``ready``,
``forked`` and ``prune`` came in r15, after the draws of r14, so seeds 2 and 3
ran again on the bench of 38575bb. Its ``ready`` run catches mutant 22 of
seed 3. Bench time is the sign-off's ``rtl_simulation_s`` for all runs of the
bench.

.. list-table:: Slice (bars 26 of 30 and 14 of 20)
   :header-rows: 1

   * - Draw
     - Bench
     - All, caught
     - Control, caught
     - Bench time
   * - default
     - 38575bb (r18)
     - 27 of 30
     - 17 of 20
     - 2.0 s
   * - default
     - 52efb9e
     - 28 of 30
     - 18 of 20
     - 2.7 s
   * - seed 2
     - d649969 (r14)
     - 22 of 30
     - 15 of 20
     - 1.2 s
   * - seed 2
     - 38575bb
     - 22 of 30
     - 15 of 20
     - 1.3 s
   * - seed 2
     - 52efb9e
     - 26 of 30
     - 16 of 20
     - 2.0 s
   * - seed 3
     - d649969 (r14)
     - 26 of 30
     - 15 of 20
     - 1.3 s
   * - seed 3
     - 38575bb
     - 27 of 30
     - 15 of 20
     - 1.3 s
   * - seed 3
     - 52efb9e
     - 30 of 30
     - 20 of 20
     - 2.2 s

The rows at 38575bb and 52efb9e are whole draws of this round. The slice now
meets both bars at all three draws, with two in hand at the default draw and
four at seed 3 on all mutants, and none at seed 2. Coverage stays at 100% of
lines and branches in every run. The machine was shared with other work, so
the bench time varies by about a second between runs of the same bench.

At seed 2 the new run catches 15 and 22 (a bound bit lost in the ring of
levels 2 and 3, shown by bounds of 16 and 32), 16 and 92 (ring entries of
level 5 that miss the hit) and 29 (the stale age of level 3, one edge off for
odd or even timestamps). At seed 3 it catches 9, 28 and 104 (a stale broadcast
taken as a hit by the key 64 edges later), 92 (the retire valid of level 0
inverted), 96 and 101 (a visit that does not stop after the late hit) and 97
(an evaluate that ignores its valid), and the new ``budget`` keys catch 6 (the
slot table bypassed whenever a key is collected). At the default draw the
bound above its rule catches 29, and a held reader of level 5 catches 108.

Survivors
---------

"No port" means that the change cannot reach a port under any valid traffic.
"Timing only" means that results stay the same and only the number or order
of reads changes, where no stated boundary lets a case tell.

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Why no case catches it
   * - default 20; seed 2 100, 101
     - level-0 evaluate snoop bit, level-0 broadcast copy never valid, level-0
       ring snoop never matches
     - No port: a level-0 path is read by slice edge 12 and evaluated by 13,
       and the first hit of its key comes at 19.
   * - default 22
     - bound bit 11 of the level-3 ring token stuck at 1
     - Timing only: a raised bound only lets a path be read whose words then
       stop at once.
   * - default 95
     - level-0 retire valid stuck at 1 in the selected-path check
     - No port: a path whose timestamp equals the retiring one belongs to the
       key being retired, so the valid is 1 whenever the compare matches.
   * - default 96; seed 2 27
     - level-1 prune always wins, bound bit 2 of level-1 ring entry 1 stuck at 1
     - No port: the best of every level-1 path is still 0 (stale at 14, first
       hit at 19), and every path's bound is above 0.
   * - seed 2 17
     - leaf ring entry 2 never retires
     - No port: a leaf path is dropped as stale at age ``b - 3`` and enters
       the leaf by ``b - 4``, so no leaf ring entry is alive at its collect
       edge.
   * - seed 2 18
     - oldest-entry search of level 5, for an oldest entry 1
     - Timing only: a wrapped ring serves entry 0 before entries 2 to 5. The
       plan does not state the order in which queued paths are served, so no
       boundary follows from it.
   * - seed 2 30
     - oldest-entry search of level 7, bit 0
     - No port: the bit is the oldest entry itself, which the search for the
       next entry leaves out, so every pick is unchanged.
   * - seed 2 98
     - level-3 queue never full
     - Not reached: an overflow of level 3 before its stale age of 20 needs
       eight paths there by slice edge 15, and the lost one shows only if
       the case relies on the count of paths a queue holds (six in the ring
       and one in the head), which the plan does not give.
   * - seed 2 99
     - level-3 retire valid stuck at 1
     - No port, as for default 95. Its collect flag is taken only at edges
       with a key to collect.

Every survivor left was a survivor before this round, and seed 3 has none.

Weaknesses
----------

* Seed 2 meets the bar of 26 with nothing to spare, and its four survivors
  on all mutants cannot be reached by any case that keeps to the interface
  and the plan.
* The held-level cases rely on word 255 of every bank being unused, which
  holds for every table of the slice's benches, and on the plan's stale ages
  being exact. A design that kept paths longer than the plan says would fail
  them.
* The leaf case of version 29 uses a bound above the rule beneath it. The
  interface calls tables correct when each bound is the maximum beneath, so
  this case goes beyond that definition, though the search stays exact.
* The bench time rose from about 1.3 to 2.0 seconds at seed 2, and to 2.7
  seconds at the default draw on a busy machine, well inside the 40 seconds
  allowed.

Other runs
----------

``--only gatesim`` at 52efb9e ran every bench run on the synthesized and the
final netlist of the r18 build (the RTL is unchanged since), from three
random starts and from all ones, and passed all 24 items. In the project's
simulator the runs ``holders`` and ``budget`` pass on the RTL, and so do the
pin monitors of ``ready``, ``forked`` and ``prune`` and the four-state reset
run of the slice (``make -f flow/netsim.mk probe-slice-rtl
reset-slice-rtl``). The monitors on the netlists, the top's bench and the
whole sign-off were not run again, because nothing they read has changed.

The draws ran at 52efb9e. The commit of this record changes nothing else.
