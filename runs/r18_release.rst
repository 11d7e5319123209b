r18 Release 1.0: whole sign-off of the final layouts
====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 908f219 in a clean
checkout with an empty build folder. It built both levels to GDS (slice in
about 3 minutes, top in about 2), ran the sign-off command whole on each and
then the project's checks across the levels. The whole run took 48 minutes.
A first run at 41e7324 was stopped after the slice had passed, because the
top's electrical check failed: ``rst_n`` and ``apb_pwdata[11]`` met logic
with no buffer between. Timing-driven placement had put buffers of its own
on those port nets, ``buffer_ports`` passed over ports that already drove a
buffer, and later repair joined logic to the port net beside it. The flow
now removes placement's buffers on port nets before every port gets its own
buffer, and keeps the port nets from repair (908f219). With that placement
the reserve of 0.15 on M4, M6 and M7 of r17 left one track over at station
2, so it is 0.10 now. The run was then made again from an empty build
folder.

The figures that ``--record`` wrote are committed in ``runs/signoff.csv``
(f39bd4f), which is the only change between the two commits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - Setup slack, SS
     - +82.4 ps
     - +93.0 ps
   * - Hold slack, FF
     - +7.7 ps
     - +8.2 ps
   * - Port registers from the mean clock arrival
     - 15.7 ps
     - 17.4 ps
   * - Static IR drop, TT
     - 0.46%
     - 1.19%
   * - Power, workload at TT
     - 52.7 mW
     - 425.1 mW, slices included
   * - Mutants, all and control (default draw)
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - Outline
     - 250.992 x 97.2 um, 24,396 um2
     - 1,078.7 x 214.65 um, 231,544 um2
   * - Global-route overflow, detailed-route violations
     - 0, 0
     - 0, 0

Worst paths in functional mode, from the sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - Level, check
     - Slack
     - Path
   * - slice, setup at SS
     - +82.4 ps
     - ``g_level[7].u_stage.u_queue.g_entry[2].stored_ts[4]`` to ``g_level[7].u_stage.u_queue.head_token[25]``
   * - slice, hold at FF
     - +7.7 ps
     - ``u_leaf.u_queue.g_entry[2].stored_bound[4]`` to ``u_leaf.u_queue.g_entry[0].stored_bound[4]`` (scan input)
   * - top, setup at SS
     - +93.0 ps
     - ``key_data[115]`` to ``ingress.bus_key_data[115]``
   * - top, hold at FF
     - +8.2 ps
     - ``key_data[30]`` to ``ingress.bus_key_data[30]``

Checks across the levels on the same build, all passed:

* flat timing with both netlists and their extracted parasitics: setup
  +71.4 ps at SS and hold +7.9 ps at FF in functional mode, +5.49 ns setup
  in shift mode, where the slice's own paths bind;
* the bus plan: 98% to 99% of each bus's horizontal wire on M4 and M6, every
  segment positive, the worst +165.4 ps (scan, slice 7 to the east end);
* scan shift through every chain and four-state reset at both levels, and
  the pin monitors of r15 on the RTL and on the final netlists;
* the strip's targets (outline 5.025:1, channels 8.21 um, SLVT 0% of
  264,757 cells) and the pin order against ``doc/pin_order_*.csv``;
* cell counts: 264,757 routed cells without taps and fill (31,648 a slice,
  11,573 at the top), 209,580 after synthesis;
* every check's faults case.

One check failed: ``make check-views`` on the top's written SDCs at SS in
both modes, with 96 differences of up to 25 ps on the ``res_*`` ports. The
written SDC keeps one reference register for the port budgets at every
corner, while the sign-off picks the register nearest the mean clock arrival
at each corner. The make run stopped there, and the checks after it were run
again with ``make -k`` on the same build, all passing. The failure stays in
``make signoff`` and is listed in the README as open.

DRC beyond the sampled windows
------------------------------

The deck judges a sample of windows, 52 of the slice's 260 and 476 of the
top's 2,376. The drc group ran again on these layouts with ``--seed`` 2, 3, 4
and 5 in the slice (on a build of 41e7324, whose slice is byte for byte the
same DEF and netlist) and with ``--seed`` 2 and 4 at the top. The top's draws
3 and 5 were started but stopped unfinished when the session's time ran out,
because a top draw takes 95 to 100 minutes beside other runs, so the top has
two more draws, not four. No marker of a judged rule was found in any draw
that ran. Markers of the rules that stock blocks break too are not
judged; their counts are kept for comparison.

.. list-table:: Slice, judged markers and markers of unjudged rules by draw
   :header-rows: 1

   * - Draw
     - Judged
     - Unjudged (M1.S.2, LIG.S.4-5, V2.M3.AUX.2, M4.S.5, others)
   * - default
     - 0
     - 20,608 (3,371, 3,352, 12,610, 928, 347)
   * - seed 2
     - 0
     - 17,521 (3,061, 3,054, 10,557, 705, 144)
   * - seed 3
     - 0
     - 19,479 (3,203, 3,202, 11,809, 751, 514)
   * - seed 4
     - 0
     - 19,983 (3,276, 3,270, 12,542, 738, 157)
   * - seed 5
     - 0
     - 20,005 (3,428, 3,421, 12,236, 747, 173)

.. list-table:: Top, judged markers and markers of unjudged rules by draw
   :header-rows: 1

   * - Draw
     - Judged
     - Unjudged (M1.S.2, LIG.S.4-5, V2.M3.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2, others)
   * - default
     - 0
     - 236,277 (13,931, 13,940, 59,414, 62,168, 42,469, 44,355)
   * - seed 2
     - 0
     - 238,224 (13,483, 13,457, 62,095, 62,314, 43,239, 43,636)
   * - seed 4
     - 0
     - 231,898 (12,475, 12,528, 59,229, 61,756, 41,876, 44,034)
   * - seeds 3 and 5
     - not run to the end
     -

The sign-off does not list which windows a draw took. Told apart afterwards
by the extent of their shapes, counted outside the flow, the five slice
draws covered at least 101 distinct windows of 260. That count is a lower
bound, because windows of the same extent by that measure are merged, and
the measure could not tell the top's windows apart, so the top's coverage
was not counted.

Release runs
------------

``signoff run --release`` ran on each level at f39bd4f, on the same build,
with ``--out`` folders of their own. Its bars hold that nothing may be open,
and the record check now compares the run's figures with
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - slice
     - SIGNOFF PASS, 29 passed (record and goals included)
     - 11 minutes
   * - top
     - SIGNOFF PASS, 30 passed (levels, record and goals included)
     - 40 minutes

The verdict lines are kept in ``runs/signoff/acl_slice_r18.txt`` and
``runs/signoff/acl_top_r18.txt`` for ``make signoff``, and in
``runs/signoff/acl_slice_r18_release.txt`` and
``runs/signoff/acl_top_r18_release.txt`` for the release runs. The tag
``v1.0`` is on f39bd4f.
