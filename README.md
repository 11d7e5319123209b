# Sheridan-ACL

Sheridan-ACL is the ternary-trie ACL lookup engine of one ingress pipe of a
1.2 Tb/s access switch. It takes a 128-bit key every second cycle at 1.0 GHz
and answers each key exactly 48 cycles later with the best of up to 2,048
ternary rules. Eight hardened slices, one per group of 256 rules, stand in four
mirrored pairs along a central spine. A thin top level distributes the keys,
merges the results by priority and loads the tables from APB. It is built in
ASAP7 with 72 SRAMs.

![Routed strip: eight slices in four mirrored pairs along the spine, key and APB entering on the west edge, results leaving on the east edge](runs/top_final.png)

## Status

Release 1.4.1 is built from commit 53149ec, from a clean checkout and an
empty build folder, by `make signoff SIGNOFF_FLAGS=--release` (run r39).
Its RTL, constraints and flow are those of release 1.4, and its layouts are
the layouts of 1.4: the DEFs and netlists of both levels equal, byte for
byte, those of tag `v1.4` built on the same machine, and the GDS files equal
them record for record apart from the dates. What changed is the
verification. The top bench's runs take 33.1 s inside the release run, where
they took 64 s in r36, so the sign-off's bench check prints no time note at
either level. Every mutant survivor of release 1.4 at three draws of both
levels is now either caught by a new case or explained by a written reason,
one of them by a proof. Both levels end SIGNOFF PASS under the release bars,
with nothing pending, and every project check passes on the same build.
Figures that involve an SRAM pin rest on the SRAMs' typical-only views
(derated by 10% at SS and FF), so they are estimates, and so is every power
figure of the banks.

| Target | Release 1.4 (r36, commit 3634eda) | Release 1.4.1 (r39, commit 53149ec) |
| --- | --- | --- |
| Power on the workload at TT, at most 41.83 mW a slice and 338.31 mW for the strip | slice 41.82 mW, strip 338.13 mW | the same |
| 1.0 GHz at SS (0.63 V, 100 C), 5% OCV, 30 ps setup uncertainty | slice +51.9 ps, top +92.9 ps, flat +42.5 ps; bank gate enables +66.6 ps | the same |
| Hold at FF, 10 ps uncertainty, in both modes | slice +10.1 ps, top +10.0 ps, flat +10.1 ps | the same |
| Shift-mode hold at FF | slice +10.1 ps, top +10.0 ps, flat +10.1 ps | the same |
| Scan shift at 100 MHz | slice +5.65 ns, top +5.31 ns, flat +5.28 ns; every chain shifts in simulation | the same |
| Hold buffers: scan inputs only / functional only / both (`make hold-buffers`) | slice 30 / 785 / 0, top 49 / 977 / 0 | the same |
| Scan-only hold buffers at most 20% of r34 (slice 1,722, top 926) | slice 30 (1.7%), top 49 (5.3%) | the same |
| Slice port budgets met by the slice alone and by the top | keys 306.9 of 450 ps, results 538.1 of 650 ps, every group within budget | the same |
| Each result exactly 48 cycles after its key | 48 in every bench run, RTL and both netlists | the same |
| One key every two cycles (500 M lookups/s) | 500.0 lookups per us in the workload run | the same |
| Without contention, a result ready within 40 cycles | 39 cycles, lowest search budget 29 | the same |
| Key input 450 ps, result output 500 ps, APB 2.0 ns | met in the top's sign-off timing | the same |
| Clock arrival of port registers within 50 ps of the mean | slice 21.2 ps, top 14.4 ps | the same |
| Static IR drop 3% per rail (1% slice, 2% top) | slice 0.21%, top 0.94% | the same |
| SLVT at most 25% of cells | 0% | the same |
| Slice utilization 52%, outline 251.0 x 97.2 um | 51.80% (spares 0.18%), the same outline | the same |
| 5:1 strip, channels of at most 10 um | 1,078.7 x 214.65 um (5.025:1), channels 8.21 um | the same |
| Slices route to M5, the top to M7, power on M8 and M9 | as built, checked by sign-off and `make check-targets` | the same |
| No global-route overflow before detailed routing | 0 tracks at both levels | the same |
| Spine buses on M4 and M6 (DR-11), positive slack on every segment | 93% to 100% on M4 and M6 for keys, writes, tags and results, 63% for the four scan wires from the west edge to slice 0; worst segment +138.0 ps | the same |
| About 210,000 cells: 25,000 a slice and 10,000 at the top | 209,372 after synthesis; routed 29,134 a slice and 10,619 at the top without taps and spares (32,937 and 19,516 with taps) | the same |
| Cell area | slice 5,787.5 um2, top 1,681.7 um2 | the same |
| Spare cells for changes in metal | 3,236 free and unchanged in both final layouts (`make check-spares`) | the same |
| Chain report among the hand-off views | both levels: ports, length, flops in shift order, parity of inversions | the same |
| 72 SRAMs | 72, each behind its own clock gate | the same |
| Mutants: 26 of 30, and 14 of 20 in control logic | default draw: slice 28 and 18, top 28 and 18; seed 2: slice 27 and 17, top 28 and 15; seed 3: slice 30 and 20, top 28 and 17 (r38) | default draw: slice 29 and 18, top 30 and 19; seed 2: slice 28 and 17, top 29 and 19; seed 3: slice 30 and 20, top 29 and 19 |
| Line and branch coverage 90% | 100% and 100% at both levels | the same |
| Bench runs together under 40 s (the design description), goal 25 s alone | top 54.0 s alone, 64 s in the release run with a time note; slice 3.3 s | top 33.1 s for twelve runs in the release run with no note, 31.6 s one at a time afterwards (goal 25 s missed as measured); slice 5.3 s in the release run |

