r42 Mutants of release 1.5 at three draws
=========================================

The sign-off's mutant check ran on the 1.5 RTL (commit 160ce02, the locked
benches of 1.4.1) at the default draw, ``--seed 2`` and ``--seed 3`` for
both levels, each with ``--only mutants`` and a folder of its own; the
default draws are those of the record run r41. ``flow/checks/mutant_match.py``
matched each survivor with the same draw of release 1.4.1 (r38, r39) by
change and place. Every survivor was then worked through against the RTL and
the schedule. Where a survivor can be seen at the ports, a scratch case was
written with the model and run on the draw's netlist with and without the
mutant. Those scratch benches are copies of the locked benches with one run
added; they are not part of the project, which keeps its benches locked.

.. list-table:: Mutants caught (bars of the limits 26 of 30 and 14 of 20; goals of 1.5 at the default draw 28 and 18)
   :header-rows: 1

   * - Level, draw
     - All, 1.4.1
     - All, 1.5
     - Control, 1.4.1
     - Control, 1.5
     - Survivors, 1.5
   * - slice, default
     - 29 of 30
     - 28 of 30
     - 18 of 20
     - 18 of 20
     - 20, 31, 98, 99
   * - slice, seed 2
     - 28 of 30
     - 27 of 30
     - 17 of 20
     - 16 of 20
     - 7, 27, 30, 100, 101, 102, 104
   * - slice, seed 3
     - 30 of 30
     - 30 of 30
     - 20 of 20
     - 18 of 20
     - 92, 109
   * - top, default
     - 30 of 30
     - 30 of 30
     - 19 of 20
     - 17 of 20
     - 94, 105, 106
   * - top, seed 2
     - 29 of 30
     - 29 of 30
     - 19 of 20
     - 18 of 20
     - 3, 92, 106
   * - top, seed 3
     - 29 of 30
     - 30 of 30
     - 19 of 20
     - 17 of 20
     - 90, 96, 102

The limits' bars hold at every draw. The release goal of 18 of 20 in control
logic at the default draw is met by the slice and missed by the top (17 of
20): two of its three survivors sit on the new ring entry snoop enables.

Findings
--------

- Slice seed 2 mutant 7 was caught at 1.4.1 and survives at 1.5. The lost
  path flags now change only when their update enable is true, so the mutated
  set term acts only beside a stale level-5 reader, an overflow request or the
  clear of a set flag, and no locked run makes such a cycle visible. A
  scratch case shows it at the ports.
- Five survivors sit on the new enables and can be seen at the ports with
  traffic that the interface allows, but no locked run reaches them: slice
  seed 3 mutant 109 and top seed 2 mutant 106 (a lost-path flag update
  without its overflow request, at level 2), top seed 3 mutant 102 and top
  default mutants 105 and 106 (the snoop term of a ring entry's best enable
  at level 5 or at the leaf). Under the release rule these are misses. The
  design was not changed for them, and the benches stay locked.
