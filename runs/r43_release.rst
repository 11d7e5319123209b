r43 Release 1.5: register clock gates in the slice
==================================================

Release 1.5 gates the slice's queue and prune registers on their RTL
enables (r40, r41, the plan's section "Register clock gates") and lays out
both levels again. The benches, their cases and the limits are those of
1.4.1, and ``signoff lock`` passes on them.

r43 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` at 531aa61,
from a clean checkout and an empty build folder, on 15 cores, started at
09:12 and ended at 10:51, 99 minutes (exit status 0). Both levels end SIGNOFF PASS:
acl_slice with 29 checks passed and acl_top with 30, nothing pending
(``runs/signoff/acl_slice_r43.txt``, ``runs/signoff/acl_top_r43.txt``). The
record check of each level found the figures that the record run r41 wrote
into ``runs/signoff.csv`` unchanged, and every project check of ``make
signoff`` passed on the same build, the gate placement and the four-state
gate enable checks among them. Neither bench check printed a time note.
Figures that involve an SRAM pin rest on the SRAMs' typical-only views and
are estimates, and so is every power figure.

The DEFs and the synthesized and final netlists of both levels equal, byte
for byte, those of the record run r41, which was built in the working
folder from the same commits.

::

   PASS  bench        15 of 15 items passed, 509 s
   PASS  power        3 of 3 items passed
   figures: ... power_mw=40.075 ... setup_slack_ns=0.052742 hold_slack_ns=0.007849
   SIGNOFF PASS acl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  bench        16 of 16 items passed, 641 s
   PASS  mutants      2 of 2 items passed, 2111 s
   figures: ... power_mw=324.16 ... setup_slack_ns=0.073457 hold_slack_ns=0.007315
   SIGNOFF PASS acl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Targets
-------

.. list-table:: Release 1.5 against 1.4.1
   :header-rows: 1

   * - Target
     - 1.4.1 (r39)
     - 1.5 (r43)
   * - Power at TT on the workload, at most 40.8 mW a slice and 330.0 mW the strip
     - 41.82 and 338.13 mW
     - 40.08 and 324.16 mW
   * - Setup at SS: slice, top, flat
     - +51.9, +92.9, +42.5 ps
     - +52.7, +73.5, +41.9 ps
   * - Clock gate enables at SS: bank gates, inserted gates
     - +66.6 ps, none
     - +71.8 ps, +78.9 ps
   * - Hold at FF in both modes: slice, top, flat
     - +10.1, +10.0, +10.1 ps
     - +7.8, +7.3, +7.5 ps
   * - Port registers within 50 ps of their clock's mean arrival
     - slice 21.2, top 14.4 ps
     - slice 31.6, top 21.2 ps
   * - Scan-only hold buffers at most 20% of r34 (344 and 185)
     - slice 30, top 49
     - slice 48, top 65
   * - Functional hold buffers (no limit)
     - slice 785, top 977
     - slice 1,334, top 1,471
   * - Latency, rate, readiness
     - 48 cycles, 500 lookups per us, 39 cycles
     - the same
   * - Cells after synthesis
     - 209,372
     - 199,060 (24,217 a slice)
   * - Spine bus segments, worst slack
     - +138.0 ps
     - +141.5 ps
   * - Outline, channels, layers, overflow, SLVT, spares, chain reports
     - met
     - met, the same outline
   * - Mutants at the default draw (goal 28 of 30 and 18 of 20)
     - slice 29 and 18, top 30 and 19
     - slice 28 and 18, top 30 and 17 (r42)
   * - Coverage
     - 100% at both levels
     - 100% at both levels

The goal of 18 of 20 control mutants at the default draw is missed at the
top. Two of its three survivors sit on the ring entries' snoop enables and
can be seen at the ports by traffic that the locked bench does not send
(r42).

Bench and gate simulation times
-------------------------------

After the release run and CI, on the quiet machine (load 0.2), the top
bench was built as the sign-off builds it and its twelve runs were run one at
a time, first with the 1.4.1 RTL and then with the 1.5 RTL, the bench being
the same locked file: 23.3 s and 25.0 s in all (paths 5.3 and 5.6 s, groups
3.5 and 3.7 s). The 25 s goal alone is met by 1.4.1 and reached by 1.5 with
no margin. Inside the release run neither bench check printed a time note.

What was not done
-----------------

- DRC was judged at the default draw only, as before.
- Gate simulation times of the top were not measured one run at a time on a
  quiet machine; the sign-off gives only the time at which each check ends
  (gatesim ended 721 s into the top's run).
- The design was not changed for any mutant, and the benches stayed locked,
  so the five observable survivors on the new enables stay as misses.
