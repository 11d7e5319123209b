# Sheridan-ACL

Sheridan-ACL is the ternary-trie ACL lookup engine of one ingress pipe of a
1.2 Tb/s access switch. It takes a 128-bit key every second cycle at 1.0 GHz
and answers each exactly 48 cycles later with the best of up to 2,048 ternary
rules. Eight hardened slices, one per group of 256 rules, stand in four
mirrored pairs along a central spine, and a thin top level distributes keys,
merges results by priority and loads the tables from APB. It is built in
ASAP7 with 72 SRAMs.

![Routed strip: eight slices in four mirrored pairs along the spine, key and APB entering on the west edge, results leaving on the east edge](runs/top_final.png)

## Status

Release 1.4.1 keeps the layouts of 1.4 and passes sign-off under the
release bars. Figures that involve an SRAM pin rest on the SRAMs'
typical-only views (derated by 10% at SS and FF), so they are estimates, as
is the banks' power. See
[Release history and per-release detail](doc/releases.rst).

| Target | 1.4 (r36, commit 3634eda) | 1.4.1 (r39, commit 53149ec) |
| --- | --- | --- |
| Workload power at TT at most 41.83 mW a slice, 338.31 mW the strip | slice 41.82 mW, strip 338.13 mW | the same |
| 1.0 GHz at SS (0.63 V, 100 C), 5% OCV, 30 ps setup uncertainty | slice +51.9 ps, top +92.9 ps, flat +42.5 ps, bank gate enables +66.6 ps | the same |
| Hold at FF, 10 ps uncertainty, both modes, and scan shift at 100 MHz | hold slice +10.1 ps, top +10.0 ps, flat +10.1 ps in each mode, shift slice +5.65 ns, top +5.31 ns, flat +5.28 ns, all chains shift in simulation | the same |
| Scan-only hold buffers at most 20% of r34 (slice 1,722, top 926) | slice 30 (1.7%), top 49 (5.3%), besides 785 and 977 functional, none for both | the same |
| Slice port budgets met by slice and top | keys 306.9 of 450 ps, results 538.1 of 650 ps, all groups within | the same |
| Each result 48 cycles after its key, a key every two cycles (500 M lookups/s), ready within 40 cycles without contention | 48 in every bench run on RTL and netlists, 500.0 lookups per us, 39 cycles (lowest search budget 29) | the same |
| Key input 450 ps, result output 500 ps, APB 2.0 ns, port register clocks within 50 ps of the mean | met at the top's sign-off, clock spread slice 21.2 ps, top 14.4 ps | the same |
| Static IR drop 3% per rail (1% slice, 2% top) | slice 0.21%, top 0.94% | the same |
| Slice utilization 52%, outline 251.0 x 97.2 um | 51.80% (spares 0.18%), that outline | the same |
| 5:1 strip, channels of at most 10 um | 1,078.7 x 214.65 um (5.025:1), channels 8.21 um | the same |
| Slices to M5, top to M7, power on M8 and M9, no global-route overflow | as built (`make check-targets`), 0 overflow tracks at both levels | the same |
| Spine buses on M4 and M6 (DR-11), every segment with positive slack | keys, writes, tags and results 93% to 100% on M4 and M6, the four scan wires to slice 0 63%, worst segment +138.0 ps | the same |
| About 210,000 cells, 25,000 a slice, 10,000 top | 209,372 after synthesis, routed 29,134 a slice and 10,619 top without taps and spares (32,937 and 19,516 with taps), cell area slice 5,787.5 um2, top 1,681.7 um2 | the same |
| Spare cells for metal changes | 3,236, unchanged in both layouts | the same |
| Chain report among the views | both levels (ports, length, flops in shift order, inversion parity) | the same |
| 72 SRAMs, SLVT at most 25% of cells | 72, each behind its own clock gate, no SLVT cells | the same |
| Mutants: 26 of 30, and 14 of 20 in control logic | default: slice 28/18, top 28/18; seed 2: slice 27/17, top 28/15; seed 3: slice 30/20, top 28/17 (r38) | default: slice 29/18, top 30/19; seed 2: slice 28/17, top 29/19; seed 3: slice 30/20, top 29/19 |
| Line and branch coverage 90% | 100% and 100% at both levels | the same |
| Bench runs under 40 s together, goal 25 s alone | top 54.0 s alone, 64 s in the release run with a time note, slice 3.3 s | top 33.1 s (twelve runs) in the release run, no note, 31.6 s alone (goal missed as measured), slice 5.3 s |

