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

Release 1.5 gates the slice's queue and prune registers on their RTL
enables, with 108 clock gates a slice that synthesis inserts, and lays out
both levels again. Both levels pass sign-off under the release bars (run
r43, commit 531aa61). Figures that involve an SRAM pin rest on the SRAMs'
typical-only views (derated by 10% at SS and FF), so they are estimates, as
is the banks' power. See
[Release history and per-release detail](doc/releases.rst).

| Target | 1.4.1 (r39, commit 53149ec) | 1.5 (r43, commit 531aa61) |
| --- | --- | --- |
| Workload power at TT at most 40.8 mW a slice, 330.0 mW the strip | slice 41.82 mW, strip 338.13 mW | slice 40.08 mW, strip 324.16 mW |
| 1.0 GHz at SS (0.63 V, 100 C), 5% OCV, 30 ps setup uncertainty | slice +51.9 ps, top +92.9 ps, flat +42.5 ps, bank gate enables +66.6 ps | slice +52.7 ps, top +73.5 ps, flat +41.9 ps, bank gate enables +71.8 ps, inserted gate enables +78.9 ps |
| Hold at FF, 10 ps uncertainty, both modes, and scan shift at 100 MHz | hold slice +10.1, top +10.0, flat +10.1 ps; all chains shift in simulation | hold slice +7.8, top +7.3, flat +7.5 ps; all chains shift in simulation |
| Scan-only hold buffers at most 20% of r34 (slice 1,722, top 926) | slice 30, top 49 | slice 48, top 65 (functional 1,334 and 1,471) |
| Each result 48 cycles after its key, 500 M lookups/s, ready within 40 cycles | 48, 500.0 per us, 39 cycles (lowest budget 29) | the same |
| Port budgets; port register clocks within 50 ps of the mean | met; spread slice 21.2 ps, top 14.4 ps | met; spread slice 31.6 ps, top 21.2 ps |
| Static IR drop 3% per rail (1% slice, 2% top) | slice 0.21%, top 0.94% | within both shares (sign-off `ir`) |
| Slice outline 251.0 x 97.2 um, 5:1 strip, channels at most 10 um | 1,078.7 x 214.65 um, channels 8.21 um | the same |
| Slices to M5, top to M7, power on M8 and M9, no global-route overflow | as built, 0 overflow | the same |
| Spine buses on M4 and M6, every segment with positive slack | worst segment +138.0 ps | worst segment +141.5 ps |
| About 210,000 cells, 25,000 a slice | 209,372 after synthesis | 199,060 after synthesis (24,217 a slice) |
| Spare cells, chain reports, 72 SRAMs behind gates, SLVT at most 25% | as built, 0% SLVT | the same |
| Mutants: 26 of 30 and 14 of 20; goal 28 and 18 at the default draw | default slice 29/18, top 30/19 | default slice 28/18, top 30/17 (goal missed, r42) |
| Line and branch coverage 90% | 100% at both levels | the same |
| Bench runs under 40 s together, no time note; goal 25 s alone | top 33.1 s, slice 5.3 s, no note | no note at either level; top 25.0 s alone (1.4.1 RTL 23.3 s), r43 |

Closed: synthesis to GDS, LVS, sampled DRC, timing and electrical checks at
every corner and mode, IR drop, power (both goals met), equivalence with the
inserted gates, crossings, gate simulation, coverage, flat timing, bus plan,
slice budgets on the new insertion, floorplan targets, spares, chain
reports, gate placement and gate enable checks.

Open:

- Mutants (r42): the top's default draw catches 17 of 20 in control logic,
  under the goal of 18. Five survivors on the new enables (slice seed 3 109,
  top seed 2 106, seed 3 102, default 105 and 106) can be seen at the ports
  by traffic that the interface allows, but the locked benches never send
  it. Slice seed 2 mutant 7, caught at 1.4.1, now survives for the same
  reason. The other survivors rest on arguments, not proofs.
- DRC is sampled (52 of 260 slice windows and 476 of 2,376 top windows a
  draw), and 1.5 was judged at the default draw only.
- The top bench took 25.0 s alone on a quiet machine with the 1.5 RTL (23.3 s
  with 1.4.1's), at the 25 s goal with no margin. Gate simulation times were
  not measured alone.
- Hold margins fell by 2 to 3 ps and the functional hold buffers grew by
  half, because the gated branches reach their registers later.
- The top's chains 4 and 5 end on data registers, so `scan_out[4]` and
  `scan_out[5]` are unknown after reset until the first shift.
- 78 of the 1,110 cells that the slice lost from 1.2 to 1.3 were not
  classified ([r34](runs/r34_hold_buffers.rst)).

CI: `.ci/run` (installs what it uses, then runs `make ci`) passed all its
steps in 996 s on 15 cores from an empty build folder and HOME at commit
197fd91, after the release run r43. Later commits change only run records
and documents.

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