Closed: synthesis, scan with chains in clock tree order, floorplan with
spare cells, power grid, placement, clock trees with the bank clock gates,
routing with no global-route overflow, GDS, LVS, DRC of both levels at the
sampled windows, timing and electrical checks at all corners in both modes,
IR drop, power, equivalence, crossings, gate simulation, coverage, mutants,
flat timing, the bus plan, the slice budgets held by both flows with the
slice's insertion taken from its own layout, the written constraints of each
corner, the floorplan targets, the spare check, the chain reports, the
requirement monitors, and the bench time of both levels.

Mutant survivors that stay, each with its reason
([runs/r38_mutants.rst](runs/r38_mutants.rst)). The reasons other than the
one proof are arguments from the RTL, not proofs.

| Level | Draw, mutant | Reason |
| --- | --- | --- |
| slice | default 19; seed 2 100, 101 | level 0 never holds a path while its own key's hit is broadcast (argument) |
| slice | default 96; seed 2 26 | level 1 never prunes, since its paths carry a best of 0 and a bound of at least 1 (argument) |
| slice | default 95; seed 2 99 | a held timestamp meets the retire timestamp only when the retire is valid (argument) |
| slice | seed 2 29 | the oldest-entry pointer is one-hot (argument), and for every one-hot start the mutated pick is proved equal (`tools/equiv_pick.sh`) |
| top | default 94; seed 2 91 | no valid level-0 or level-1 path meets a broadcast of its own timestamp (argument) |
| top | seed 2 3 | proved equal by a miter of the key ingress and tag store (`make -f flow/mutants.mk mutant-proofs`), with the open model checker after the equivalence checker gave no answer |
| top | seed 3 6 | the unreset copy differs only in the cycle after a reset edge, and no field it changes is read before it is loaded again (argument) |
| top | seed 3 90 | a key that is not searched reaches no slice, so its merge is already a timeout (argument) |

Open:

- DRC is sampled (52 of the slice's 260 windows and 476 of the top's 2,376
  at each draw), so windows that no draw met were never judged. Release
  1.4.1 was judged at the default draw only.
