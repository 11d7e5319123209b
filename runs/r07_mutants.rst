r07 Testbench speed and mutants
===============================

The first top bench took about 136 s for its eight runs, against the 40 s
that the sign-off tool allows for all runs together, because the eight slices
simulate at about 1.4 us of simulated time per second and most of that time
went into table loads over APB (three transfers for each 64-bit word). The
bench now writes every word that the slices share once with WTARGET bit 15,
skips WDATA_LO and WDATA_HI when unchanged, merges the APB and presetn runs
into the reset run, and sweeps only the reset phases that matter. The top
bench now runs in 19.6 s by the sign-off tool's timing (seven runs, 56 us
simulated) and the slice bench in 0.6 s (eight runs). No case was dropped.

Boundary checks are now exact where the interface is exact: the budget
hand-over (keys 41 and 42 edges after the last key, for 38 to 37, 37 to 2 and
2 to 38), the root count from the write's landing edge, STATUS after a
refused write (0x4, and 0x5 in clk reset), the last result at F+2, exactly one
withheld key per all-slice write in traffic, and the clamp ends (0 and 1 act
as 2, 39 and 63 as 38, 37 differs from 38 by timed keys).

.. list-table:: Mutants (sign-off draw: 30 over all modules, 20 in control logic)
   :header-rows: 1

   * - Level
     - Bench runs
     - All, caught
     - Control, caught
   * - slice, first bench (r06)
     - 6
     - 19 of 30
     - 75%
   * - slice, now
     - 8
     - 21 of 30
     - 17 of 20
   * - top, now
     - 7
     - 17 of 30
     - 10 of 20

Both levels miss the bar of 26 of 30, and the top also misses 14 of 20. Most
survivors change only how many bank reads a search makes (a prune compare
stuck at 1, a snoop compare stuck at 0, a reader kept one cycle longer) or a
lost-path flag of one slot at one level. At the slice, the runs that load a
stage to its limit now catch some of these (a stress run with writes that
stall every bank mid-visit, and 40-word visits at L4, L6 and L7). At the top
a survivor sits in one of eight slice instances, and the merge hides a wrong
result of a group that does not decide the key, so catching it needs more
distinct tables per slice than the 40 s limit leaves room for. One
survivor (the L0 snoop of the evaluate best) is probably unreachable, because
an L0 path goes stale at age 11, before any leaf hit can exist. A budget of 2
cannot be told from 3 at the ports, because the shortest search still runs
at edge 3.

The misses stand in signoff/pending. The next attempt is per-slice tables at
the top with one deciding group per key, and per-slot lost paths at every
level in the slice bench.