- Two survivors outside the enables are new to their draws and can be
  seen at the ports: slice default 31 (the next-oldest search at level 2),
  seed 3 92 (a ring path's stale drop at level 1). They are bench gaps of
  the same kind.
- The other survivors hold by r38's arguments A to D, checked again on the
  1.5 RTL, by two new arguments (slice seed 2 104, top seed 2 92 and seed 3
  96) or by the proof of top seed 2 mutant 3, run again on this tree. The
  arguments are arguments, not proofs; a proof attempt for top 92 and 96
  gave no answer after 3,600 s.

Slice mutant survivors of release 1.5
-------------------------------------

Release 1.5 (commit 160ce02) puts enables on the slice's queue and prune
registers and is meant to keep the function at the ports of release 1.4.1.
The mutant check of the slice bench left 13 survivors at the three draws: 20, 31, 98 and
99 at the default draw, 7, 27, 30, 100, 101, 102 and 104 at ``--seed 2``, and
92 and 109 at ``--seed 3``. ``flow/checks/mutant_match.py`` matches eight of
them with survivors of release 1.4 that r38 answered, and seed 2 mutant 7 with
a mutant that 1.4.1 caught. The RTL and the slice bench did not change between
160ce02 and the checkout these runs used (2903759).

Below, cycle ``n`` of a key is the clock cycle after its slice edge ``n``, and
``h(L) = b - 3(9 - L)`` is the stale age of level ``L`` from r38 (section
"How late a path can be"). The head register and the ring see a path as stale
in cycle ``h(L)``, the reader in cycle ``h(L) + 1``, and the first hit of a
key is broadcast in cycle 19.

.. list-table:: Survivors at release 1.5
   :header-rows: 1
   :widths: 9 27 14 18 32

   * - Draw, mutant
     - Change and place
     - Matched
     - Verdict
     - Reason
   * - default 20
     - broadcast priority bit 4 inverted in the level-0 ``eval_best``
       multiplexer, ``acl_visit_control.sv:137``
     - r38 default 19
     - argument A
     - The multiplexer acts only with ``eval_valid``, when ``eval_ts`` holds
       the path read at the edge before, and level 0 never holds a path while
       its key's hit is broadcast.
   * - default 31
     - ``oldest[4]`` stuck at 0 in the OR chain of ``first_from`` for
       ``oldest_stay``, level 2, ``acl_fanout_queue.sv:74`` and ``:142``
     - new
     - observable, not reached by the locked bench
     - With entry 4 the oldest and a younger path wrapped to entry 0, the
       pointer jumps to entry 0. The scratch run ``order2`` times the fan key
       out.
   * - default 98
     - ``retire_valid`` stuck at 1 in ``selected_retire``, level 0,
       ``acl_visit_control.sv:67``
     - r38 default 95
     - argument C
     - The new enables take ``selected_ready``, which needs a valid selected
       path, and a valid path meets ``retire_ts`` only at its own retire.
   * - default 99
     - ``selected.bound > selected.best`` stuck at 1, level 1,
       ``acl_visit_control.sv:69``
     - r38 default 96
     - argument B
     - Level-1 paths still carry a best of 0 and a bound of at least 1.
   * - seed 2, 7
     - ``stale`` stuck at 1 in the set term of slot 30, level 5,
       ``acl_lost_flags.sv:30``, held by ``update`` (``:37``, ``:42``)
     - caught at 1.4.1 (seed 2 mutant 7)
     - observable, not reached by the locked bench (caught before by the
       ``reset`` run)
     - The flags now change only when ``update`` is true, so the term acts
       only beside a stale reader, an overflow request or a clear at level 5.
       The scratch run ``reader5`` shows it.
   * - seed 2, 27
     - ``stored_bound[2]`` of level-1 ring entry 1 stuck at 1,
       ``acl_fanout_queue.sv:180``
     - r38 seed 2, 26
     - argument B
     - The bound feeds only the level-1 prune compare, which passes for every
       bound of 1 or more.
   * - seed 2, 30
     - ``oldest[0]`` stuck at 0 in the OR chain of ``first_from`` for
       ``oldest_moved``, level 7, ``acl_fanout_queue.sv:74`` and ``:143``
     - r38 seed 2, 29
     - argument D, with the proof of the pick (run again on 1.5)
     - ``oldest`` is still one-hot, and ``tools/equiv_pick.sh`` proves the pick
       on the 1.5 file.
   * - seed 2, 100
     - ``stage_retire_valid[3]`` stuck at 1, ``acl_result_collect.sv:95``
     - r38 seed 2, 99
     - argument C
     - As for default 98 at level 3, and the level-3 timeout is read only
       two edges after a valid retire.
   * - seed 2, 101
     - level-0 copy of the broadcast valid stuck at 0,
       ``acl_leaf_stage.sv:150``
     - r38 seed 2, 100
     - argument A
     - Every level-0 use of the broadcast still needs a valid holder.
   * - seed 2, 102
     - ``entry_ts[i] == broadcast.ts`` stuck at 0 in the level-0
       ``snoop_hit``, ``acl_fanout_queue.sv:90``
     - r38 seed 2, 101
     - argument A
     - As for seed 2, 101.
   * - seed 2, 104
     - ``snoop_hit[4]`` stuck at 0 in the enable ``valid[i] && snoop_hit[i]``
       of ``entry_best``, level 3, ring entry 4, ``acl_fanout_queue.sv:195``
     - new, on a new enable
     - argument E
     - A level-3 ring path that is issued at all leaves the ring by cycle 18,
       before any broadcast of its key.
   * - seed 3, 92
     - ``|stale_hit`` stuck at 0 in ``stale_drop``, level 1,
       ``acl_fanout_queue.sv:94``
     - new
     - observable, not reached by the locked bench
     - A ring path goes stale without the head when a bypass has put a
       younger key's path in the head. The scratch run ``bypass1`` answers
       that key as a miss.
   * - seed 3, 109
     - ``push_request`` stuck at 0 in ``overflow_request``, level 2,
       ``acl_level_stage.sv:178`` (``update`` at ``acl_lost_flags.sv:37``)
     - new, on a new enable
     - observable, not reached by the locked bench (a miss)
     - A level-2 overflow alone no longer writes its flag. The scratch run
       ``full2`` answers the lost key as a miss.

Arguments A to D at 1.5
~~~~~~~~~~~~~~~~~~~~~~~

These are r38's arguments from the RTL (section "Survivors"), checked again
against the changes of 160ce02. They are arguments, not proofs, except for the
pick of argument D.

Argument A (level 0 never sees its own key's hit). The ages it rests on did
not change. At 1.5 the head's best takes a snoop only with ``head_valid``
(``acl_fanout_queue.sv:135``) and a ring entry's only with ``valid[i]``
(``:195``), so every level-0 snoop still acts through a valid holder. The
evaluate registers now load only on ``selected_ready``
(``acl_visit_control.sv:126`` to ``:132``). ``eval_best`` matters only with
``eval_valid`` (``acl_level_stage.sv:158`` to ``:164``, where the child token is
stored only on ``push_request``, which is ``eval_valid``), and then ``eval_ts``
is the path read at the edge before. So mutants default 20, seed 2 101 and
seed 2 102 still change nothing that a valid level-0 path uses.

Argument B (level 1 never prunes). Tokens still reach level 1 with a best of
0. A push that makes the head valid also loads it, because ``push_valid``
implies ``push_request`` (``head_load``, ``acl_fanout_queue.sv:130``), and a
ring entry loads its best with the push (``:193``). The reader now loads on
``selected_ready`` for a pruned path too (``acl_visit_control.sv:103`` to
``:109``), but it stays invalid then. The compare of default 99 and the bound
of seed 2 27 feed only ``selected_wins`` (``:69``) and the reader's copy of
the bound, so the prune check still passes for every valid level-1 path.

Argument C (no timestamp meets a retire that is not valid). At 1.5
``selected_retire`` also reaches the enables through ``selected_ready``
(``acl_visit_control.sv:70``), which needs a valid selected path, and every
other use is gated by a valid holder as before. The level-3 timeout register
(``acl_level_stage.sv:189``) is unchanged and reaches the collect only two
edges after a valid retire.

Argument D (the oldest pointer is one-hot). ``first_from`` and the ``oldest``
register did not change (``acl_fanout_queue.sv:65`` to ``:79`` and ``:151`` to
``:161``). ``tools/equiv_pick.sh`` reads the function from the 1.5 file, and
run again it gives exit 0 for mutant 30 (EQUIVALENT, certificate accepted) and
exit 1 for the cut chain.

Seed 2 mutant 7
~~~~~~~~~~~~~~~

The change acts on the set term of one slot (``stale_ts[5][5:1] == 30`` in the
draw's netlist). At 1.4.1 the flags were written in every cycle, so the
mutated term set flag 30 of level 5 in the two cycles out of 64 in which
``stale_ts`` of level 5 is 60 or 61. At budget 38 every key of slot 30 is in
flight in those cycles, at its own level-5 stale age, so every key of slot 30
timed out. The ``reset`` run was the first to see it. Run again on the 1.4.1 bench of the
draw, it fails on the four keys of slot 30 (taken at slice edges 380, 509, 572
and 636, all answered with a timeout).

At 1.5 the flags change only when ``update`` is true. With ``stale`` true the
mutated term equals the written one, so the mutant acts only in a cycle of
slot 30 with a stale level-5 reader, a level-5 overflow request or the clear
of a set level-5 flag. No locked run turns such a cycle into a result that the
bench rejects, and all 12 runs pass on the rebuilt bench of the draw.

It shows at the ports. Key B at timestamp 59 reads two-word nodes, and bank 5
is held from edge 18 to 27, as in the stale edges of the ``holders`` run, so
its level-5 reader goes stale in cycle 27. Key A at timestamp 61, two edges
later, misses at the root. In B's reader stale cycle ``stale_ts`` of level 5
is 60, ``reader_stale`` makes ``update`` true, and the mutant sets flag 30.
The design answers A as a miss and the mutant as a timeout. B times out in
both. The scratch run ``reader5`` takes B at every odd timestamp, and the
mutant fails on A of the round with B at 59 (taken at edge 2109).

Argument E (seed 2 mutant 104)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is an argument from the RTL, not a proof. A ring entry's best is read
only through ``ring_token`` (``acl_fanout_queue.sv:103``) when the entry is
taken into the head register. The head can issue the path from the next cycle
on, and it drops it as stale in cycle ``h(L)``, so a ring path that is issued
at all was taken in cycle ``h(L) - 2`` or earlier. At level 3 that is cycle
``b - 20``, which is 18 or less because the budget is clamped to 38.

A valid holder snoops only its own key's hit. Keys with equal timestamps are
64 edges apart under the interface (section "Slice ports"), every path of a
key is removed by its retire, and reset clears every holder and the
broadcast. Below budget 29 no hit is broadcast (interface, section "Search
budget"), and from 29 up every path reaches each level before its stale age
(r38, section "Why 91 and 94 cannot be reached"), so it is held there at most
up to that age. The first broadcast of a key is in cycle 19, so a level-3
entry can take a snoop only in cycles 19 and 20. It is then either taken in
that cycle, where ``ring_token`` takes the broadcast priority itself and the
path goes stale in the head one cycle later, or it goes stale in the ring.
The entry becomes valid again only with a push, which loads its best
(``:193``). So at levels 0 to 3 the snoop branch of ``entry_best`` never writes
a value that an issued path reads, and the mutant changes nothing at the
ports. From level 4 on (take by cycle 21 at budget 38) the branch can
matter.

In simulation the 12 locked runs on the RTL, with a monitor of every ring
entry, agree. No valid ring entry of levels 0 to 4 takes a snoop, while levels
5, 6 and 7 take 24, 25 and 248, of which 24, 25 and 91 are later taken into
the head.

No proof was run. The statement needs the ages of the whole slice, and r38's
runs of the whole queue at this size ended undecided.

Observable survivors
~~~~~~~~~~~~~~~~~~~~

Each scenario below keeps to the interface (keys at least two edges apart,
timestamps that follow the edges, budgets of 2 to 38) and holds a bank with
writes to its unused word 255, as the locked runs do. The design passes each
scratch run and the mutated netlist fails it.

Default mutant 31. With start bit 4 cut, ``first_from`` from entry 4 sees no
entry at or after the start and falls back to the lowest live entry. The
search of ``oldest_stay`` runs in every cycle without a take, so once entry 4
is the oldest and a younger path has wrapped to entry 0, the pointer moves to
entry 0 and the paths after it are served before entries 4 and 5. Argument D
does not carry over, because for start bit 0 the scan from the start and the
fall-back give the same entry. The ``order2`` run is the ring order case of
the ``holders`` run moved to level 2. The fan key puts six paths into level 2
while bank 2 is held to edge 11, the single key's path queues behind them, and
the fan key's last path is read at its limit of edge 17. In the round that
starts the fan at entry 4, the pointer moves to entry 0 while entries 4, 5
and 0 are valid, the single key's path in entry 3 is read before entries 4
and 5, and the fan key times out instead of missing. The single key's repeat
then finds the ring full and times out as well, and the next round starts at
entry 4 again. A copy of the RTL with the same cut at level 2 fails on the
same four keys as the netlist.

Seed 3 mutant 92. Only the head's stale drop now reaches the level-1 flags. A
ring entry can go stale while the head holds a younger key's path, because the
head is refilled from the push, past the ring, when the oldest entry is not
live (``bypass``, ``acl_fanout_queue.sv:115``). In ``bypass1`` at budget 31,
bank 1 is held from edge 4 to 12. Key O matches both root words and puts two
paths into level 1 (head and entry 0), key P two edges later puts one path
into entry 1, and key N two edges after P pushes its path in cycle 7 of O, in
which both of O's paths go stale. N takes the head, and in cycle 7 of P, P's
path goes stale in the ring while the head holds N. The design sets P's flag
and P times out. The mutant drops the path without a flag and answers P as a
miss, although its tables give a hit of priority 1800.

Seed 3 mutant 109. The level-2 ``update`` has lost its overflow request, so an
overflow is written only if a stale, reader stale or clear term is true in the
same cycle. The ``full2`` run is the full queue case of the ``holders`` run
moved to level 2. The fan key puts seven paths into level 2 (head and all six
ring entries) while bank 2 is held from edge 6 to 14, and in cycle 11 of the
fan key the single key's path arrives at the full queue with no stale term.
The design sets the flag and the single key times out. The mutant answers it
as a miss, although its tables give a hit of 1100. No locked run fills a
level-2 queue (the full queue rounds fill level 3 and the ring order rounds
level 5). The mutant sits on a new enable and is neither caught by the locked
bench nor shown unobservable, so it counts as a miss under the release rule.

Runs
~~~~

Each draw's bench was built again from ``bench0/build.log.cmd`` into this
folder (``build_draw.sh``), once with the locked bench and once with
``scratch_tb.sv``, the locked bench with the four scratch runs added.
``scratch_cases.py`` writes their tables and keys (``scratch.txt``) with the
model. ``run_locked.sh DRAW N`` runs the 12 locked runs with
``+signoff_mutant=N``, and ``run_scratch.sh`` runs the scratch cases.

.. list-table:: Runs and results
   :header-rows: 1
   :widths: 34 22 44

   * - Run
     - Bench and mutant
     - Result
   * - 12 locked runs
     - seed 2, mutants 7 and 150 (none)
     - every run ``BENCH PASS``
   * - 12 locked runs
     - default 31, seed 2 104, seed 3 92 and 109
     - every run ``BENCH PASS``
   * - ``reset`` on the 1.4.1 bench of seed 2
     - mutant 7
     - ``BENCH FAIL 4 errors``, the keys of slot 30
   * - ``reset`` on the 1.4.1 bench of seed 2
     - mutant 150
     - ``BENCH PASS``
   * - ``order2``, hold 6 to 11, six rounds
     - RTL, and default 150
     - ``BENCH PASS``
   * - ``order2``
     - default 31
     - ``BENCH FAIL 4 errors``, fan key and repeat of rounds 5 and 6
   * - ``reader5``, hold 18 to 27
     - RTL, and seed 2 150
     - ``BENCH PASS``
   * - ``reader5``
     - seed 2, 7
     - ``BENCH FAIL 1 errors``, key A at timestamp 61
   * - ``bypass1``, hold 4 to 12, two rounds
     - RTL, and seed 3 150
     - ``BENCH PASS``
   * - ``bypass1``
     - seed 3, 92
     - ``BENCH FAIL 2 errors``, key P of each round
   * - ``full2``, hold 6 to 14, two rounds
     - RTL, and seed 3 150
     - ``BENCH PASS``
   * - ``full2``
     - seed 3, 109
     - ``BENCH FAIL 2 errors``, the single key of each round
   * - ``tools/equiv_pick.sh`` on the 1.5 queue
     - seed 2, 30
     - mutated exit 0, cut exit 1
   * - 12 locked runs with the snoop monitor
     - RTL
     - every run ``BENCH PASS``, counts as in argument E

Not checked
~~~~~~~~~~~

Arguments A to E are arguments from the RTL. Only the pick of argument D is
proved, and no tool was run on argument E. The hold windows of the scratch
runs were placed by simulation on this RTL, as the locked runs' are, so a
change of the stage pipeline can move them off the edges that matter. The
locked runs never raise a level-4 ring entry's best by a snoop, although by
the count of argument E that branch can act there, so a mutant on it would
likely survive the slice bench.


Top mutant survivors of release 1.5
-----------------------------------

Release 1.5 (commit 160ce02) puts enables on the slice's queue and prune
registers and leaves the top RTL as it was at tag v1.4.1. The function at the
ports is meant to be that of 1.4.1. The sign-off's mutant check of the top, run
against the locked top bench at ``--seed 2`` and ``--seed 3`` on the 1.5 RTL,
left six survivors, and the default draw of the sign-off in
``build/signoff/acl_top/mutants`` left three more (section "Default draw").
``flow/checks/mutant_match.py`` pairs three of the nine with survivors of
1.4.1 (seed 2 mutant 3, seed 3 mutant 90 and default mutant 94). The other
six sit on the new enables, and four of them can be seen at the ports with
traffic that the interface allows. The RTL, bench and cases are those of
ccf63cc. Line numbers below are in that tree.

.. list-table:: Survivors of the top at seeds 2 and 3
   :header-rows: 1
   :widths: 8 28 14 16 34

   * - Draw, mutant
     - Change and place
     - Matched with 1.4.1
     - Verdict
     - Reason
   * - seed 2, 3
     - ``entry_valid[27]`` inverted in its hold, so the entry toggles while
       it is not written, ``acl_tag_store.sv:54``
     - seed 2, 3
     - proof
     - The key ingress and the tag store did not change, and r38's miter,
       run again on ccf63cc, ends ``Property proved`` after 1,333 s.
   * - seed 2, 92
     - ``head_valid && head_snoop`` stuck at 0 as the condition of the head's
       best update, level 1 of slice 4, ``acl_fanout_queue.sv:135``
     - not by the script, but same place and effect as seed 2, 91
     - argument
     - A valid level-1 head never sees a broadcast of its own timestamp, so
       the branch never acts (argument S below).
   * - seed 2, 106
     - ``overflow_request`` inverted in ``update`` of the lost flags, level 2
       of slice 6, ``acl_lost_flags.sv:37``
     - new
     - observable, not reached by the locked bench
     - A level-2 overflow sets its flag only if a stale term is true in the
       same cycle. The scratch case ``fan2`` answers the lost key as a miss.
   * - seed 3, 90
     - the searched bit of the tag leaving pair 3 stuck at 1,
       ``acl_station.sv:97``
     - seed 3, 90
     - argument
     - A key that is not searched reaches no slice, so its merge is
       incomplete and already a timeout. None of the files involved changed.
   * - seed 3, 96
     - ``valid[i] && snoop_hit[i]`` stuck at 0 in the best enable of ring
       entry 3, level 2 of slice 2, ``acl_fanout_queue.sv:195``
     - new, on a new enable
     - argument
     - A valid level-2 ring entry never sees a broadcast of its own
       timestamp, so the branch never acts (argument S below).
   * - seed 3, 102
     - ``valid[i] && snoop_hit[i]`` inverted in the best enable of ring
       entry 5 of the leaf queue of slice 1, ``acl_fanout_queue.sv:195``
     - new, on a new enable
     - observable, not reached by the locked bench
     - The entry takes the broadcast priority of other keys' rule words, and
       a path waiting there is pruned. The scratch case ``leafring`` answers
       it as a miss instead of a hit of 700.

By the release rule, seed 2 mutant 106 and seed 3 mutant 102 are misses of
the locked bench. Neither is caught by it, and both are shown at the ports, so
no proof or argument can stand for them. The cause is the same for both. No
locked run fills a level-2 queue of slice 6 in a cycle without a stale term,
and none holds a leaf ring path of slice 1 while another key's rule words
pass the broadcast register. The arguments for 92, 90 and 96 are arguments
from the RTL, not proofs.

The change texts give the slice and level but not the ring entry. The entry
of 96 and 102 was read from the draw's netlist, where the mutated term drives
the enable of one ``entry_best`` register only (``valid[3]`` of level 2 of
slice 2, and ``valid[5]`` of the leaf of slice 1).

Matched with 1.4.1
~~~~~~~~~~~~~~~~~~

The proof and arguments of 1.4.1 are those of run record r38, "Mutant
survivors of release 1.4 at three draws" (sections "Top: the limits run" and
"Why 91 and 94 cannot be reached").

Seed 2 mutant 3, proof. The mutation in the 1.5 netlist has the same form as
at 1.4.1 (the hold branch of ``entry_valid[27]`` XORed with the mutant
select), and ``tests/mutants/tag_store_27.sed`` describes it. The miter of r38
covers the key ingress and the tag store as ``acl_top`` joins them, and none
of its files changed after v1.4.1 (``git diff v1.4.1 HEAD`` lists only slice
files). We ran it again on ccf63cc with the steps of
``tests/mutants/prove.sh`` and a work folder of our own
(``prove_tag27.sh``). Every input is free, the clock gates are a latch and an
AND, and every register starts at 0. Property directed reachability answered
``Property proved. Time = 1332.77 sec`` on one core.

Seed 3 mutant 90, argument. The east output gives a timeout when the searched
bit is 0 or the merged result is a timeout (``acl_east_output.sv:41`` to
``:43``), and a merge with a missing group is a timeout
(``acl_result_merge.sv:19`` and ``:20``). A key that is not searched raises
no key valid (``acl_key_ingress.sv:70`` and ``:90``), so no slice takes it
(``acl_slice.sv:86`` to ``:92``). Each slice's ``res_valid`` follows
``key_taken`` by exactly 40 edges through the reset chain ``age_valid``
(``acl_result_collect.sv:58`` to ``:63``, ``:130``, ``:144``), so no slice
offers a result in that key's position, and the output is a timeout with or
without the searched bit. These files are unchanged since v1.4.1, and so is
r38's reasoning about a reset.

Argument S (seeds 2, 92 and 3, 96)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both mutants remove the snoop branch of a best register that now acts only
for a valid holder. For 92 the level-1 head register of slice 4 takes the
broadcast priority when it is valid, does not load and ``head_snoop`` is true
(``acl_fanout_queue.sv:130``, ``:135``, ``:84``). For 96 ring entry 3 of level
2 of slice 2 takes it when it is valid and ``snoop_hit[3]`` is true (``:195``,
``:90``). The push branch comes first, but it needs a free tail, and a valid
entry is never one (``:148``). So each mutant differs from the design only in
a cycle in which a valid holder at level 1 or 2 meets a valid broadcast of
its own timestamp. We show that such a cycle never comes, using r38's ages
(section "Why 91 and 94 cannot be reached"). Let the age of a path be the
slice edges since its key was taken, and ``b`` the budget.

* A path carries its key's timestamp from the root token on
  (``acl_slice.sv:164``, ``acl_level_stage.sv:163``). The key ingress counts ``clk`` edges
  (``acl_key_ingress.sv:61`` to ``:67``) and the slice's counter follows the
  keys (``acl_slice.sv:126``), so two keys with one timestamp are at least 64
  edges apart. A reset clears the counter, every queue and reader valid and
  the broadcast valid (``acl_leaf_stage.sv:150`` to ``:156``).
* The budget is clamped to 2 to 38 and changes only after 41 edges without a
  key (``acl_slice_registers.sv:38``, ``:48`` to ``:60``), when no key is in
  flight. A path lives at most to its retire at age ``b - 1``, so no path
  is older than 37 edges.
* Below budget 29 no hit is ever broadcast. A late path stays late at every
  level and reaches the leaf only in its retire cycle, where ``eval_live`` is
  0 (r38, section "How late a path can be").
* From budget 29 on, every path reaches each level before its stale age
  ``s(L) = b - 27 + 3L``, and the head and the ring drop it at that age
  (``acl_slice.sv:154`` to ``:159``, ``acl_fanout_queue.sv:83``, ``:89``).
  So a valid level-1 head holds a path of age 14 at most, and a valid level-2
  ring entry one of age 17 at most.
* A broadcast names the timestamp of the rule word just evaluated
  (``acl_leaf_stage.sv:130``, ``:158`` to ``:161``). A key's first rule word
  is evaluated at age 18 at the earliest, after eight levels and the leaf at
  two edges each, so its first valid broadcast comes at age 19.

A broadcast and a held path with equal timestamps therefore belong to one
key, and the broadcast comes at least two edges after the last age at which
a level-2 ring entry or a level-1 head can hold a path of that key. So neither branch ever acts, and neither mutant
changes a register of a reachable state.

Had the branch acted, it would have left a best too low. That loses only a
prune, but a lost prune can still reach the ports through time, as the
pruned ring case of r38 shows (a later key times out). The verdict therefore
rests on the branch never acting, not on a low best being harmless.

The 12 locked runs agree. A monitor on the RTL (``scratch_probe.svh``)
counted no cycle out of reset in which a valid level-1 head of any slice sees
its own timestamp broadcast, and none in which entry 3 of the level-2 ring of
slice 2 does. The level-2 rings are used (up to 144 cycles a slice in the
``timeouts`` run), but never while their key's hit is broadcast.

A proof was tried on one slice behind a timestamp counter
(``proof/slice_snoop.sv``). The counter starts at 0, counts every edge and is
cleared by the reset, and the slice is reset at the first edge. Its banks and
chunk stores give free read data, and the prune compares (``selected_wins``,
``edge_wins``, ``rule_wins``) are cut to free values. Freeing them only adds
behaviour, so a safety proof there holds for the slice. The outputs are the
two conditions above. Property directed reachability gave no answer on
either. Each run stopped at its limit of 3,600 s on one core, at frame 26
(92) and frame 36 (96), where a frame is half a clock cycle because of the
clock model. Bounded model checking of the same two outputs found no
violation in frames 0 to 44 (about 22 clock cycles, just past the first
broadcast of a key) and stopped in frame 45 at its limit of 1,500 s. The same setup with the level-7 ring snoop as its
output, which the design does reach, gives a counterexample by bounded model
checking at frame 43 after 6 s, so the setup can fail. None of this is a
proof, and 92 and 96 rest on argument S.

Observable on the new enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scenarios here and those of the default draw keep to the interface.
Keys are two edges apart, the budget is 38, and the tables are correct in the
sense of the interface description (section "Search tables"), with every node in falling order of bound, every bound the
highest priority beneath its edge, and every rule reached by one chain of
edges. The tables are loaded into the one slice under test, and the other
slices have ``ROOT_COUNT`` 0 and miss. ``scratch_cases.py`` writes them with
the model's compiler words and expected codes, and ``scratch_top_tb.sv`` is
the locked top bench with one run added, ``scratch``, which offers the keys of
the case file's schedule (``S`` lines) in passes, with 62 idle edges after
each pass. The design passes every case on the RTL and on each draw's netlist without a mutant
(``+signoff_mutant=150``), and each case fails only with its own mutant.
``leafsnoop`` and ``ring5`` were placed with their tables in slice 1, where
the monitor traces the queues, and run on the draw with the tables in the
mutated slice (``--group``).

Seed 2 mutant 106. ``update`` now reads ``stale || reader_stale ||
!overflow_request || ...`` (``acl_lost_flags.sv:37``). Where the overflow
request is 0 this is the 1.4.1 write, which changes nothing. Where it is 1 and
no stale, stale reader or clear of a set flag is true, the mutant holds the
flags and the design writes the overflow's flag (``:30``, ``:42`` and
``:43``). So a key that loses a path to a full level-2 queue in such a cycle
is not marked lost. In ``fan2`` key A matches the first root edge, whose
level-1 node has eight don't-care edges. The first leads to a level-2 node of
40 edges (priorities 2540 down to 2501) that A does not match, and the other
seven to chains with single rules of 2500 down to 2494. A's first level-2
path starts on the 40 words, and the other seven fill the head register and all
six ring entries. Key B, two edges later, matches the second root edge, a
chain to one rule of 2200, and pushes its only level-2 path into the full
queue while A's queued paths are still younger than their stale age. The
monitor shows ``update`` raised by the overflow request alone in that cycle.
The design marks B lost and answers a timeout. The mutant answers B as a miss
in every pass, although B's rule of 2200 matches it. A times out in both,
because its 40-word reader goes stale.

Seed 3 mutant 102. The inverted enable writes ``broadcast.prio`` into entry 5
in every cycle in which the entry is not pushed and does not snoop a hit of
its own key (``acl_fanout_queue.sv:193`` to ``:196``). The broadcast priority
register takes the priority of every rule word that the leaf evaluates, hit
or not (``acl_leaf_stage.sv:132`` to ``:139``, ``:158`` to ``:161``), so a
path waiting in entry 5 takes the priority of other keys' rule words as its
best, and when it is taken into the head (``:103``) the prune check drops it
if its bound is not above that (``acl_visit_control.sv:69``). In
``leafring`` three levels of two-way nodes on bit 15 of chunks 0 to 2 lead to
five subtrees. Key W's has a level-6 node of ten edges that W does not match,
and keys K1, K2, K3 and Z have chains to two-rule lists (3500 and 3490, 3400
and 3390, 3300 and 3290, 700 and 690). W, K1, K2, K3 and Z are offered two
edges apart. K1 to Z wait at level 6 behind W's ten-word visit and then reach
the leaf one edge apart. Each leaf visit reads two words, so K3 and Z wait in
the leaf ring, Z for two cycles, in which the broadcast priority is 3490 and
then 3400 (the second rule words of K1 and K2). Two ring pushes a pass move
the tail by two, so Z takes entry 5 in passes 3 and 6. The design answers Z
with a hit of 700 in every pass. The mutant takes Z into the head with a best
of 3490, prunes it and answers a miss in passes 3 and 6 (keys 14 and 29).

Not reached by the locked bench. The monitor counted, over the 12 locked runs
on the RTL, no cycle in which level 2 of slice 6 overflows without a stale
term, so the changed term of 106 never acts. The one locked case that fills
a queue on purpose (the fan keys of ``limits``) fills level 4. Entry 5 of slice 1's leaf ring is valid
in 4 cycles, all in the ``groups`` run, and in each of them the broadcast
priority equals the entry's best, so the mutated enable writes the value that
is already there. The leaf rings of the other runs are empty except for one
cycle in ``writes`` (slice 0), and the ``workload`` run never uses them.

Default draw
~~~~~~~~~~~~

The sign-off's default draw wrote ``build/signoff/acl_top/mutants/mutants.csv``
at 08:12 today (30 of 30 caught among all, 17 of 20 among the control
mutants). We read it against the 1.4.1 draw in
``rel141-build/signoff/acl_top/mutants`` and kept a copy of the draw's files
in ``default_draw/``, from which ``build_bench.sh default`` builds the scratch
bench.

.. list-table:: Survivors of the default draw
   :header-rows: 1
   :widths: 8 28 14 16 34

   * - Draw, mutant
     - Change and place
     - Matched with 1.4.1
     - Verdict
     - Reason
   * - default, 94
     - ``selected_snoop`` stuck at 0, level 0 of slice 0,
       ``acl_visit_control.sv:65``
     - default, 94
     - argument
     - Every use of the level-0 snoop needs a valid selected path, and a valid
       level-0 path never meets its own key's broadcast.
   * - default, 105
     - ``snoop_hit[0]`` stuck at 0 in the best enable of ring entry 0, level
       5 of slice 5, ``acl_fanout_queue.sv:195``
     - new, on a new enable
     - observable, not reached by the locked bench
     - A level-5 ring path keeps a best of 0 after its key's hit and is read
       instead of pruned. Its lower hit overwrites the key's result. The
       scratch case ``ring5`` answers 500 instead of 800.
   * - default, 106
     - ``snoop_hit[3]`` stuck at 0 in the best enable of ring entry 3 of the
       leaf queue of slice 0, ``acl_fanout_queue.sv:195``
     - new, on a new enable
     - observable, not reached by the locked bench
     - The same at the leaf. The scratch case ``leafsnoop`` answers 500
       instead of 800.

Default mutant 94, argument. This is r38's argument for the same mutant,
checked against the 1.5 visit control. ``selected_snoop`` (``:65``) feeds
``selected_best`` and ``selected_wins`` (``:66``, ``:69``). At 1.5 these reach
the read and prune decisions, the reader and the evaluate registers only
through ``selected_ready`` (``:70``, ``:72`` and ``:73``, ``:104`` and
``:105``, ``:127`` to ``:131``), which needs a valid selected path, or
through the reader's best update, which needs a valid reader (``:106`` and
``:107``). A valid level-0 path is at most 12 edges old (stale age 11, the
reader one edge later), and its key's first broadcast comes at age 19, so by
argument S the snoop is never true for a valid level-0 path.

Mutants 105 and 106 leave a best too low, and that can reach the ports
directly. The slot table takes every hit of a slot, not only a better one
(``acl_slot_table.sv:39``, ``:45`` to ``:58``), so a path that should have
been pruned and is read instead can hit a lower rule after its key's best one
and overwrite it. ``ring_token`` still takes the broadcast in the cycle of
the take (``acl_fanout_queue.sv:103``), so the mutated entry hands a low best
to the head only when it snoops its key's hit in an earlier cycle and is taken
later. At level 5 and at the leaf this is possible, because their stale ages
(26 and 35 at budget 38) lie after the first broadcast at age 19.

In ``ring5`` (slice 5) key Y forks at level 4 into four don't-care edges. F
(800) leads straight to its rule. S1 (700) leads to a level-5 node of ten
edges that Y does not match, each above a rule of its own. H (600) and S2
(500) lead to single rules. F is read at level 5 first, and S1's visit holds
the level-5 reader while H waits in the head and S2 in the ring. F's hit is
broadcast while S1 is still being read. The design raises S2's best to 800 in
the ring. The reader then prunes S1, H is pruned, and S2 is taken into the
head one cycle after the broadcast and pruned as well. With the mutant S2's
entry keeps a best of 0, S2 is read, its child reaches the leaf before the
stale ages of levels 6, 7 and 8, and its rule of 500 is written over Y's 800.
One ring push a pass puts S2 in entry 0 in passes 1 and 7, and the mutant
answers Y as ``11f40530`` instead of ``13200510`` there.

In ``leafsnoop`` (slice 0) key Z of ``leafring`` is replaced by key Y, whose
level-7 node has four don't-care edges to the rule lists 800, 700 and 690,
600, and 500. Behind K1 to K3, Y's four leaf paths arrive one edge apart, and
all four pass through the leaf ring. The first evaluates 800 while the second
is being read, and its broadcast comes while the third is in the head and the
fourth in the ring. The design raises the fourth path's best to 800 and prunes
it one cycle later. With the mutant it keeps 0, is read and hits 500 after
Y's 800. Five ring pushes a pass move the fourth path back one entry a pass,
so it takes entry 3 in passes 2 and 8, where the mutant answers Y as
``11f401b0`` instead of ``13200180``.

Not reached by the locked bench. The monitor counted, over the 12 locked runs
on the RTL, no take of a level-5 or leaf ring entry, in any slice, after the
entry had snooped its key's hit and without a snoop in the take cycle. So the
changed terms of 105 and 106 never reach a head in the locked bench, and both
are misses by the release rule. The scratch cases give 8 such takes each (one
a pass). The rest of the draw is caught, and the 12 locked runs on the
rebuilt bench of the draw pass with 105 and with 106, as in the sign-off.

Runs
~~~~

``build_bench.sh`` builds ``scratch_top_tb.sv`` on the RTL with the monitor
(``rtl``, kept as ``bench_rtl4``) and on each draw's netlist from its ``bench0/build.log.cmd``
(``2``, ``3``, ``default``). ``run_counts.sh`` runs the 12 locked runs and
the four cases on the RTL build, ``run_locked.sh DRAW N`` the 12 locked runs of a draw with
mutant ``N``. All runs use ``+verilator+seed+1 +verilator+rand+reset+1
+period_ns=1``, and the cases add ``+test=scratch +case=cases/NAME.txt
+passes=8 +pass_gap=62``.

.. list-table:: Runs and results
   :header-rows: 1
   :widths: 34 22 44

   * - Run
     - Bench and mutant
     - Result
   * - 12 locked runs, with the monitor
     - RTL
     - every run ``BENCH PASS``, counts as above
   * - 12 locked runs
     - seed 2, 106, and seed 3, 102
     - every run ``BENCH PASS``, as in the sign-off
   * - ``fan2``
     - RTL, and seed 2, 150
     - ``BENCH PASS`` (16 results, 16 timeouts)
   * - ``fan2``
     - seed 2, 106
     - ``BENCH FAIL 8 errors``, key B of every pass answered ``00000000``
       where a timeout is expected
   * - ``fan2``
     - seed 2, 92
     - ``BENCH PASS``
   * - ``leafring``
     - RTL, and seed 3, 150
     - ``BENCH PASS`` (40 results, no timeout)
   * - ``leafring``
     - seed 3, 102
     - ``BENCH FAIL 2 errors``, keys 14 and 29 answered ``00000000``
       instead of ``12bc0150``
   * - ``leafring``
     - seed 3, 96
     - ``BENCH PASS``
   * - ``ring5`` (slice 5)
     - default, 150, 106 and 94
     - ``BENCH PASS``
   * - ``ring5``
     - default, 105
     - ``BENCH FAIL 2 errors``, keys 0 and 6 answered ``11f40530`` instead of
       ``13200510``
   * - ``leafsnoop`` (slice 0)
     - default, 150, 105 and 94
     - ``BENCH PASS``
   * - ``leafsnoop``
     - default, 106
     - ``BENCH FAIL 2 errors``, keys 9 and 39 answered ``11f401b0`` instead
       of ``13200180``
   * - 12 locked runs
     - default, 105 and 106
     - every run ``BENCH PASS``
   * - ``prove_tag27.sh``
     - seed 2, 3
     - ``Property proved`` after 1,333 s, exit 0
   * - ``proof/``, PDR of the two conditions of argument S
     - seeds 2, 92 and 3, 96
     - no answer at 3,600 s (frames 26 and 36), exit 124. ``bmc3`` no violation in frames 0 to 44, stopped at 1,500 s
   * - ``proof/``, the same slice with a level-7 ring snoop as the output
     - the check that the setup can fail
     - PDR gave no answer at 1,800 s (frame 35). ``bmc3`` found the
       output asserted at frame 43 after 6 s

Not checked
~~~~~~~~~~~

Argument S and the arguments for seed 3 mutant 90 and default mutant 94 are
arguments from the RTL. The proof of argument S was tried and gave no
answer. The
scenarios were placed by simulation on this RTL, so a change of the stage
pipeline can move Z out of the leaf ring or B's push past A's stale age, and
the cases would then pass without showing anything. The scratch bench
differs from the locked bench only by the ``scratch`` run and its ``S``
lines, and the locked runs on it agree with the sign-off's verdicts for 106
and 102. It was not run for 3 and 90. The default draw was read from the
sign-off's folder at 08:12 while that run went on, so a later pass of the
sign-off that writes it again should be read against this section.
