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

Release 1.3.1 is built from commit 4e22bf2, from a clean checkout and an
empty build folder, by `make signoff SIGNOFF_FLAGS=--release` (run r33). That
build makes the 1.3 base from the committed files, checks that its layout is
the one that release 1.3 signed off, and then changes one function in metal
alone: a timed-out result carries the action 0xFFFF, and `ID` reads
0x41434C02. Sixteen OR2 spares and the revision ties were rewired, no cell
was added, removed, moved or resized, and only the 39 touched nets were
routed again. The slice and the ECO top end SIGNOFF PASS under the release
bars, the ECO's frozen check included, and every project check passes on
the same build.

Release 1.3 is built from commit 08d645a, from a clean checkout and an empty
build folder, by `make signoff SIGNOFF_FLAGS=--release` (run r31). Both
levels are routed to GDS and end SIGNOFF PASS under the release bars, with
nothing pending, and every project check passes on the same build. Against
release 1.2 the function is unchanged. Both levels carry spare cell
clusters (360 cells a slice, 356 at the top) for late changes in metal, the
ID register's low byte is a revision field built from tie cell pairs, the
top's flow holds every slice port budget as a constraint of its own, and
both testbenches fail by themselves on an unknown result. Figures that
involve an SRAM pin rest on the SRAMs' typical-only views (derated by 10% at
SS and FF), so they are estimates, and so is every power figure of the banks.