- The top's bench runs took 31.6 s one at a time after the release run,
  above the goal of 25 s alone, on a machine that then ran the same
  binaries 30 to 50% slower than earlier in the day (about 23 s scaled, an
  estimate). Inside the release run they took 33.1 s, under the 40 s of
  the design description, with no time note.
- Several new cases stand one or a few edges from a stale age or rely on
  one measured delay (the stall key of the limits run), so a change of the
  stage pipeline or of the bench's clocking can move them off their
  mutants while they still pass. Seed 3 mutant 4 showed this once: the
  faster bench moved the budget run's timestamps, and it is now caught by
  the limits and groups runs.
- The interface does not say that below budget 29 every key that needs a
  leaf times out.
- The top's chains 4 and 5 end on data registers, so `scan_out[4]` and
  `scan_out[5]` are unknown after reset until the first shift, as in 1.3.
- Flat setup at SS is +42.5 ps and the top's port register spread
  14.4 ps, as in 1.4; both stay inside their limits.
- The queue and prune registers are still clocked freely (0.94 and 0.45 mW
  a slice). A scratch build with their clock gates made the top bench 1.8
  times slower, because each gate is a clock domain of its own in the
  simulator. Enables in the RTL with clock gates inserted by synthesis
  would avoid that ([runs/r37_bench_time.rst](runs/r37_bench_time.rst)).
- Of the 1,110 cells that the slice lost between 1.2 and 1.3, the hold
  buffer classification accounts for 902 (741 scan-only, 161 functional) and
  the tree for 130; the other 78 were not classified
  ([runs/r34_hold_buffers.rst](runs/r34_hold_buffers.rst)).

CI: `.ci/run` (which installs what it uses and calls the test command
`make ci`) passed all 13 of its steps in 879 s (15 minutes) on 15 cores,
from an empty build folder and an empty HOME, at commit 9885228, beside the
release run's DRC. Later commits change only the run records and this
README. The steps run side by side; the longest is the top's bench, mutants
and coverage, 869 s (1,199 s at 1.4). At the tags `v1.3` and `v1.3.1` the
equivalence fault case of CI is the older one, which stops before it
changes a gate; the release runs do not include that step.

The RTL was frozen at commit 20b9169. It changed at 513b057 for the bank
clock gates, at 49ddfc7 for the revision field, and at 2adcb62 for the
1.3.1 function, which release 1.3.1 had made in metal.

Run records are in [runs/](runs/runs.rst), with the last verdicts in
`runs/signoff/`.

## Releases

- 1.4.1, tag `v1.4.1` on commit 53149ec (run r39). The layouts of 1.4,
  with a faster top bench (runs under 40 s inside the sign-off, no time
  note) and new cases for the mutant survivors of 1.4: late-path cases in
  the slice's holders run, and the top's snoops and limits runs. Every
  survivor of the three draws at both levels is caught or has a written
  reason. The sign-off command's release runs end SIGNOFF PASS at both
  levels. See [runs/r39_release.rst](runs/r39_release.rst).

- 1.4, tag `v1.4` on commit 3634eda (run r36). The 1.3.1 function in the
  tree's RTL, both levels laid out again, the scan chains stitched in clock
  tree order after the tree at both levels (scan-only hold buffers 1,722 to
  30 a slice and 926 to 49 at the top), chain reports among the views, and
  the top's budget constraints on the slice's own insertion. The sign-off
  command's release runs end SIGNOFF PASS at both levels. See
  [runs/r36_release.rst](runs/r36_release.rst).

- 1.3.1, tag `v1.3.1` on commit 4e22bf2 (run r33). A timed-out result
  carries the action 0xFFFF and `ID` reads 0x41434C02, made as a metal-only
  ECO on the 1.3 base (`eco/`, `flow/scripts/top_metal_eco.tcl`,
  `signoff/acl_top_eco.toml`, all at the tag). The sign-off command's release runs end
  SIGNOFF PASS at the slice and at the ECO top. See
  [runs/r33_release.rst](runs/r33_release.rst).

