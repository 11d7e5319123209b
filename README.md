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

Release 1.2 is built from commit c7c6f49, from a clean checkout and an empty
build folder, by `make signoff SIGNOFF_FLAGS=--release` (run r22). Both
levels are routed to GDS and end SIGNOFF PASS under the release bars, with
nothing pending. Flat timing with extracted parasitics, the bus plan, the
requirement monitors, scan shift and four-state reset simulations, the bank
gate checks, the written constraints, the slice budget table and the strip's
targets pass on the same build. Against release 1.1 each SRAM bank is now
clocked through a clock gate, which takes a fifth of the power out, and the
slice port budgets were split again so that the top and the slice each keep
them alone. Figures that involve an SRAM pin rest on the SRAMs'
typical-only views (derated by 10% at SS and FF), so they are estimates,
and so is every power figure of the banks.

| Target | Release 1.1 (r20, commit 7be9980) | Release 1.2 (r22, commit c7c6f49) |
| --- | --- | --- |
| Power on the workload at TT, at least 15% under release 1.1 (slice at most 44.7 mW, strip at most 361 mW) | slice 52.68 mW, strip 425.08 mW | slice 42.11 mW (-20.1%), strip 340.40 mW (-19.9%) |
| 1.0 GHz at SS (0.63 V, 100 C), 5% OCV, 30 ps setup uncertainty | slice +82.4 ps, top +93.0 ps, flat +71.4 ps | slice +63.8 ps, top +75.2 ps, flat +54.4 ps; bank gate enables +68.0 ps |
| Hold at FF, 10 ps uncertainty | slice +7.7 ps, top +8.2 ps, flat +7.9 ps | slice +6.3 ps, top +9.4 ps, flat +7.1 ps |
| Scan shift at 100 MHz | slice +9.08 ns, flat +5.49 ns | slice +5.72 ns (4 ns scan budgets), flat +5.51 ns; every chain of both levels shifts in simulation |
| Slice port budgets met by the slice alone and by the top | the top overspent keys (342.8 of 300 ps) and results (566.2 of 400 ps) | keys 315.7 of 450 ps, results 605.0 of 650 ps, every group within budget with positive slack alone and flat |
| Each result exactly 48 cycles after its key | 48 in every bench run, RTL and both netlists | the same |
| One key every two cycles (500 M lookups/s) | 500.0 lookups per us in the workload run | the same |
| Without contention, a result ready within 40 cycles | 39 cycles (r15) | 39 cycles, lowest search budget 29 |
| Key distribution, result return and merging in at most 8 of those | 7 cycles in all 952 slice visits (r15) | not measured again; the top's RTL is unchanged |
| A leaf hit's priority reaches every prune check on the next cycle | in 8 directed keys (r15) | the probes pass on the RTL and the netlists |
| At most two edges examined per level per key | at most 2 reads a level for 16 forked keys (r15) | the probes pass on the RTL and the netlists |
| Key input 450 ps, result output 500 ps, APB 2.0 ns | met in the top's sign-off timing | the same |
| Clock arrival of port registers within 50 ps of the mean | slice 15.7 ps, top 17.4 ps | slice 24.8 ps, top 22.9 ps |
| Static IR drop 3% per rail (1% slice, 2% top) | slice 0.46%, top 1.19% | slice 0.35%, top 0.95% (TT, 2.0 and 1.5 mW per bank on top of the cells) |
| SLVT at most 25% of cells | 0% | 0% |
| Slice utilization 52%, outline 251.0 x 97.2 um | 52.50%, 250.992 x 97.2 um (24,396 um2) | 52.56%, the same outline |
| 5:1 strip, channels of at most 10 um | 1,078.7 x 214.65 um (5.025:1), channels 8.21 um | the same |
| Slices route to M5, the top to M7, power on M8 and M9 | as built, checked by sign-off and `make check-targets` | the same |
| No global-route overflow before detailed routing | 0 tracks at both levels, 0 detailed-route violations | the same |
| Spine buses on M4 and M6 (DR-11), positive slack on every segment | 98% to 99% on M4 and M6; worst segment +165.4 ps | 84% to 99% on M4 and M6 by segment; worst segment +141.7 ps (extracted, SS) |
| About 210,000 cells: 25,000 a slice and 10,000 at the top | 209,580 after synthesis; routed 264,757 without taps and fill | 209,328 after synthesis (25,507 a slice, 5,272 at the top); routed 264,622 (31,659 a slice, 11,350 at the top) without taps and fill |
| 72 SRAMs | 72 (8 x 8 node banks, 8 leaf banks) | 72, each behind its own clock gate |
| Mutants: 26 of 30, and 14 of 20 in control logic | default draw: slice 28 and 18, top 28 and 18 | default draw: slice 28 and 18, top 28 and 18; seed 2: slice 26 and 16, top 28 and 15; seed 3: slice 30 and 20, top 26 and 16 |
| Line and branch coverage 90% | 100% and 100% at both levels | the same |

