r39 Release 1.4.1: the bench within its time, every survivor answered
======================================================================

Release 1.4.1 keeps the RTL, constraints and flow of release 1.4 and
changes the verification: the top bench is faster at its cause (r37), and
every mutant survivor of 1.4 at three draws of both levels has a case that
catches it or a written reason (r38).

r39 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8
LAYOUT_THREADS=12`` at 53149ec, from a clean checkout and an empty build
folder, on 15 cores, in 107 minutes (exit status 0). Both levels end
SIGNOFF PASS: acl_slice with 29 checks passed and acl_top with 30, nothing
pending (``runs/signoff/acl_slice_r39.txt``,
``runs/signoff/acl_top_r39.txt``). The record check of each level found the
figures of r35 in ``runs/signoff.csv`` unchanged, and every project check of
``make signoff`` passed on the same build: scan and reset netlist
simulations, the bank read probes, the bank gate checks, flat timing, the
bus plan, the strip targets, the written views, pin order, cell counts, the
spare check, the budget table, the gate enables, the chain reports and every
faults case. Figures that involve an SRAM pin rest on the SRAMs'
typical-only views and are estimates, and so is every power figure.

The layouts
-----------

The layouts are those of release 1.4. Tag ``v1.4`` was built on the same
machine with ``make all LAYOUT_THREADS=12`` before the release run, and the
two builds were compared file by file.

.. list-table:: r39 against tag v1.4, built on the same machine
   :header-rows: 1

   * - File
     - Slice
     - Top
   * - ``1_synth.v``, ``6_final.v``, ``6_final.def``
     - equal, byte for byte
     - equal, byte for byte
   * - ``6_final.gds``
     - equal, byte for byte
     - equal record for record, apart from the dates of the library and
       its structures

So every layout figure of 1.4 stands, and the sign-off found the same
figures (slice setup +51.9 ps at SS, hold +10.1 ps at FF, 41.824 mW; top
setup +92.9 ps, hold +10.0 ps, strip 338.13 mW).

Bench time
----------

.. list-table:: The sign-off's bench check (all runs of a level together)
   :header-rows: 1

   * - Level
     - 1.4 (r36)
     - 1.4.1 (r39)
   * - slice, 12 runs
     - 3.3 s (measured again here under load; r36 gave no note)
     - 5.3 s, no note
   * - top
     - 64 s for 10 runs, with the note "the runs took 64 s in all; over
       40 s makes gatesim and mutants slow"
     - 33.1 s for 12 runs, no note

The top's runs took 54.0 s one at a time on a quiet machine at 1.4. At the
release commit they took 31.6 s one at a time, under a load of 1 to 2 but on
a machine that ran the same binaries 30 to 50% slower than three hours
earlier, so the goal of 25 s alone is missed as measured (about 23 s scaled,
an estimate; r37). Gate simulation of the top took 245 s with the 1.4 bench
and 211 s with the new one, on the same netlists with six jobs.

Mutants
-------

.. list-table:: Mutants caught at the default draw in the release runs (bars 26 of 30 and 14 of 20)
   :header-rows: 1

   * - Level
     - 1.4 (r36)
     - 1.4.1 (r39)
     - Survivors in r39
   * - slice
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 19, 95, 96
   * - top
     - 28 of 30, 18 of 20
     - 30 of 30, 19 of 20
     - 94

The draws at ``--seed 2`` and ``--seed 3`` ran outside the release run on
the same commit (slice at 463c6c2, whose slice bench, cases and RTL equal
53149ec's). Their survivor tables, and the reason for each survivor that
stays, are in r38.

.. code-block:: text

   acl_slice
   PASS  mutants      2 of 2 items passed, 1246 s
           note: survivor 19 (all): rtl/slice/acl_visit_control.sv:127: g_level[0].u_stage.u_queue.broadcast[4] inverted in 'eval_snoop ? broadcast.prio : eval_best_held', in the logic of g_level[0].u_stage.u_visit.eval_best (Yosys's $mux, pin B, bit 4 of 12)
           note: survivor 95 (control): rtl/slice/acl_visit_control.sv:65: g_level[0].u_stage.u_queue.retire_valid stuck at 1 in 'retire_valid && selected.ts == retire_ts', in the logic of g_level[0].u_stage.u_visit.selected_retire
           note: survivor 96 (control): rtl/slice/acl_visit_control.sv:67: 'selected.bound > selected.best' stuck at 1, in the logic of g_level[1].u_stage.u_visit.selected_wins
   acl_top
   PASS  mutants      2 of 2 items passed, 1606 s
           note: survivor 94 (control): rtl/slice/acl_visit_control.sv:63: group[0].slice.g_level[0].u_stage.u_visit.selected_snoop stuck at 0

Not checked
-----------

DRC ran at the default draw of windows only. The top bench's 25 s goal
alone is not met as measured.