| Target | Release 1.2 (r22, commit c7c6f49) | Release 1.3 (r31, commit 08d645a) | Release 1.3.1 (r33, commit 4e22bf2) |
| --- | --- | --- | --- |
| Power on the workload at TT, at least 15% under release 1.1 (slice at most 44.7 mW, strip at most 361 mW) | slice 42.11 mW, strip 340.40 mW | slice 41.83 mW, strip 338.31 mW | slice 41.83 mW, strip 338.31 mW |
| 1.0 GHz at SS (0.63 V, 100 C), 5% OCV, 30 ps setup uncertainty | slice +63.8 ps, top +75.2 ps, flat +54.4 ps | slice +65.7 ps, top +94.7 ps, flat +53.9 ps; bank gate enables +75.2 ps | slice +65.7 ps, top +94.7 ps, flat +53.9 ps; patched paths +156.9 ps (were +208.5) |
| Hold at FF, 10 ps uncertainty | slice +6.3 ps, top +9.4 ps, flat +7.1 ps | slice +6.7 ps, top +7.7 ps, flat +6.9 ps | slice +6.7 ps, top +8.2 ps, flat +6.9 ps; patched paths +52.8 ps (were +40.3) |
| Scan shift at 100 MHz | slice +5.72 ns, flat +5.51 ns; every chain shifts in simulation | slice +5.72 ns, top +5.29 ns, flat +5.26 ns; every chain shifts in simulation | the same; every chain shifts in simulation |
| Slice port budgets met by the slice alone and by the top | keys 315.7 of 450 ps, results 605.0 of 650 ps | keys 341.5 of 450 ps, results 531.2 of 650 ps, every group within budget, now held by the top's flow | keys 341.5 of 450 ps, results 531.2 of 650 ps, every group within budget |
| Each result exactly 48 cycles after its key | 48 in every bench run, RTL and both netlists | the same | the same, with the timeouts run |
| One key every two cycles (500 M lookups/s) | 500.0 lookups per us in the workload run | the same | the same |
| Without contention, a result ready within 40 cycles | 39 cycles, lowest search budget 29 | the same | the same |
| Key input 450 ps, result output 500 ps, APB 2.0 ns | met in the top's sign-off timing | the same | the same |
| Clock arrival of port registers within 50 ps of the mean | slice 24.8 ps, top 22.9 ps | slice 21.1 ps, top 7.7 ps | slice 21.1 ps, top 5.9 ps |
| Static IR drop 3% per rail (1% slice, 2% top) | slice 0.35%, top 0.95% | slice 0.35%, top 0.94% | slice 0.35%, top 0.94% |
| SLVT at most 25% of cells | 0% | 0% | 0% |
| Slice utilization 52%, outline 251.0 x 97.2 um | 52.56%, the same outline | 52.22% (spares 0.18%), the same outline | the same slice |
| 5:1 strip, channels of at most 10 um | 1,078.7 x 214.65 um (5.025:1), channels 8.21 um | the same | the same outline, held by the frozen check |
| Slices route to M5, the top to M7, power on M8 and M9 | as built, checked by sign-off and `make check-targets` | the same | the same |
| No global-route overflow before detailed routing | 0 tracks at both levels | the same | the ECO reroutes only the 39 nets it touched, with 0 router violations |
| Spine buses on M4 and M6 (DR-11), positive slack on every segment | 84% to 99% on M4 and M6; worst segment +141.7 ps | 92% to 100%; worst segment +140.7 ps (extracted, SS) | the same; worst segment +140.7 ps |
| About 210,000 cells: 25,000 a slice and 10,000 at the top | 209,328 after synthesis; routed 264,622 without taps and fill | 209,353 after synthesis; routed 255,741 without taps, fill and spares (30,549 a slice, 11,349 at the top) | the same cells as 1.3 (the 1.3.1 RTL synthesizes to 5,360 top cells, the ECO's equivalence reference only) |
| Spare cells for changes in metal | none | 3,236: 10 clusters of 36 a slice, 9 clusters (356) at the top, all unchanged in the final layouts (`make check-spares`) | 3,220 left: the 16 OR2 spares of the east output now carry the change |
| A change of function made in metal alone, with no cell added, removed, moved or resized | none | spares and revision ties in the base layers | the timeout action 0xFFFF and ID 0x41434C02: 0 cells added, removed, moved or resized, 39 nets rerouted, base layers, pins, pin order and outline frozen (sign-off frozen check) |
| 72 SRAMs | 72, each behind its own clock gate | the same | the same |
| Mutants: 26 of 30, and 14 of 20 in control logic | default draw: slice 28 and 18, top 28 and 18 | default draw: the same; slice at seed 2: 27 and 17 | default draw: slice 28 and 18, top 28 and 18; top at seed 3: 28 and 17 (26 and 16 before the new cases) |
| Line and branch coverage 90% | 100% and 100% at both levels | the same | the same |

Closed: synthesis, scan, floorplan with spare cells, power grid,
placement, clock trees with the bank clock gates, routing with no
global-route overflow, ECO, GDS, LVS, DRC of both levels at the sampled
windows, timing and electrical checks at all corners in both modes, IR
drop, power, equivalence, crossings, gate simulation, coverage, mutants,
flat timing, the bus plan, the slice budgets held by both flows, the written
constraints of each corner, the floorplan targets, the spare check and the
requirement monitors.

Open:

- The top's RTL bench took 40.4 s of simulation in the release run, which
  shared the machine with the top's DRC and mutants; the design
  description allows 40 s. It is about 30 s on a quiet machine.
- Mutants of the 1.3.1 RTL at `--seed 3`: the top is at 28 of 30 and 17 of
  20. Survivors 23 and 108 were judged reachable from the ports, but no
  test for them was found in the time tried, so they are listed misses;
  109 is thought to change only the number of reads
  ([runs/r33_release.rst](runs/r33_release.rst)).
- After the ECO no OR2 spare is left at the east output, so a later change
  there must use other kinds (NOR2 with an inverter, AO21 or OA21).
- CI (`make ci`, 14 steps) passes at 6ccc2dc in about 18 minutes. At the
  tags `v1.3` and `v1.3.1` its equivalence fault case stops before it
  changes a gate, because the placement with the spares put an inverter
  pair between the rule bank's chip enable and its OR2; 6ccc2dc mends the
  case. The release runs do not include that step.
- DRC is sampled (52 of the slice's 260 windows and 476 of the top's 2,376
  at each draw), so windows that no draw met were never judged. Release
  1.3's and 1.3.1's layouts were judged at the default draw only.
- Beyond the default draw the mutants have little margin: the slice at
  `--seed 2` is at 27 of 30 after two new cases, and its six survivors
  were argued out of reach of any port. The default draw's survivors 19,
  21, 95 and 96 of the slice were not analysed again, and one of them (21)
  carries an earlier "timing only" reason of the kind that proved wrong
  for another mutant.
- The slice routed with 1,110 fewer cells than in release 1.2, mostly hold
  buffers, after the spares moved its placement. Slack is as good or
  better, but the cause was not analysed beyond showing that an empty
  spare list reproduces 1.2.
- The constants that the top's budget constraints take from the slice's
  clock tree (265.3 and 314.2 ps) must be renewed by hand when that tree
  changes. The budget table remains the check.
- The queue and prune registers are still clocked freely (0.94 and 0.45 mW
  a slice). Gating the queues doubled the top's bench time on a scratch
  build.

The RTL was frozen at commit 20b9169. It changed at 513b057 for the bank
clock gates and at 49ddfc7 for the revision field, whose value reads as
before. Release 1.3.1's RTL change is a patch in `eco/`, so the tree's RTL
is still that of 1.3.

Run records are in [runs/](runs/runs.rst), with the last verdicts in
`runs/signoff/`.

## Releases

- 1.3.1, tag `v1.3.1` on commit 4e22bf2 (run r33). A timed-out result
  carries the action 0xFFFF and `ID` reads 0x41434C02, made as a metal-only
  ECO on the 1.3 base (`eco/`, `flow/scripts/top_metal_eco.tcl`,
  `signoff/acl_top_eco.toml`). The sign-off command's release runs end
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

`make ci` passed all 12 of its steps in 10 minutes on 15 cores (with two of
the top's DRC draws beside it), from an empty build folder and an empty
HOME, at commit 223a3dd.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, the bank gate checks, sign-off of the lock, design, benches, coverage and mutants of both levels, the slice flow through placement with its floorplan check, the equivalence check, and the early sign-off of both levels |
| `make` | both levels from RTL to GDS with all their hand-off views, the slice first (see [doc/integration.rst](doc/integration.rst)) |
| `make slice` | the slice from RTL to GDS and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and FF, an SDC for each mode and corner) |
| `make top-all` | the strip top on the routed slice's views, to GDS and its own views |
| `make eco-sources eco-all` | the 1.3.1 sources from `eco/function.patch`, and the metal-only ECO on the routed 1.3 base with its hand-off views in build/acl_top_eco |
| `make check-spares check-eco-start` | every spare unchanged in both final layouts, and the base layout equal to release 1.3's |
| `make signoff` | both levels, the 1.3 base and its ECO, the sign-off command on the slice and the ECO top, then the checks across levels |
| `make check-flat check-bus-plan check-targets` | flat timing across both levels, the bus plan report and the strip's floorplan targets |
| `make check-views` | the written SDC of each mode and corner against the committed constraints, at both levels |
| `make power-report` | the power of each level by group of cells and by unit, from the last sign-off run, in build/power |
| `make budget-table pin-order` | the slice budget table and the pin-order files and pictures of doc/integration.rst |
| `make pictures` | the small layout pictures in runs/ |
| `make netsim-all` | scan shift and four-state reset simulations |
| `make netsim-bank-gates` | four-state checks of the bank clock gates and stale reads on the RTL |
| `make gate-enables` | the enable timing of every bank clock gate at SS and FF |
