Sheridan-ACL releases
=====================

Each release is a git tag, given here newest first with its commit and the
release run that signed it off.

Release 1.5
-----------

Tag ``v1.5`` on commit 531aa61 (run r43). The slice's queue and prune
registers are gated on their RTL enables by 108 clock gates a slice that
synthesis inserts, with a clock input buffer at the slice's clock pin, and
both levels are laid out again. A slice draws 40.08 mW and the strip 324.16
mW on the workload at TT (41.82 and 338.13 mW at 1.4.1). The benches, cases
and limits are those of 1.4.1. The sign-off command's release runs end
SIGNOFF PASS at both levels. The top's default mutant draw catches 17 of 20
in control logic, under the goal of 18, and five survivors on the new
enables can be seen at the ports by traffic that the locked benches do not
send. See ``runs/r40_register_power.rst``, ``runs/r41_register_gates.rst``,
``runs/r42_mutants.rst`` and ``runs/r43_release.rst``.

Release 1.4.1
-------------

Tag ``v1.4.1`` on commit 53149ec (run r39). The layouts of 1.4, with a
faster top bench (runs under 40 s inside the sign-off, no time note) and new
cases for the mutant survivors of 1.4: late-path cases in the slice's
holders run, and the top's snoops and limits runs. Every survivor of the
three draws at both levels is caught or has a written reason. The sign-off
command's release runs end SIGNOFF PASS at both levels. See
``runs/r39_release.rst``.

The release was built by ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout and an empty build folder. Its RTL, constraints and flow are
those of 1.4. The DEFs and netlists of both levels equal, byte for byte,
those of tag ``v1.4`` built on the same machine, and the GDS files equal them
record for record apart from the dates. Only the verification changed. The
top bench's runs take 33.1 s inside the release run, against 64 s in r36, so
the sign-off's bench check prints no time note at either level. Every mutant
survivor of 1.4 at three draws of both levels is now caught by a new case or
explained by a written reason, one of them by a proof. Both levels end
SIGNOFF PASS under the release bars with nothing pending, and every project
check passes on the same build.

Release 1.4
-----------

Tag ``v1.4`` on commit 3634eda (run r36). The 1.3.1 function in the tree's
RTL, both levels laid out again, the scan chains stitched in clock tree order
after the tree at both levels (scan-only hold buffers 1,722 to 30 a slice and
926 to 49 at the top), chain reports among the views, and the top's budget
constraints on the slice's own insertion. The sign-off command's release runs
end SIGNOFF PASS at both levels. See ``runs/r36_release.rst``.

Release 1.3.1
-------------

Tag ``v1.3.1`` on commit 4e22bf2 (run r33). A timed-out result carries the
action 0xFFFF and ``ID`` reads 0x41434C02, made as a metal-only ECO on the
1.3 base by the files kept under ``eco/``, which run at the tag. The sign-off command's release
runs end SIGNOFF PASS at the slice and at the ECO top. See
``runs/r33_release.rst``.

At the tags ``v1.3`` and ``v1.3.1`` the equivalence fault case of CI is the
older one, which stops before it changes a gate. The release runs do not
include that step.

Release 1.3
-----------

Tag ``v1.3`` on commit 08d645a (run r31). Spare cell clusters at both levels,
the revision field in the ID register (still 0x41434C01), the slice budgets
held by the top's flow, and testbenches that fail on an unknown result. The
function is that of 1.2. The sign-off command's release runs end SIGNOFF PASS
at both levels. See ``runs/r31_release.rst``.

Release 1.2
-----------

Tag ``v1.2`` on commit c7c6f49 (run r22). Each SRAM bank is clocked through
its own clock gate, the slice port budgets are split again, and new
four-state checks cover the gates. The slice draws 42.1 mW and the strip
340.4 mW on the workload at TT, 20% under 1.1. The sign-off command's release
runs end SIGNOFF PASS at both levels. See ``runs/r22_release.rst``.

Release 1.1
-----------

Tag ``v1.1`` on commit 7be9980 (run r20). The same layouts as 1.0, with an
SDC for each mode and corner among the hand-off views and the benches of r19.
The sign-off command's release runs end SIGNOFF PASS at the slice (29 checks)
and at the top (30 checks). See ``runs/r20_release.rst``.

Release 1.0
-----------

Tag ``v1.0`` on commit f39bd4f. Its figures come from ``make signoff`` at
908f219 (run r18), which differs only in ``runs/signoff.csv``. The sign-off
command's release runs end SIGNOFF PASS at the slice (29 checks) and at the
top (30 checks). See ``runs/r18_release.rst``.

Mutant survivors of 1.4.1
-------------------------

These survivors stay in release 1.4.1, each with its reason
(``runs/r38_mutants.rst``). Apart from the one proof, the reasons are
arguments from the RTL, not proofs.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw, mutant
     - Reason
   * - slice
     - default 19; seed 2 100, 101
     - Level 0 never holds a path while its own key's hit is broadcast
       (argument).
   * - slice
     - default 96; seed 2 26
     - Level 1 never prunes, since its paths carry a best of 0 and a bound of
       at least 1 (argument).
   * - slice
     - default 95; seed 2 99
     - A held timestamp meets the retire timestamp only when the retire is
       valid (argument).
   * - slice
     - seed 2 29
     - The oldest-entry pointer is one-hot (argument), and for every one-hot
       start the mutated pick is proved equal (``tools/equiv_pick.sh``).
   * - top
     - default 94; seed 2 91
     - No valid level-0 or level-1 path meets a broadcast of its own
       timestamp (argument).
   * - top
     - seed 2 3
     - Proved equal by a miter of the key ingress and tag store
       (``make -f flow/mutants.mk mutant-proofs``), with the open model
       checker after the equivalence checker gave no answer.
   * - top
     - seed 3 6
     - The unreset copy differs only in the cycle after a reset edge, and no
       field it changes is read before it is loaded again (argument).
   * - top
     - seed 3 90
     - A key that is not searched reaches no slice, so its merge is already a
       timeout (argument).

RTL changes
-----------

The RTL was frozen at commit 20b9169. It changed at 513b057 for the bank
clock gates, at 49ddfc7 for the revision field, and at 2adcb62 for the 1.3.1
function, which release 1.3.1 had made in metal. It changed at 160ce02 for
the enables of the queue and prune registers of release 1.5, whose function
at the ports is that of 1.4.1. It changed at 1c7cbac, where a visit that
stops hands its bank cycle to the queue head, so that keys within the rate
promise no longer time out, and at e181db7, where a lost-path flag that is
set in the cycle of its slot's clear stays set (run r44).