Closed: synthesis, scan, floorplan, power grid, placement, clock trees with
the bank clock gates, routing with no global-route overflow, ECO, GDS, LVS,
DRC of both levels at the default draw and four more draws each, timing and
electrical checks at all corners in both modes, IR drop, power, equivalence,
crossings, gate simulation, coverage, mutants at three draws, flat timing, the
bus plan with its layers, the slice budgets on both sides, the written
constraints of each corner, the floorplan targets and the requirement
monitors.

Open:

- The power target is met with the bank gates alone. Gating the queues'
  enabled registers took another 0.94 mW a slice on a scratch build, but
  doubled the strip's RTL bench time (59.7 s against 31.9 s, where the
  sign-off allows 40 s), so it was not kept. The prune registers (0.45 mW)
  were not tried ([runs/r22_release.rst](runs/r22_release.rst)).
- The result budget has the least room. The top's use moves with its
  layout (566 ps in r18, 605 ps in r22), so 45 ps are left to it.
- DRC is sampled (52 of the slice's 260 windows and 476 of the top's 2,376
  at each draw). On the 1.2 layouts both levels passed five draws, all with
  0 judged markers, so windows that no draw met were never
  judged.
- Beyond the default draw the mutants have no margin in places: the slice
  at `--seed 2` and the top at `--seed 3` are exactly at 26 of 30, as in
  r19. The survivors of r19 were argued to be out of reach of any port
  ([runs/r19_top_mutants.rst](runs/r19_top_mutants.rst)), and those of the
  1.2 RTL were not analysed again. Some bench cases sit a few edges from
  the plan's stale ages, so a change of the stage pipeline would move them.
- The benches have little room left. The top's runs took 31.9 s on a quiet
  machine, but 42 s in the release run, which shared the machine with the
  extra mutant and DRC draws, and the sign-off notes that over 40 s gate
  simulation and mutants slow down. The slice's bench has 12 runs, the
  maximum. One slice case uses a bound above the rules beneath it, which
  the interface's definition of correct tables does not include.
- A single track of global-route overflow at a station came and went with
  small placement changes in earlier layouts, so the top's margin there is
  thin.

The RTL was frozen at commit 20b9169. It changed once since, at 513b057,
for the bank clock gates, with the power report of r21 as the reason and
the review rows DR-15 to DR-23.

Run records are in [runs/](runs/runs.rst), with the last verdicts in
`runs/signoff/`.

## Releases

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
| `make signoff` | both levels, the sign-off command on each, then the checks across levels |
| `make check-flat check-bus-plan check-targets` | flat timing across both levels, the bus plan report and the strip's floorplan targets |
| `make check-views` | the written SDC of each mode and corner against the committed constraints, at both levels |
| `make power-report` | the power of each level by group of cells and by unit, from the last sign-off run, in build/power |
| `make budget-table pin-order` | the slice budget table and the pin-order files and pictures of doc/integration.rst |
| `make pictures` | the small layout pictures in runs/ |
| `make netsim-all` | scan shift and four-state reset simulations |
| `make netsim-bank-gates` | four-state checks of the bank clock gates and stale reads on the RTL |
| `make gate-enables` | the enable timing of every bank clock gate at SS and FF |
