r34 Hold buffers by kind, before the chains follow the clock tree
=================================================================

Run r34 built both levels with ``make all`` at 8039d72, the first commit whose
tree carries the 1.3.1 function, with the flow of release 1.3 (chains
stitched by location after the first global placement). The slice came out
byte for byte equal to the slice of releases 1.3 and 1.3.1 (DEF and netlist
against r31), since its RTL did not change. The sign-off command's power
check ran alone on each level (``signoff run --only power``), and ``make
hold-buffers`` then classified every hold buffer by the inputs that it
reaches through hold, repair and port buffers. Power is at TT on the
workload, as the power check runs it, and rests on the typical-only SRAM
views, so it is an estimate.

.. list-table:: Hold buffers of r34 (``make hold-buffers``)
   :header-rows: 1

   * - Level
     - Kind
     - Count
     - Area (um2)
     - Power (mW)
   * - slice
     - scan inputs only
     - 1,722 (71.7%)
     - 135.68
     - 0.0598
   * - slice
     - functional inputs only
     - 681
     - 60.84
     - 0.0669
   * - slice
     - both
     - 0
     - 0
     - 0
   * - top
     - scan inputs only
     - 926 (50.4%)
     - 76.81
     - 0.0178
   * - top
     - functional inputs only
     - 913
     - 79.18
     - 0.0541
   * - top
     - both
     - 0
     - 0
     - 0

Of the top's 926 scan-only buffers, 916 sit in front of its own flops' scan
inputs and 10 on the hops into the slices' ``scan_in`` pins. The goal of
release 1.4 is therefore at most 344 scan-only hold buffers in the slice and
185 at the top.

Why the links need them
-----------------------

A scratch session on r34's slice placement built the tree as the flow does,
stopped before timing repair and timed every scan link at FF with wires
estimated from the placement. Links within one leaf net had at least
+13.1 ps of hold slack after the 10 ps uncertainty, and the clock arrivals of
their two flops differed by 1.4 ps at most. Links between leaves (7,196 of
9,850) saw up to 27 ps of spread either way, and 531 of them lay under the
5 ps repair margin. The same session walked the new tree order, and the plan
("Scan chains") gives what that predicted.

Counts of releases 1.2 and 1.3
------------------------------

Release 1.3's slice routed with 1,110 fewer cells than release 1.2's. The
slice of tag v1.2 was built again and classified the same way (counts and
area only, no power run):

.. list-table:: Slice hold buffers by release
   :header-rows: 1

   * - Release
     - Scan only
     - Functional only
     - All
     - Clock tree cells
     - Mean insertion at SS, early / late
   * - 1.2 (tag v1.2, rebuilt)
     - 2,463
     - 842
     - 3,305
     - 868
     - 272.6 / 323.8 ps
   * - 1.3 and 1.3.1 (r34)
     - 1,722
     - 681
     - 2,403
     - 738
     - 233.0 / 275.7 ps

So 741 of the 902 fewer hold buffers are scan-only and 161 functional, and
130 of the other cells are clock tree cells. The spares took sites under each
bank, and the tree builder clustered the moved registers into a tree with 130
fewer buffers and about 40 ps less insertion. A shorter tree spreads less
between leaves, which takes buffers off the links between leaves of the
location order and off some functional paths. The remaining 78 cells were
not classified. The insertion figures are the slice's own timing
(``acl_slice_insertion.mk``, written by the 1.4 flow's script on each
layout).

These figures also show that the two constants of the top's budget
constraints in 1.3 and 1.3.1 (265.3 and 314.2 ps) were stale by 32 to 39 ps,
because they were taken from the 1.2 slice's flat timing and the 1.3 tree is
shorter. The top's flow therefore held the slice inputs to a check about
38 ps looser than the budget and the slice outputs to one about 32 ps
tighter. The budget table, which
measures flat timing and uses no constant, passed in both releases. From 1.4
the constants come from the built slice, and flat timing fails when they are
more than 2 ps off.
