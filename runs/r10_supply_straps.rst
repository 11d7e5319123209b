r10 Supply straps for the top's drop
====================================

r09 showed that the top's drop came from the slices' own M5 straps between
the middle line, where the analysis puts a slice's current, and the nearest
M8 crossing, and from the via stacks there. Two changes act on exactly that
path:

* The top's M8 straps went from a 10.8 um to a 5.4 um pitch for each rail.
  Every M8 strap drops a stack onto every slice strap that it crosses, so the
  longest run along a slice strap to a stack is halved and there are twice as
  many stacks. The M8 width stays at 0.544 um, under the M6 width limit that
  the stack's pad must keep.
* The slices' M5 straps went from 0.12 um to 0.216 um, the next width that
  the layer's rule allows. The slice's router fills 14% of M5 (it was 10%),
  with no overflow.

The M8 pitch was tried alone first, and both together after, each on a layout
of its own judged by ``signoff run --only ir``:

.. list-table:: Worst static drop at the top, TT, slices at their own power
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
   * - r09: slice straps 0.12 um, M8 at 10.8 um
     - 3.19%
     - 2.92%
   * - M8 at 5.4 um only
     - 1.84%
     - 2.005%
   * - both changes (r10)
     - 1.19%
     - 1.09%

The limit is 2%. The slice's own drop fell from 0.52% to 0.46%.

Setup slack moved with the new grid. The slice's sign-off now reads +82.4 ps
(was +59.8) and hold +7.7 ps at FF (was +6.0). The top's flow reports +70.6
ps at SS after routing (was +94.3) and +11.5 ps of hold, and its global route
ends with 139 tracks over the adjusted capacity (was 213), none of them short
of real tracks. Flat timing across both levels reads +71.4 ps setup at SS and
+7.9 ps hold at FF, and every bus segment stays positive (worst +149.3 ps).
The scan shift and four-state reset simulations of both levels pass on the
new netlists.

The slice's whole sign-off ended OPEN on its mutants alone, with 26 checks
passed. The top's whole run was stopped after its LVS failed on the GDS:
``acl_slice is not drawn as in its library``. Both levels name generated vias
by layers and cut array only, and with the wider slice straps
``VIA45_1_2_58_58`` stood for a different shape at each level. The GDS merge
joins cells by name, so every slice got both shapes. The top's own vias are
now renamed before the merge, the slice cell in the top's GDS equals the
slice's GDS cell for cell, and ``--only lvs`` passed on the rebuilt GDS. The
top's whole run on it is r11.
