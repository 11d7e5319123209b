r14 Mutants at three draws
==========================

The sign-off draw of r12 left the top with nothing to spare. This round we
took the survivors that a port could show, added cases for them, and then ran
the mutants of both levels at the default draw and at ``--seed 2`` and
``--seed 3``, each with ``--only lock,design,bench,coverage,mutants`` and an
output folder of its own. Survivors of the other draws were first tried one by
one against the mutated RTL of their draw with the new benches, and only the
cases that caught something on it and passed on the unmutated design were
kept. No check was loosened, no run was added, and no case fails on the
unmutated design.

* Top, run ``paths``: ``tests/cases/slices.py`` writes a third table version
  (ROOT_COUNT 4, three more root words, and below root word 1 of each slice a
  level-4 fork of five children whose first child holds the level-5 reader
  for five words). A key picks one child by its level-5 chunk, so the result
  of a key of child 2, 3 or 4 comes from a path that waited in the level-5
  ring. Three race keys two edges apart in one slice make the third wait at
  the level-1 queue head until it goes stale there. Runs of three keys two
  edges apart put the third key in the root ring exactly 64 edges after a hit
  of its slice, with the same timestamp and no broadcast, and each slice gets
  six such runs at six different ring places.
* Top, run ``reset``: an unmapped address written straight after a
  ``WTARGET`` write, while ``busy`` is still 1, must end at once with
  ``apb_pslverr``.
* Top, run ``budget`` (commit fb7810b): after pauses of 100 and 117 edges a
  budget of 37 and then 38 is written to every slice, and the timed key 10
  edges after each write must time out at 37 and finish at 38.
* Slice, run ``budget``: below budget 38 a result is read back from the slot
  table, so every slot is taken twice at budgets 30 and 31, once after a
  timeout and once after a hit.
* Slice, run ``writes``: ROOT_COUNT 0 misses at odd and even edges.
* Slice, run ``stress``: ``tests/cases/queues.py`` writes a second version
  with a five-child fork above each of levels 2 to 7 (the same ring keys as
  at the top, one level at a time), and each of its 144 keys meets a one-cycle
  stall of the root bank during its nine-word root visit and one of its own
  level's bank.

Existing keys and their expected codes are unchanged in both generated files.
The stale and hand-over boundaries used above follow from the stale ages in
the plan (age ``b - 3(9 - L)`` at stage ``L``) and the budget rule of the
interface, and all expected hits and misses come from the model.

Results
-------

"Before" is the bench of commit ac0df66. Bench time is the sign-off's
``rtl_simulation_s`` for all runs of the ordinary bench; the machine was
shared with other runs, so it varies by a few seconds from run to run.

.. list-table:: Top (bars 26 of 30 and 14 of 20)
   :header-rows: 1

   * - Draw
     - Bench
     - All, caught
     - Control, caught
     - Bench time
   * - default
     - before
     - 26 of 30
     - 14 of 20
     - 21.7 s
   * - default
     - 64dca32
     - 26 of 30
     - 17 of 20
     - 22.1 s
   * - seed 2
     - before
     - 23 of 30
     - 13 of 20
     - 21.7 s
   * - seed 2
     - fb7810b
     - 25 of 30
     - 14 of 20
     - 25.7 s
   * - seed 3
     - 64dca32
     - 21 of 30
     - 13 of 20
     - 29.0 s

.. list-table:: Slice (same bars)
   :header-rows: 1

   * - Draw
     - Bench
     - All, caught
     - Control, caught
     - Bench time
   * - default
     - before
     - 27 of 30
     - 17 of 20
     - 1.2 s
   * - default
     - d649969
     - 27 of 30
     - 17 of 20
     - 1.5 s
   * - seed 2
     - before
     - 19 of 30
     - 15 of 20
     - 1.2 s
   * - seed 2
     - d649969
     - 22 of 30
     - 15 of 20
     - 1.2 s
   * - seed 3
     - before
     - 20 of 30
     - 15 of 20
     - 1.7 s
   * - seed 3
     - d649969
     - 26 of 30
     - 15 of 20
     - 1.3 s

The top at the default draw now has three in hand on control logic, but still
none on all mutants, whose four survivors change timing only. The slice meets
both bars at the default draw with margin and at seed 3 with none. The bars
are missed by the top at seed 2 (all mutants, 25 of 30) and at seed 3 (both),
and by the slice at seed 2 (all mutants, 22 of 30), so the mutants check does
not hold at every draw.

The first run of the top at seed 3 on the old bench is not in the table. It
read the regenerated ``slices.txt`` with the old bench, whose key sets then
overflowed, so its verdicts are void. The top at seed 3 on the current bench
was run on commit 64dca32, before the budget case of fb7810b. Only the seed 2
run of the top has that case, because there was no time to run the other two
draws again.

Survivors
---------

Reasons refer to the interface. "Timing only" means that the mutant changes
how many words are read or in what order, while every valid table gives the
same results, so a port can show it only through a timeout at an exact
boundary that no case sets up. "Not reached" means that a port could show it
and no case does, which is a weakness of the benches.

