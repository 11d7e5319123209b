r20 Release 1.1: per-corner constraints, more DRC draws and the new benches
===========================================================================

The layouts of both levels are those of release 1.0 (r18). This round
changed the hand-off constraints and the benches, ran the top's remaining
DRC draws, and then ran ``make signoff`` with ``SIGNOFF_FLAGS=--release``
from a clean checkout of 7be9980 and an empty build folder, so that the whole
sign-off of each level is also its release run.

Written constraints, one corner a session
-----------------------------------------

``make check-views`` failed in r18 on the top's written SDCs at SS, by up to
25 ps on the ``res_*`` ports. The port budgets count from a reference
register that the committed constraints pick as the one nearest the mean
clock arrival, and that register depends on the corner. The written file
had been made in one session with all three corners loaded, so it kept the
register nearest the mean over all corners together, while sign-off times
one corner a session and picks its own. We now write each mode's SDC once a
corner, in a session with only that corner's libraries (and the slice's view
of that corner at the top) and that corner's parasitics, as the Liberty views
already were. The files are ``acl_<level>_<mode>_<corner>.sdc``.

.. list-table:: ``make check-views``, widest gap over 513 (slice) and 569 (top) figures
   :header-rows: 1

   * - Case
     - r18, one file a mode
     - Now, one file a corner
   * - slice, func and shift, SS
     - 1.5 ps
     - 0.0 ps
   * - slice, func and shift, FF
     - 0.5 ps
     - 0.0 ps
   * - top, func and shift, SS
     - 25 ps, FAIL (96 figures over 10 ps)
     - 0.0 ps
   * - top, func and shift, FF
     - 4.2 ps
     - 0.0 ps

The first figures were measured on a copy of the r18 build, whose DEF, GDS
and Liberty views came out byte for byte the same when the views were made
again (commit 9767d2a). The views check also makes its own log folder now,
which a build without earlier checks lacked.

The machine's notes on partitions also warn that a driving cell on the clock
port is counted into every arc of ``write_timing_model``, and that the fast
view takes the slow clock-to-output when several corners are loaded. Both
were already handled: the Liberty views are written from the constraints
without their ``set_driving_cell`` lines, one corner a session. The slice's
clock-to-``res_hit`` arc reads 422, 290 and 215 ps at SS, TT and FF.

DRC beyond the sampled windows
------------------------------

The top's draws 3 and 5, stopped unfinished in r18, ran to the end on the
r18 build (``signoff run signoff/acl_top.toml --only drc --seed N -j 4``,
about 48 minutes each, side by side). Both pass. The top now has four draws
beside the default, as the slice does, and no draw of either level found a
marker of a judged rule.

.. list-table:: Top, judged markers and markers of unjudged rules by draw
   :header-rows: 1

   * - Draw
     - Judged
     - Unjudged (M1.S.2, LIG.S.4-5, V2.M3.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2, others)
   * - default (r18)
     - 0
     - 236,277 (13,931, 13,940, 59,414, 62,168, 42,469, 44,355)
   * - seed 2 (r18)
     - 0
     - 238,224 (13,483, 13,457, 62,095, 62,314, 43,239, 43,636)
   * - seed 3
     - 0
     - 234,575 (13,164, 13,198, 59,638, 62,127, 42,563, 43,885)
   * - seed 4 (r18)
     - 0
     - 231,898 (12,475, 12,528, 59,229, 61,756, 41,876, 44,034)
   * - seed 5
     - 0
     - 232,335 (12,674, 12,631, 58,371, 62,162, 43,225, 43,272)

The sign-off does not list which windows a draw took, so we told them apart
by the extent of the window outline layer (100/0) in each window's GDS, read
with KLayout's Python module outside the flow. Every draw gave 476 distinct
extents, and the five draws together 1,275 of the top's 2,376 windows
(54%). Two windows of the same extent would be counted once, so this is a
lower bound. The slice's five draws covered at least 101 of its 260 (r18).

Benches
-------

The benches of both levels gained the cases recorded in
`r19_slice_mutants.rst <r19_slice_mutants.rst>`_ and
`r19_top_mutants.rst <r19_top_mutants.rst>`_. The mutants of every draw in
those records ran on bench commits (52efb9e for the slice, 96f1f5c for the
top) whose benches, runs and case files are the same as at 7be9980 for the
level concerned; the other level's new case files are not read.

.. list-table:: Mutants, all and in control logic (bars 26 of 30 and 14 of 20)
   :header-rows: 1

   * - Level
     - Default draw
     - Seed 2
     - Seed 3
   * - slice, r18
     - 27, 17
     - 22, 15
     - 27, 15
   * - slice, now
     - 28, 18
     - 26, 16
     - 30, 20
   * - top, r18
     - 26, 17
     - 25, 14
     - 21, 13
   * - top, now
     - 28, 18
     - 28, 15
     - 26, 16

Both levels now meet the bars at all three draws with two in hand at the
default draw. The slice at seed 2 and the top at seed 3 are exactly at the
bar of 26, and the records give the reasons for their survivors. The top's
new run was first simulated on the r18 netlists (``--only gatesim``, 18 of
18 items, 137 s) before the whole sign-off.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--release`` ran at 7be9980 from a clean
checkout and an empty build folder, with 8 jobs, beside ``make ci`` in
another checkout. It took 48 minutes. The DEFs and netlists of both levels
came out byte for byte the same as r18's, and the GDS files the same record
for record apart from the dates in their headers, so the DRC draws above
stand for this build. The recorded figures of ``runs/signoff.csv`` (r18)
still held within the record check's 2%, so the file did not change.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under the release bars
     - Setup SS
     - Hold FF
     - Mutants (default draw)
     - Bench time
   * - slice
     - SIGNOFF PASS, 29 passed
     - +82.4 ps
     - +7.7 ps
     - 28 of 30, 18 of 20
     - 1.7 s
   * - top
     - SIGNOFF PASS, 30 passed
     - +93.0 ps
     - +8.2 ps
     - 28 of 30, 18 of 20
     - 32.4 s

The project's checks in the same run all passed: scan shift and four-state
reset on both netlists and on the RTL, the requirement probes and their
faults cases, flat timing (+71.4 ps setup at SS, +7.9 ps hold at FF, shift
+5.49 ns), the bus plan (the same report as r18, worst segment +165.4 ps),
the strip targets, the written constraints (eight cases, widest gap 0.0 ps),
the pin order, the cell counts (264,757 routed cells without taps and fill)
and every check's faults case.

The top's bench now takes 32.4 s of the 40 s that the sign-off allows for
all runs together, on a machine shared with the CI run, so little room is
left for more top cases.

The verdict lines are in ``runs/signoff/acl_slice_r20.txt`` and
``runs/signoff/acl_top_r20.txt``. Tag ``v1.1`` is on 7be9980.

``make ci`` passed 11 of 11 steps in 11 minutes at 46f1ff6, which adds only
the top's mutant record to 7be9980, from an empty build folder and an empty
HOME.
