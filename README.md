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

Release 1.1 is built from commit 7be9980, from a clean checkout and an empty
build folder, by `make signoff SIGNOFF_FLAGS=--release` (run r20), so the
whole sign-off of each level is also its release run. Both levels are routed
to GDS and end SIGNOFF PASS under the release bars, with nothing pending.
Flat timing with extracted parasitics, the bus plan, the requirement
monitors, scan shift and four-state reset simulations, the written
constraints and the strip's targets pass on the same build. The layouts are
those of release 1.0 (r18): the DEFs and netlists of both levels came out
byte for byte the same, and the GDS files the same apart from their dates.
Figures that involve an SRAM pin rest on the SRAMs' typical-only timing
views (derated by 10% at SS and FF), so they are estimates.

| Target | Measured (r20, commit 7be9980) |
| --- | --- |
| 1.0 GHz at SS (0.63 V, 100 C), 5% OCV, 30 ps setup uncertainty | slice +82.4 ps, top +93.0 ps, flat across both levels +71.4 ps |
| Hold at FF, 10 ps uncertainty | slice +7.7 ps, top +8.2 ps, flat +7.9 ps |
| Scan shift at 100 MHz | slice +9.08 ns, flat +5.49 ns; every chain of both levels shifts in simulation |
| Each result exactly 48 cycles after its key | 48 in every bench run, on the RTL and on both netlists of each level |
| One key every two cycles (500 M lookups/s) | 500.0 lookups per us in the workload run, RTL and netlists |
| Without contention, a result ready within 40 cycles | 39 cycles: keys alone are answered down to a search budget of 29, on the RTL and the netlists of both levels (r15) |
| Key distribution, result return and merging in at most 8 of those | 7 cycles: a key reaches pair i 2 + i edges after it is taken and its result comes back 5 - i edges later, in all 952 slice visits (r15) |
| A leaf hit's priority reaches every prune check on the next cycle | no bank read later than the edge after the winning rule's read, in 8 directed keys (r15) |
| At most two edges examined per level per key | at most 2 reads a level for 16 forked keys in full-rate traffic (r15) |
| Key input 450 ps, result output 500 ps, APB 2.0 ns | met in the top's sign-off timing |
| Clock arrival of port registers within 50 ps of the mean | slice 15.7 ps, top 17.4 ps |
| Static IR drop 3% per rail (1% slice, 2% top) | slice 0.46%, top 1.19% (TT, 2.0 and 1.5 mW per bank) |
| SLVT at most 25% of cells | 0% |
| Slice utilization 52%, outline 251.0 x 97.2 um | 52.50% (cells, taps and macros), 250.992 x 97.2 um (24,396 um2) |
| 5:1 strip, channels of at most 10 um | 1,078.7 x 214.65 um (5.025:1, 231,544 um2), channels 8.21 um |
| Slices route to M5, the top to M7, power on M8 and M9 | as built, checked by sign-off and `make check-targets` |
| No global-route overflow before detailed routing | 0 tracks at both levels, 0 detailed-route violations |
| Spine buses on M4 and M6 (DR-11), positive slack on every segment | 98% to 99% of each bus's horizontal wire on M4 and M6; worst segment +165.4 ps (extracted, SS) |
| About 210,000 cells: 25,000 a slice and 10,000 at the top | 209,580 after synthesis (25,543 a slice, 5,236 at the top); routed 264,757 (31,648 a slice, 11,573 at the top) without taps and fill |
| 72 SRAMs | 72 (8 x 8 node banks, 8 leaf banks) |
| Mutants: 26 of 30, and 14 of 20 in control logic | default draw: slice 28 and 18, top 28 and 18; seed 2: slice 26 and 16, top 28 and 15; seed 3: slice 30 and 20, top 26 and 16 (r19) |
| Line and branch coverage 90% | 100% and 100% at both levels |

Closed: synthesis, scan, floorplan, power grid, placement, clock trees,
routing with no global-route overflow, ECO, GDS, LVS, DRC of both levels at
the default and four more draws, timing and electrical checks at all corners
in both modes, IR drop, equivalence, crossings, gate simulation, coverage,
mutants at three draws, flat timing, the bus plan with its layers, the
written constraints of each corner, the floorplan targets and the
requirement monitors.

Open:

- The mutant bars hold at all three draws, but the slice at `--seed 2` and
  the top at `--seed 3` are exactly at 26 of 30. Their survivors are argued
  to be out of reach of any port, and a few at the top are not analysed to
  the end ([runs/r19_top_mutants.rst](runs/r19_top_mutants.rst),
  [runs/r19_slice_mutants.rst](runs/r19_slice_mutants.rst)). Some new cases
  are placed a few edges from the plan's stale ages, so a change of the
  stage pipeline would move them.
- The benches have little room left. The top's runs take 32.4 s of the 40 s
  that the sign-off allows together (r20), and the slice's bench has 12
  runs, the sign-off's maximum, so a new slice case must join a run. One
  slice case uses a bound above the rules beneath it, which the interface's
  definition of correct tables does not include, though the search stays
  exact.
- The sign-off's DRC judges a sample of windows. The five draws of each
  level found no judged marker, and together covered at least 1,275 of the
  top's 2,376 windows and 101 of the slice's 260 (lower bounds), so up to
  about half of the top and three fifths of the slice were never judged
  ([runs/r20_release.rst](runs/r20_release.rst)).
- The top spends more of the slice's key and result budgets than they
  allow (342.8 of 300 ps and 566.2 of 400 ps in r18). Flat timing keeps
  them positive (+353.9 and +91.3 ps), see
  [doc/integration.rst](doc/integration.rst).
- A single track of global-route overflow at a station came and went with
  small placement changes, so the top's margin there is thin.

The RTL is frozen at commit 20b9169 and has not changed since. From here an
RTL change needs a reason from a report, a review or a failing test.

Run records are in [runs/](runs/runs.rst), with the last verdicts in
`runs/signoff/`.

## Releases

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

`make ci` passed all 11 of its steps in 11 minutes on 15 cores (with the
sign-off of r20 running beside it), from an empty build folder and an empty
HOME, at commit 46f1ff6.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, sign-off of the lock, design, benches, coverage and mutants of both levels, the slice flow through placement with its floorplan check, the equivalence check, and the early sign-off of both levels |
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