.. list-table:: Top
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Why no case catches it
   * - default 0, 22; seed 3 31
     - oldest-entry search of one queue (L5, L7, L1)
     - Timing only: the order of queued paths.
   * - default 24
     - L4 oldest pointer falls back to the tail for one entry
     - Timing only: one cycle of delay or a younger path first.
   * - default 14
     - write data bit 48 of pair 0 stuck at 1
     - Timing only: an even bound read as odd costs extra reads, since no
       rule beneath reaches the raised bound.
   * - default 90
     - the leaf visit never stops on a losing rule
     - Rule lists are in falling order, so the later rules cannot win.
   * - default 91; seed 3 8
     - the L4 edge check always wins, or never stops the visit
     - Timing only: it adds reads or children that the next level prunes.
   * - default 94
     - the L0 snoop of the selected path never matches
     - No port shows it: an L0 path is read by age 13, hits come at 19 or later.
   * - seed 2 3
     - tag store entry 27 valid inverted
     - Not analysed to the end. The entry is rewritten every 64 edges and
       read at a fixed distance after it, and no case separates the two.
   * - seed 2 7
     - an L4 overflow of slice 5 sets no lost flag
     - Not reached: needs a full L4 queue in slice 5 whose lost path decides.
   * - seed 2 23, 25, 26
     - leaf ring tail entry 2, L3 tail pointer, L4 ring best bit 10
     - Not reached: needs a deciding path in that ring entry at that level
       (the top's ring keys are at L0 and L5 only).
   * - seed 2 90, 91, 102, 108
     - queue head refill and head snoop at L1 and L4
     - 90, 91 and 102 are timing only (a later refill, a missed prune). 108
       takes a stale broadcast into a waiting L1 head and is not reached.
   * - seed 2 101
     - the leaf head is always free in slice 7
     - Not reached: needs a waiting leaf head that decides a key.
   * - seed 2 103
     - L3 reads during a table write stall
     - Not reached: needs a write to bank 3 of slice 1 at the cycle a
       deciding L3 path is selected.
   * - seed 3 4
     - slot-table timeout flag of slice 5 written for the other slots
     - Not reached: the flag is read only below budget 38, and the top's keys
       at budget 30 do not alternate outcomes in every slot (the slice bench
       now does).
   * - seed 3 6
     - one broadcast copy of slice 4 not reset
     - Not reached: needs a hit right after rst_n.
   * - seed 3 11
     - pending budget bit 1 of slice 4 stuck at 1
     - Not reached: the timed keys that tell 37 from 39 are not in slice 4.
   * - seed 3 22, 23, 25, 27
     - lost-flag slot and ring retire or stale compares (L7, L6, L2)
     - Not reached: needs a stale or retiring ring entry of that slot.
   * - seed 3 90
     - pair 3 station tag bit 12 stuck at 1
     - Not analysed to the end.
   * - seed 3 92, 107, 108
     - ring snoop of one entry at L1, L0 and L4
     - 108 is timing only. 92 and 107 take a broadcast of another key and
       are not reached.
   * - seed 3 94
     - the budget of slice 4 is copied with keys in flight
     - Not reached: the hand-over case writes slice 3 only.
   * - seed 3 97, 103
     - L0 evaluate and L7 reader ignore the collect edge
     - Not reached: needs a budget below the visit's age.

.. list-table:: Slice
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Why no case catches it
   * - default 20
     - L0 evaluate snoop
     - No port shows it: an L0 path is evaluated by age 13, hits come at 19.
   * - default 22; seed 2 15, 22, 27
     - a queued bound bit at L3, L2 or L1
     - Not reached: the best is still 0 while the ring keys wait, so a lower
       or higher bound changes nothing there.
   * - default 29
     - leaf queue entry 4 clears bit 6 of its best on push
     - Not reached (as in r12).
   * - default 95, 96
     - L0 retire valid stuck at 1, L1 prune always wins
     - No port shows them (as in r12).
   * - default 108
     - L5 reader dropped on a stall
     - Not reached: the stall of the ring keys lands on child 0's five words,
       which hold no deciding edge. A stall of the fork's bank would show it.
   * - seed 2 16
     - L5 snoop timestamp bit 2
     - Not reached: needs a hit of a key four edges away while a path waits
       in the L5 ring.
   * - seed 2 17
     - leaf ring entry 2 never retires
     - Not reached: needs a leaf ring entry alive at its collect edge.
   * - seed 2 18, 30
     - oldest-entry search at L5 and L7
     - Timing only.
   * - seed 2 29
     - stale timestamp bit 0 of one stage
     - Not reached: the exact stale boundaries are tested at levels 2, 3, 4, 6
       and 7 only.
   * - seed 2 92, 100
     - the broadcast copies of L5 and L0 are never valid
     - 92 is timing only (L5 paths miss their prunes). 100 changes nothing at
       a port, since no hit reaches L0 in time.
   * - seed 2 98
     - L3 queue never full
     - Not reached: needs an L3 overflow.
   * - seed 2 99
     - L3 retire valid stuck at 1
     - No port shows it: a path's timestamp equals the retiring one only at
       its own collect edge, where the valid is 1 anyway.
   * - seed 2 101
     - L0 ring snoop never matches
     - No port shows it, as for the L0 snoop above.
   * - seed 3 6
     - the result bypass of the slot table is always taken
     - Not reached: needs a key collected below budget 38 whose slot result
       differs from the key collected at the same edge.
   * - seed 3 9, 28, 104
     - broadcast valid inverted at L5, or ignored by the L1 and L4 ring
       snoops
     - Not reached: needs a ring entry at L1 or L4 whose timestamp equals
       the last leaf read while no hit is broadcast (the top's root-ring
       case, at those levels), or an L5 path pruned by a stale hit.
   * - seed 3 22
     - budget bit 3 inverted in one stale age
     - Not reached: the exact stale boundaries at the budgets used do not
       fall on that stage.
   * - seed 3 92
     - L0 retire valid inverted
     - Not analysed to the end.
   * - seed 3 96
     - the L6 reader is not cleared by a stopped visit
     - Not reached: needs a stop at L6 followed by a word that decides.
   * - seed 3 97
     - L1 evaluate live through the collect edge
     - Not reached: needs a budget below the L1 evaluate's age.
   * - seed 3 101
     - the L4 edge check always wins
     - Timing only.
