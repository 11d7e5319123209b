Runs
====

One row for each run that decided something. Slack is setup at SS (0.63 V,
100 C) with 5% OCV, 30 ps uncertainty and 10% derate on the SRAMs, whose
timing views are typical only, so every slack that involves an SRAM pin is an
estimate. Hold before the clock tree is with ideal clocks. Overflow is the
count of global-route edges over their adjusted capacity in the congestion
estimate after placement, and for the top from r08 on the tracks over the
adjusted capacity at the end of global routing (no edge was short of real
tracks). ``runs/signoff.csv`` holds the main figures of the last record
run as the sign-off command wrote them with ``--record`` (r44).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - a07c7c4
     - slice
     - synthesis at depths 4, 6, 8, 12
     - 0 to 2 (estimate)
     -
     -
     -
     -
     - 22,445 to 34,352 cells
   * - r02
     - b1b3e0d
     - slice
     - detailed placement, die 273.9 x 91.8 um
     - +63.1
     - 0
     - -2.4
     - 19
     -
     - 49.0%, 27,370 cells
   * - r03
     - see record
     - slice
     - detailed placement, die 251.0 x 97.2 um
     - +46.6
     - 0
     - -2.4
     - 19
     -
     - 50.5%, 27,266 cells
   * - r04
     - 20b9169
     - slice
     - detailed placement, per-stage broadcast and retire copies
     - +38.2
     - 0
     - -2.3
     -
     -
     - 27,712 cells
   * - r05
     - f54abd6
     - top
     - detailed placement on the placed slice's views
     - +137.7
     - 0
     - +17.9
     - 75
     -
     - 11,700 cells, 5.3% of free rows
   * - r06
     - cb982eb
     - slice
     - GDS and whole sign-off (FAIL on mutants and record only)
     - +58.6
     - 0
     - +6.4
     - 0
     - 0
     - 52.5%, 31,371 cells
   * - r07
     - 088e80d
     - both
     - benches and mutants only (21 of 30 slice, 17 of 30 top)
     -
     -
     -
     -
     -
     -
   * - r08
     - 59e0be8
     - top
     - GDS and whole sign-off (FAIL on drc, mutants, levels)
     - +80.9
     - 0
     - +10.8
     - 88
     - 1,528
     - 11,772 cells
   * - r09
     - 5a9eef8
     - slice
     - clean rebuild, whole sign-off (OPEN on mutants)
     - +59.8
     - 0
     - +6.0
     - 0
     - 0
     - 52.4%, 31,590 cells
   * - r09
     - 5a9eef8
     - top
     - clean rebuild, whole sign-off (FAIL on ir 3.19%)
     - +97.4
     - 0
     - +10.4
     - 213
     - 0
     - 11,667 cells
   * - r10
     - 273d829
     - slice
     - wider M5 straps, whole sign-off (OPEN on mutants)
     - +82.4
     - 0
     - +7.7
     - 0
     - 0
     - 52.5%, 31,648 cells
   * - r10
     - 273d829
     - top
     - M8 at 5.4 um, GDS; whole run stopped at LVS (merged vias)
     - +70.6 (flow)
     - 0
     - +11.5 (flow)
     - 139
     - 0 (router)
     - 11,890 cells
   * - r11
     - a60847e
     - top
     - GDS merge mended, whole sign-off (FAIL on drc M4.W.3)
     - +66.0
     - 0
     - +8.3
     - 139
     - 5,882 (M4.W.3)
     - 11,890 cells
   * - r12
     - 1175f2e
     - both
     - benches and mutants only (27 of 30 slice, 26 of 30 top)
     -
     -
     -
     -
     -
     -
   * - r13
     - 8cecf59
     - slice
     - whole sign-off: SIGNOFF PASS
     - +82.4
     - 0
     - +7.7
     - 0
     - 0
     - 52.5%, 31,648 cells
   * - r13
     - 8cecf59
     - top
     - whole sign-off: SIGNOFF OPEN (drc M4.W.3, tool)
     - +66.0
     - 0
     - +8.3
     - 139
     - 5,882 (M4.W.3, on SRAM rails)
     - 11,890 cells
   * - r14
     - 65517fd
     - both
     - benches and mutants at three draws
     -
     -
     -
     -
     -
     - top 26 of 30 and 17 of 20, slice 27 and 17 (default draw)
   * - r15
     - dafd83e
     - both
     - requirement monitors on RTL and netlists
     -
     -
     -
     -
     -
     - ready in 39 cycles, 7 of 8 top cycles
   * - r16
     - ea86935
     - top
     - spine runs held to M4-M7 (r13 placement)
     - +69.9
     - 0
     - +11.7
     - 43
     -
     - 97 to 99% of bus wire on M4 and M6
   * - r17
     - 67ef539
     - both
     - rail via pads, gates fenced with their drivers
     - +78.7 (flow)
     - 0
     - +9.2 (flow)
     - 0
     - 0 (M4.W.3 gone)
     - top 20,576 cells routed
   * - r18
     - 908f219
     - slice
     - make signoff from a clean checkout: SIGNOFF PASS
     - +82.4
     - 0
     - +7.7
     - 0
     - 0
     - 52.5%, 31,648 cells
   * - r18
     - 908f219
     - top
     - make signoff from a clean checkout: SIGNOFF PASS
     - +93.0
     - 0
     - +8.2
     - 0
     - 0
     - 11,573 cells
   * - r19
     - 52efb9e, 96f1f5c
     - both
     - benches for the mutant survivors: 28 of 30 at the default draw, at least 26 at seeds 2 and 3
     -
     -
     -
     -
     -
     -
   * - r20
     - 7be9980
     - slice
     - make signoff with the release bars from a clean checkout: SIGNOFF PASS (release 1.1)
     - +82.4
     - 0
     - +7.7
     - 0
     - 0
     - 52.5%, 31,648 cells
   * - r20
     - 7be9980
     - top
     - make signoff with the release bars from a clean checkout: SIGNOFF PASS (release 1.1)
     - +93.0
     - 0
     - +8.2
     - 0
     - 0, and 0 at four more DRC draws
     - 11,573 cells
   * - r21
     - 7be9980
     - both
     - power of r20's sign-off by group and unit: 52.68 mW a slice, 10.50 mW of it on bank clock edges without an access, 425.08 mW the strip
     -
     -
     -
     -
     -
     -
   * - r22
     - a4753cb
     - both
     - make signoff with --record from a clean checkout: both levels SIGNOFF PASS; check-faults failed on the views fault case, fixed in c7c6f49
     - +63.8, +75.2
     - 0
     - +6.3, +9.4
     - 0
     - 0
     - slice 42.11 mW, strip 340.40 mW
   * - r22
     - c7c6f49
     - slice
     - make signoff with the release bars from a clean checkout: SIGNOFF PASS (release 1.2), bank clock gates
     - +63.8
     - 0
     - +6.3
     - 0
     - 0, and 0 at four more DRC draws
     - 52.6%, 31,659 cells, 42.11 mW
   * - r22
     - c7c6f49
     - top
     - make signoff with the release bars from a clean checkout: SIGNOFF PASS (release 1.2)
     - +75.2
     - 0
     - +9.4
     - 0
     - 0, and 0 at four more DRC draws
     - 11,350 cells, 340.40 mW
   * - r30
     - 197c2d4
     - slice
     - make signoff with --record (release 1.3 layouts): SIGNOFF PASS, spares and revision field
     - +65.7
     - 0
     - +6.7
     - 0
     - 0
     - 52.2%, 30,549 cells and 360 spares, 41.83 mW
   * - r30
     - 197c2d4
     - top
     - make signoff with --record: SIGNOFF PASS; flat timing failed on the spare flops' tied clocks, fixed in 8ed6686
     - +94.7
     - 0
     - +7.7
     - 0
     - 0
     - 11,349 cells and 356 spares, 338.31 mW
   * - r31
     - 08d645a
     - slice
     - make signoff with the release bars from a clean checkout: SIGNOFF PASS (release 1.3)
     - +65.7
     - 0
     - +6.7
     - 0
     - 0
     - 52.2%, 30,549 cells and 360 spares, 41.83 mW
   * - r31
     - 08d645a
     - top
     - make signoff with the release bars from a clean checkout: SIGNOFF PASS (release 1.3), result budget use 531.2 of 650 ps
     - +94.7
     - 0
     - +7.7
     - 0
     - 0
     - 11,349 cells and 356 spares, 338.31 mW
   * - r32
     - 8b0d5ed
     - top ECO
     - signoff --record of the 1.3.1 metal-only ECO on the r30 base: SIGNOFF PASS, 0 cells added, removed, moved or resized, 39 nets rerouted
     - +94.7
     - 0
     - +8.2
     - 0
     - 0
     - 11,349 cells and 356 spares (16 used), 338.31 mW
   * - r33
     - 4e22bf2
     - slice
     - make signoff with the release bars from a clean checkout: SIGNOFF PASS (release 1.3.1, slice as in 1.3)
     - +65.7
     - 0
     - +6.7
     - 0
     - 0
     - 52.2%, 30,549 cells and 360 spares, 41.83 mW
   * - r33
     - 4e22bf2
     - top ECO
     - make signoff with the release bars from a clean checkout: SIGNOFF PASS (release 1.3.1), base equal to r31's, frozen check passed
     - +94.7
     - 0
     - +8.2
     - 0 (39 nets rerouted)
     - 0
     - 11,349 cells and 356 spares (16 used), 338.31 mW
   * - r34
     - 8039d72
     - slice, top
     - make all with the 1.3 flow on the 1.3.1 function, and the power check alone: hold buffers by kind (slice 1,722 of 2,403 and top 926 of 1,839 serve scan inputs only), the slice equal to 1.3's
     - +53.9 / +96.7 (flow)
     - 0
     - +6.9 / +9.1 (flow)
     - 0
     - not run
     - 30,549 / 11,451 cells, 41.83 mW a slice
   * - r35
     - 611fa71
     - slice
     - make signoff --record on the first 1.4 layouts (chains in clock tree order): SIGNOFF PASS, every project check passed, runs/signoff.csv renewed at 3634eda; scan-only hold buffers 30
     - +51.9
     - 0
     - +10.1
     - 0
     - 0
     - 51.8%, 29,134 cells and 360 spares, 41.82 mW
   * - r35
     - 611fa71
     - top
     - make signoff --record on the first 1.4 layouts: SIGNOFF PASS; scan-only hold buffers 49
     - +92.9
     - 0
     - +10.0
     - 0
     - 0
     - 10,619 cells and 356 spares, 338.13 mW
   * - r36
     - 3634eda
     - slice, top
     - make signoff with the release bars from a clean checkout: SIGNOFF PASS at both levels (29 and 30 checks), nothing pending, record figures unchanged, every project check passed (release 1.4, tag v1.4)
     - +51.9 / +92.9
     - 0
     - +10.1 / +10.0
     - 0
     - 0
     - the layouts of r35, byte for byte
   * - r37
     - 57baa1d
     - top bench
     - bench time measured on 1.4 (54.0 s alone, 65% table loads), then every change on a clk edge and quiet table loads at the pclk rate
     -
     -
     -
     -
     -
     - 145,939 clk cycles at 1.4, 84,252 after
   * - r38
     - 53149ec
     - slice, top
     - mutants at the default draw, seed 2 and seed 3 before and after the new cases (slice late-path cases, top snoops and limits runs)
     -
     -
     -
     -
     -
     - 13 survivors after, each with an argument or a proof
   * - r39
     - 53149ec
     - slice, top
     - make signoff with the release bars from a clean checkout: SIGNOFF PASS at both levels, nothing pending, every project check passed (release 1.4.1, tag v1.4.1)
     - +51.9 / +92.9
     - 0
     - +10.1 / +10.0
     - 0
     - 0
     - the layouts of 1.4 (tag v1.4 built on the same machine), byte for byte

   * - r40
     - 332b5d9
     - slice, top
     - power of the 1.4.1 layouts by field with clock tree share, and enable duty on the workload, before gating
     -
     -
     -
     -
     -
     - 2.63 mW own and 1.26 mW tree in the slice's queue and prune registers
   * - r41
     - 7e4258b
     - slice, top
     - register clock gates, four slice layouts; make signoff --record on the last: SIGNOFF PASS at both levels, runs/signoff.csv renewed at 531aa61
     - +52.7 / +73.5
     - 0
     - +7.8 / +7.3
     - 0
     - 0
     - 108 inserted gates a slice, 40.08 mW a slice, 324.16 mW the strip
   * - r42
     - 160ce02
     - slice, top
     - mutants at the default draw, seed 2 and seed 3 with the 1.5 RTL and the locked benches
     -
     -
     -
     -
     -
     - default slice 28/18, top 30/17; five observable survivors on the new enables
   * - r43
     - 531aa61
     - slice, top
     - make signoff with the release bars from a clean checkout: SIGNOFF PASS at both levels (29 and 30 checks), nothing pending, every project check passed (release 1.5, tag v1.5)
     - +52.7 / +73.5
     - 0
     - +7.8 / +7.3
     - 0
     - 0
     - the layouts of r41, byte for byte
   * - r44
     - 77645bf
     - slice, top
     - make signoff --record on the stop-word mend, laid out again: SIGNOFF PASS at both levels (28 and 29 checks), every project check passed, runs/signoff.csv renewed
     - +66.9 / +49.8
     - 0
     - +10.5 / +9.6
     - 0
     - 0
     - slice 40.20 mW, strip 325.28 mW; mutants slice 27/19, top 27/16
   * - r45
     - 5f11908, 6966bc9
     - slice, top
     - bench, coverage, gate simulation and mutants of the slice again with its lost test, and bench and gate simulation of the top with its own
     -
     -
     -
     -
     -
     - mutants 28/19
