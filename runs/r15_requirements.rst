r15 Latency, pruning and edge limits measured
=============================================

Four figures of the requirements had no measurement yet: the ready time of a
result without contention, the top's share of the latency, the one-cycle
reach of a leaf hit into the prune checks, and the limit of two edges examined
per level and key at full rate. We measured them in two ways.

* Sign-off's bench, at the ports only. New runs ``ready`` at both levels, and
  ``forked`` and ``prune`` in the slice, whose results are checked exactly.
  Sign-off also runs them on the synthesized and the final netlist of each
  level (gatesim). At the top, gatesim takes the top's netlist with the
  slices as RTL.
* Pin monitors (``make netsim-probes``), bound into the SRAM models and the
  slice module, whose names the netlists keep. They run the same benches in
  the simulator on the RTL, on the slice's final netlist, and on the top's
  final netlist with the slice's final netlist in all eight places.
  ``tests/netsim/bank_reads.py`` judges the logs against the model's visit
  rule. No RTL signal is used.

The tables come from ``tests/cases/ready.py`` and ``tests/cases/forked.py``.
The layouts are those of run r10 in the build folders. Runs at commit 4b649b2
(benches) and 2e20216 (monitors).

Ready time
----------

Every node of the ``ready`` tables has two edges, and a key takes the first or
the second at each level by its chunk. The key that takes the second edge at
every level and ends in a two-word rule list is the slowest search within the
two-edge limit. Nine keys (hits, misses at levels 0, 4 and 7) are offered
alone at budgets from 38 downward until none is answered. A key answered down
to budget ``b`` has its result final at slice edge ``b + 2``, and at the reset
budget of 38 the result reaches the receiver at edge 48, so the key's result
is ready ``b + 10`` cycles after the key.

::

    key 1 answered down to budget 29, ready after 39 cycles
    FIGURE lowest_budget 29
    FIGURE ready_cycles 39

All nine keys are answered down to 29 and none at 28, on the RTL and on the
synthesized and final netlists of both levels. The pin monitor shows why 29
is a floor for every key: the slowest key reads its second rule word at slice
edge 27, so its last word is evaluated by edge 28, and at budget 28 the stale
limit of level 0 (``b - 27``) already drops the root token of every key, a
root miss included. Below 29 the sweep therefore measures the stale rule and
not the search. The monitor also finds each key's reads at every level equal
to the visit rule's count.

Top share
---------

The top's monitor pairs each key at ``key_valid`` with the slices' key ports
and the result port by tag. Over 119 keys (952 slice visits) each key reaches
pair ``i`` exactly ``2 + i`` edges after it is taken, and the pair merge
samples the slice's result ``5 - i`` edges before the receiver samples the
result, so distribution, return and merging take 7 cycles for every slice.
The slice's own 41 cycles (slice edge 0 to the pair merge) make up the rest
of the 48.

Prune on the next cycle
-----------------------

In ``prune`` the key's path forks at level 7 or 6 into two matching edges with
0 to 3 non-matching words between them. The first leads to a rule of priority
3000, which is also the bound of every edge above the fork, and the second to
a rule of 2000. Once the winning rule word is read at edge ``r``, no path of
the key can win, so the check allows bank reads up to edge ``r + 1`` (the
issue in the cycle of the hit's evaluation) and none after.

::

    prune: key 0: winning rule read at slice edge 18, 1 reads on the next edge, 0 of 11 words pruned
    prune: key 3: winning rule read at slice edge 18, 1 reads on the next edge, 2 of 14 words pruned

No bank read follows edge ``r + 1`` for any of the eight keys. Five keys
still read a word on edge ``r + 1``, so paths were pending when the hit
landed, and eight words of the queued paths were never read.

Edges per level at full rate
----------------------------

In ``forked`` a forked key comes every 50 edges inside traffic of one key
every two edges. The forked key matches both edges of a level-1 node and
follows two single-edge chains to two rules, in words that no traffic key
reads. The monitor counts the reads of those words while each forked key is
in flight.

::

    forked: 16 forked keys, most reads by level 1 to 8: [2, 2, 2, 2, 2, 2, 2, 2]
    forked: root reads 800 for 400 keys, 2.00 a key

Root reads cannot be told apart by key, because every key reads the same root
node. The root has two words here, and the mean is exactly two.

Results
-------

.. list-table::
   :header-rows: 1

   * - Requirement
     - Measured
     - Runs
   * - Result ready within 40 cycles without contention
     - 39 cycles (budget 29), last rule word read at slice edge 27
     - bench and gatesim of both levels, monitors on RTL and netlists
   * - Distribution, return and merging at most 8 cycles
     - 7 cycles, ``2 + i`` out and ``5 - i`` back for pair ``i``
     - top monitor on RTL and on both netlists
   * - A hit reaches every prune check on the next cycle
     - no read after edge ``r + 1`` in 8 keys, 8 queued words pruned
     - slice bench and gatesim, slice monitor on RTL and netlist
   * - At most two edges per level per key at full rate
     - at most 2 reads at each level for 16 forked keys, 2.00 root reads a key
     - slice bench and gatesim, slice monitor on RTL and netlist

Sign-off with ``--only lock,design,bench`` passed at both levels (slice 14 of
14 bench items, top 12 of 12), and ``--only gatesim`` passed at both (slice 22
of 22, top 16 of 16, from three random starts and from all ones). The top's
bench now spends 26.5 s of its 40 s in simulation, against 20.8 s before.
Each new check failed on the wrong limits of ``tests/cases/probe_faults.txt``
(``make netsim-probe-faults``): searches ending by slice edge 27, one read a level, no
read after the hit's own edge, a top share of 6, a promised budget of 28 at
the slice and a promised ready time of 38 at the top.

Not covered
-----------

* The ready time is inferred from the lowest budget, because a result always
  leaves at edge 48. It rests on the specification's schedule, and the sweep
  cannot resolve searches shorter than the stale floor of 29.
* The monitors count bank reads, which include a read that is issued and then
  squashed. In these tables none was, so the counts equal the visit rule's.
* In ``forked`` the traffic did not delay the second path, so it was read in
  full and not pruned. That run shows the limit kept at full rate, while
  ``prune`` shows the pruning, with keys alone.
* The simulations use the cells without delay and the SRAM models at their
  pins. Timing at 1.0 GHz is judged by sign-off, on SRAM views that are
  typical only, so those slacks are estimates.
* Coverage, mutants and the other sign-off groups were not run again.
