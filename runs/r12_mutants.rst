r12 Mutants, third round
========================

The survivors of r07 were taken one by one: for each we worked out what it
changes at the ports under the specification, and added a case that shows it
where a case could. No run was added and no check was loosened. The new cases
go into existing runs, with two new table files written by their generators
from the model (``tests/cases/queues.py`` and ``tests/cases/slices.py``).

* Slice, run ``visit``: each deep key loses its path at level 2, 3, 4, 6 and 7
  in every one of the 32 slots, with traffic keys taking the other slots
  before its collect edge. ROOT_COUNT is 1, so the deep key is alone below the
  root, and it must time out.
* Slice, run ``stress``: fan keys alone and close together, writes that hold
  bank 6, 7 or 8 for a few cycles so that paths pile up in the queues, bursts
  of keys whose only rules have priority 1 or 2 to back up the root queue,
  and level-6 visits timed so that the reader goes stale in mid-visit.
* Top, run ``paths``: every slice holds the same tables below its own root
  edge, so a key's first chunk picks the one slice whose result decides it.
  Deep keys in every slot of every slice at levels 3 to 7, a race of a slow
  path against a fast hit one edge apart, ring keys whose queued paths must
  see the first path's hit, stale readers at levels 2 and 6, fan keys, writes
  that hold bank 4, 6 or 7 while a key's reader is in mid-visit there, and
  ROOT_COUNT 256.

Where a key must time out, the case says so exactly. Those boundaries follow
from the stale ages in the plan (age ``b - 3(9 - L)`` at stage ``L``), and the
first key of each sequence that crosses one was confirmed on the design.

.. list-table:: Mutants (sign-off draw, default seed)
   :header-rows: 1

   * - Level
     - All, caught
     - Control, caught
     - Bench time
   * - slice, r07
     - 21 of 30
     - 17 of 20
     - 0.4 s
   * - slice, now
     - 27 of 30
     - 17 of 20
     - 1.3 s
   * - top, r07
     - 17 of 30
     - 10 of 20
     - 14 to 20 s
   * - top, now
     - 26 of 30
     - 14 of 20
     - 18 to 22 s

The bars are 26 of 30 and 14 of 20, so the top meets them with nothing to
spare. The survivors that are left:

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Why no case catches it
   * - slice 20, top 94
     - the L0 evaluate ignores the hit broadcast
     - An L0 path is evaluated at age 13 at the latest and the key's own
       first leaf hit is broadcast at about edge 19, so no port shows it.
   * - slice 22
     - top bit of an L3 queued bound stuck at 1
     - It turns a prune into one read, which stops at the first word, so only
       one L3 bank cycle changes. No case made that cycle decide a timeout.
   * - slice 29
     - leaf queue entry 4 clears bit 6 of its best on push
     - A port could show it as a lower priority. It needs a hit with bit 6
       set followed by a rule just under it; the cases reached entry 4 with
       bit 6 set once. Not reached.
   * - slice 95 (control)
     - L0 retire valid stuck at 1
     - A path's timestamp equals the retiring one only at its own collect
       edge, where the valid is 1 anyway, so no port shows it.
   * - slice 96 (control)
     - L1 prune check always wins
     - At L1 the best is still 0 (paths go stale at age 14, hits arrive at
       19 or later), and every pushed path has a bound above 0, so no port
       shows it.
   * - slice 108 (control)
     - L5 reader dropped on a stall
     - A port could show it, but no table has a multi-word L5 node whose
       later word decides a result. Not reached.
   * - top 0, 22, 24
     - queue oldest pointer of one slice at L5, L7 and L4
     - They change the order of queued paths, which changes timing only.
   * - top 14
     - write data bit 48 of pair 0 stuck at 1, so slices 0 and 1 store even
       bounds as odd
     - A bound raised from p to p + 1 only costs extra reads, since nothing
       beneath it beats p. Timing only.
   * - top 90
     - the leaf visit always stops after one word
     - With rule lists in falling order the next word can never win, so this
       is equivalent on every valid table.
   * - top 91
     - the L4 edge check always wins
     - It adds children that the next level prunes. Timing only.
   * - top 102 (control)
     - L5 queue tail bit stuck at 0 in slice 2
     - A port would show it after five queued L5 paths, which no case makes.
       Not reached.
   * - top 106 (control)
     - an L1 head path never goes stale
     - It needs the L1 bank busy at exactly the stale age. Not reached.
   * - top 107 (control)
     - the L0 queue takes a hit's priority without its valid
     - It needs a backed-up root queue in slice 7 exactly 64 edges after that
       slice's last hit. Not reached.

The survivors marked "not reached" are weaknesses of the benches that remain.
Set 2 of ``tests/cases/slices.txt`` (stall keys with random picks) is written
by its generator but used by no case. It is kept because dropping it would
change every key drawn after it, and with them the counts above.