Closed: synthesis to GDS, LVS, sampled DRC, timing and electrical checks at
every corner and mode, IR drop, power, equivalence, crossings, gate
simulation, coverage, mutants, flat timing, bus plan, slice budgets,
constraints, floorplan targets, spares, chain reports, requirement monitors
and the 40 s bench limit.

Open:

- DRC is sampled (52 of 260 slice windows and 476 of 2,376 top windows a
  draw), so windows no draw met were never judged, and 1.4.1 was judged at
  the default draw only.
- The top bench took 31.6 s alone (r37), above the 25 s goal, on a machine
  then 30 to 50% slower than earlier that day (about 23 s scaled, an
  estimate).
- Some new cases sit a few edges from a stale age or on one measured delay,
  so a pipeline or bench clocking change can move them off their mutants
  while they still pass (as with seed 3 mutant 4).
- The top's chains 4 and 5 end on data registers, so `scan_out[4]` and
  `scan_out[5]` are unknown after reset until the first shift.
- Flat setup at SS (+42.5 ps) and the top's port register spread (14.4 ps)
  are within limits, as in 1.4.
- The queue and prune registers are still clocked freely (0.94 and 0.45 mW
  a slice). Gating them made the top bench 1.8 times slower, as each gate is
  a clock domain of its own in the simulator. RTL enables with synthesized
  gates would avoid that ([r37](runs/r37_bench_time.rst)).
- Of the 1,110 cells the slice lost from 1.2 to 1.3, 902 were hold buffers
  and 130 clock tree cells, and the other 78 were not classified
  ([r34](runs/r34_hold_buffers.rst)).

CI: `.ci/run` (installs what it uses, then runs `make ci`) passed all 13
steps in 879 s on 15 cores from an empty build folder and HOME at commit
9885228, beside the release run's DRC. Later commits change only run records
and documents. The steps run side by side, and the longest is the top's
bench, mutants and coverage, 869 s (1,199 s at 1.4).

## Documents

- [doc/plan.rst](doc/plan.rst): design plan, sizes and margins
- [doc/interface.rst](doc/interface.rst): the specification the testbench checks
- [doc/releases.rst](doc/releases.rst): releases, mutant survivors, RTL changes
- [doc/design_review.rst](doc/design_review.rst): faults found and fixed
- [doc/integration.rst](doc/integration.rst): chip integration notes
- [runs/runs.rst](runs/runs.rst): run records (verdicts in `runs/signoff/`)
- [tools/README.rst](tools/README.rst): tools, versions and the step each runs

## Building and testing

The project needs the ASAP7 kit with OpenROAD-flow-scripts' platform files
(`$FLOW_HOME`), the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), Verilator, KLayout, and the
installed sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, benches, coverage and mutants, slice placement, equivalence, early sign-off |
| `make` | both levels to GDS and hand-off views, the slice first |
| `make slice` | the slice to GDS and hand-off views |
| `make top-all` | the top on the routed slice's views |
| `make signoff` | both levels, sign-off of each, cross-level checks |
| `make check-spares` | spares unchanged in both layouts |
| `make hold-buffers` | hold buffers by what they serve |
| `make check-flat check-bus-plan check-targets` | flat timing, bus plan, floorplan targets |
| `make check-views` | written SDCs against the constraints |
| `make power-report` | power by cell group and unit |
| `make budget-table pin-order` | budget table, pin-order files |
| `make pictures` | layout pictures in runs/ |
| `make netsim-all` | scan shift and four-state reset simulations |
| `make netsim-bank-gates` | four-state bank gate checks |
| `make -f flow/mutants.mk mutant-proofs mutant-proof-faults` | proof of top seed-2 mutant 3, fault case (20, 11 min) |
| `make gate-enables` | bank gate enable timing at SS and FF |
