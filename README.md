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

Since release 1.5 the RTL mends a lost bank cycle. A visit that stopped at a
word before its node's last word cost its bank one cycle more, so at 500 M
lookups/s keys within the rate promise of the interface timed out (most
often where a rule list holds three rules of one pattern). The queue head
now takes the bank in the cycle in which a visit stops. Both levels were
laid out again and pass sign-off (run r44, commit 77645bf). Later commits
change a comment (the synthesized netlist is byte for byte the same), the
benches, the model tests and the documents. This state has no release tag.
Figures that involve an SRAM pin rest on the SRAMs' typical-only views
(derated by 10% at SS and FF), so they are estimates, as is the banks'
power. See [Release history and per-release detail](doc/releases.rst) and
[r44](runs/r44_stop_words.rst).

| Target | 1.5 (r43, commit 531aa61) | now (r44, commit 77645bf) |
| --- | --- | --- |
| Workload power at TT at most 40.8 mW a slice, 330.0 mW the strip | slice 40.08 mW, strip 324.16 mW | slice 40.20 mW, strip 325.28 mW |
| 1.0 GHz at SS (0.63 V, 100 C), 5% OCV, 30 ps setup uncertainty | slice +52.7, top +73.5, flat +41.9 ps; gate enables: bank +71.8, inserted +78.9 ps | slice +66.9, top +49.8, flat +43.9 ps; gate enables: bank +89.7, inserted +87.1 ps |
| Hold at FF, 10 ps uncertainty, both modes, and scan shift at 100 MHz | slice +7.8, top +7.3, flat +7.5 ps; all chains shift in simulation | slice +10.5, top +9.6, flat +10.3 ps; all chains shift in simulation |
| Scan-only hold buffers at most 20% of r34 (slice 1,722, top 926) | slice 48, top 65 | slice 60, top 51 (functional 1,428 and 1,505) |
| Each result 48 cycles after its key, 500 M lookups/s, ready within 40 cycles | 48, 500.0 per us, 39 cycles (lowest budget 29) | the same, on the RTL and the netlists |
| No timeout for keys within the rate promise (interface, "Which keys time out") | missed: a stop word before a node's last word lost a cycle (45 of 100 keys) | met on the stops test at both levels |
| Port budgets; port register clocks within 50 ps of the mean | met; spread slice 31.6 ps, top 21.2 ps | met; spread slice 21.2 ps, top 12.8 ps |
| Static IR drop 3% per rail (1% slice, 2% top) | within both shares (sign-off `ir`) | the same |
| Slice outline 251.0 x 97.2 um, 5:1 strip, channels at most 10 um | 1,078.7 x 214.65 um, channels 8.21 um | the same |
| Slices to M5, top to M7, power on M8 and M9, no global-route overflow | as built, 0 overflow | the same |
| Spine buses on M4 and M6, every segment with positive slack | worst segment +141.5 ps | worst segment +152.1 ps |
| About 210,000 cells, 25,000 a slice | 199,060 after synthesis (24,217 a slice) | 208,474 after synthesis (25,394 a slice) |
| Spare cells, chain reports, 72 SRAMs behind gates, SLVT at most 25% | as built, 0% SLVT | the same |
| Mutants: 26 of 30 and 14 of 20; goal 28 and 18 at the default draw | slice 28/18, top 30/17 | slice 28/19, top 28/16 (CI at 6966bc9) |
| Line and branch coverage 90% | 100% at both levels | the same |
| Bench runs under 40 s together, no time note; goal 25 s alone | no note; top 25.0 s alone | no note (r44, CI); top about 7% longer than 1.5 alone (29.2 to 32.4 s against 26.7 to 30.5 s here), so about 26.8 s against r43's 25.0 s: goal missed by estimate |

Closed: synthesis to GDS, LVS, sampled DRC, timing and electrical checks at
every corner and mode, IR drop, power (both goals met), equivalence with the
inserted gates, crossings, gate simulation, coverage, flat timing, bus plan,
slice budgets, floorplan targets, spares, chain reports, gate placement and
gate enable checks, and the rate promise on the new stops test.

Open:

- The top bench grew by the `stops` and `lost` tests (about 2,500 clk
  cycles), and the 25 s goal alone, which 1.5 reached with no margin, is
  missed by estimate ([r44](runs/r44_stop_words.rst)).
- Mutants: the goal of 18 of 20 in control logic is missed at the top. The
  other survivors of the default draws rest on arguments, not proofs.
- The full sign-off ran before the benches gained the `lost` tests. Their
  bench, gate simulation, coverage and mutant checks ran again in r45 and
  in CI.
- The slice bench runs only at the shipped queue depth of 6. Its `holders`
  run fails at depths 4 and 5, whose queues its tables overflow.
- DRC is sampled (52 of 260 slice windows and 476 of 2,376 top windows a
  draw), and this layout was judged at the default draw only.
- The top's chains 4 and 5 end on data registers, so `scan_out[4]` and
  `scan_out[5]` are unknown after reset until the first shift.
- 78 of the 1,110 cells that the slice lost from 1.2 to 1.3 were not
  classified ([r34](runs/r34_hold_buffers.rst)).

CI: `.ci/run` (installs what it uses, then runs `make ci`) passed all 13
steps in 1,077 s on 15 cores from an empty build folder and HOME at commit
6966bc9, with the final benches. Later commits change only documents and run
records.

## Documents

- [doc/plan.rst](doc/plan.rst): design plan, sizes and margins
- [doc/interface.rst](doc/interface.rst): the specification the testbench checks
- [doc/releases.rst](doc/releases.rst): releases, mutant survivors, RTL changes
- [doc/design_review.rst](doc/design_review.rst): faults found and fixed
- [doc/integration.rst](doc/integration.rst): chip integration notes
- [runs/runs.rst](runs/runs.rst): run records (verdicts in `runs/signoff/`)
- [tools/README.rst](tools/README.rst): tools, versions and the step each runs
- [eco/README.rst](eco/README.rst): the metal-only ECO of release 1.3.1, kept outside the build and CI; it runs at commit 4e22bf2 (tag v1.3.1)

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