- 1.3, tag `v1.3` on commit 08d645a (run r31). Spare cell clusters at both
  levels, the revision field in the ID register (still 0x41434C01), the
  slice budgets held by the top's flow, and testbenches that fail on an
  unknown result. The function is that of 1.2. The sign-off command's
  release runs end SIGNOFF PASS at both levels. See
  [runs/r31_release.rst](runs/r31_release.rst).

- 1.2, tag `v1.2` on commit c7c6f49 (run r22). Each SRAM bank is clocked
  through its own clock gate, the slice port budgets are split again, and
  new four-state checks cover the gates. The slice draws 42.1 mW and the
  strip 340.4 mW on the workload at TT, 20% under 1.1. The sign-off
  command's release runs end SIGNOFF PASS at both levels. See
  [runs/r22_release.rst](runs/r22_release.rst).
- 1.1, tag `v1.1` on commit 7be9980 (run r20). The same layouts as 1.0, with
  an SDC for each mode and corner among the hand-off views and the benches of
  r19. The sign-off command's release runs end SIGNOFF PASS at the slice (29
  checks) and at the top (30 checks). See
  [runs/r20_release.rst](runs/r20_release.rst).
- 1.0, tag `v1.0` on commit f39bd4f. Its figures come from `make signoff`
  at 908f219 (run r18), which differs only in `runs/signoff.csv`. The
  sign-off command's release runs end SIGNOFF PASS at the slice (29 checks)
  and at the top (30 checks). See [runs/r18_release.rst](runs/r18_release.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, with the floorplan, clocking,
  sizes and margins.
- [doc/interface.rst](doc/interface.rst): ports, registers, table formats and
  the outcome of every conflict, the specification that the testbench checks.
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and
  their fixes.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [runs/runs.rst](runs/runs.rst): the run table and the records of each run
  that decided something.
- [tools/README.rst](tools/README.rst): the tools, their versions and which
  one runs each step.

## Building and testing

The project needs the ASAP7 kit with OpenROAD-flow-scripts' platform files
(`$FLOW_HOME`), the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), Verilator, KLayout, and the
installed sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, the bank gate checks, sign-off of the lock, design, benches, coverage and mutants of both levels, the slice flow through placement with its floorplan check, the equivalence check, and the early sign-off of both levels |
| `make` | both levels from RTL to GDS with all their hand-off views, the slice first (see [doc/integration.rst](doc/integration.rst)) |
| `make slice` | the slice from RTL to GDS and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and FF, an SDC for each mode and corner, the chain report and the clock insertion) |
| `make top-all` | the strip top on the routed slice's views, to GDS and its own views |
| `make check-spares` | every spare unchanged in both final layouts |
| `make signoff` | both levels, the sign-off command on each, then the checks across levels |
| `make hold-buffers` | every hold buffer of each level by what it serves, with count, area and the power of the last sign-off run, in build/power |
| `make check-flat check-bus-plan check-targets` | flat timing across both levels, the bus plan report and the strip's floorplan targets |
| `make check-views` | the written SDC of each mode and corner against the committed constraints, at both levels |
| `make power-report` | the power of each level by group of cells and by unit, from the last sign-off run, in build/power |
| `make budget-table pin-order` | the slice budget table and the pin-order files and pictures of doc/integration.rst |
| `make pictures` | the small layout pictures in runs/ |
| `make netsim-all` | scan shift and four-state reset simulations |
| `make netsim-bank-gates` | four-state checks of the bank clock gates and stale reads on the RTL |
| `make -f flow/mutants.mk mutant-proofs mutant-proof-faults` | the proof of the top's seed-2 mutant 3, and the same miter finding a change that shows at the ports (about 20 and 11 minutes) |
| `make gate-enables` | the enable timing of every bank clock gate at SS and FF |
