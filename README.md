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

Both levels are routed to GDS from the committed scripts, and the sign-off
command has run whole on each (run r13, commit 8cecf59, with the layouts of
r10 and the GDS merge of r11). The slice is signed off: SIGNOFF PASS. The top
ends SIGNOFF OPEN, with one open item, the DRC rule M4.W.3, which is a
limitation of the sign-off tool and is explained below. Figures that involve
an SRAM pin rest on the SRAMs' typical-only timing views (derated by 10% at
SS and FF), so they are estimates.

| Target | Measured (r13, flat and bus plan r10) |
| --- | --- |
| 1.0 GHz at SS (0.63 V, 100 C), 5% OCV, 30 ps setup uncertainty | slice +82.4 ps, top +66.0 ps, flat across both levels +71.4 ps |
| Hold at FF, 10 ps uncertainty | slice +7.7 ps, top +8.3 ps, flat +7.9 ps |
| Scan shift at 100 MHz | slice +9.06 ns, flat +5.34 ns; every chain of both levels shifts in simulation |
| Each result exactly 48 cycles after its key | 48 in every bench run, on the RTL and on both netlists of each level |
| One key every two cycles (500 M lookups/s) | 500.0 lookups per us in the workload run |
| Key input 450 ps, result output 500 ps, APB 2.0 ns | met in the top's sign-off timing |
| Clock arrival of port registers within 50 ps of the mean | slice 15.7 ps, top 14.8 ps |
| Static IR drop 3% per rail (1% slice, 2% top) | slice 0.46%, top 1.19% (TT, 2.0 and 1.5 mW per bank) |
| SLVT at most 25% of cells | 0% |
| Slice utilization 52% | 52.50% (cells, taps and macros) |
| 5:1 strip, channels of at most 10 um | 1,078.7 x 214.65 um (5.025:1), channels 8.21 um |
| Slices route to M5, the top to M7, power on M8 and M9 | as built, checked by sign-off and `make check-targets` |
| About 210,000 cells: 25,000 a slice and 10,000 at the top | 209,465 after synthesis (25,543 a slice, 5,236 at the top); 265,074 placed with taps, buffers and clock trees (31,648 a slice, 11,890 at the top) |
| 72 SRAMs | 72 (8 x 8 node banks, 8 leaf banks) |
| Every spine segment with positive slack (extracted, SS) | worst +149.3 ps (result, chain 0 to chain 1) |
| Mutants: 26 of 30, and 14 of 20 in control logic | slice 27 of 30 and 17 of 20; top 26 of 30 and 14 of 20 |
| Line and branch coverage 90% | slice 99.1% and 98.9%; top 100% and 100% |

Closed: synthesis, scan, floorplan, power grid, placement, clock trees,
routing, ECO, GDS, LVS, timing and electrical checks at all corners in both
modes, IR drop, equivalence, crossings, gate simulation, coverage, mutants,
flat timing, the bus plan and the floorplan targets, and DRC of the slice.

Open:

- The top's DRC reports 5,882 markers of rule M4.W.3 in r11 and r13. Each
  is the M4 pad of a two-row M4 to M5 via inside a slice, sitting exactly on
  an SRAM's 0.096 um supply rail. In the slice's own run the SRAMs, which
  have no layout, are taken as their LEF pins, the pads merge with the rails
  and the rule passes. At the top the SRAMs inside the slices stay empty, so
  the pads look like lone 0.096 um shapes. The item stands in
  `signoff/pending` with a reason starting 'tool:', and `make
  check-drc-rails` stands in for it: it fails unless every marker lies on an
  SRAM supply rail (it does, 5,882 of 5,882).
- The top's global route ends with 139 tracks over the adjusted capacity,
  at the west end of the spine. No edge is short of real tracks and detailed
  routing ends with no violation, but the flow's rule is no overflow before
  detailed routing.
- The mutant bars are met at the top with nothing to spare. Survivors that a
  port could show but no case reaches are listed in
  [runs/r12_mutants.rst](runs/r12_mutants.rst).

The RTL is frozen at commit 20b9169 and has not changed since. From here an
RTL change needs a reason from a report, a review or a failing test.

Run records are in [runs/](runs/runs.rst), with the last verdicts in
`runs/signoff/`.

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

`make ci` passed all 11 of its steps in 12 minutes on 15 cores, from an empty
build folder and an empty HOME, at commit b9f9baf.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, sign-off of the lock, design, benches, coverage and mutants of both levels, the slice flow through placement with its floorplan check, the equivalence check, and the early sign-off of both levels |
| `make` | both levels from RTL to GDS with all their hand-off views, the slice first (see [doc/integration.rst](doc/integration.rst)) |
| `make slice` | the slice from RTL to GDS and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and FF, an SDC for each mode) |
| `make top-all` | the strip top on the routed slice's views, to GDS and its own views |
| `make signoff` | both levels, the sign-off command on each, then the checks across levels |
| `make check-flat check-bus-plan check-targets` | flat timing across both levels, the bus plan report and the strip's floorplan targets |
| `make check-views` | the written SDC of each mode against the committed constraints, at both levels |
| `make budget-table pin-order` | the slice budget table and the pin-order files and pictures of doc/integration.rst |
| `make pictures` | the small layout pictures in runs/ |
| `make netsim-all` | scan shift and four-state reset simulations |
