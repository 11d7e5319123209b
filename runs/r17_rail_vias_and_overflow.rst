r17 Bank rail vias and the top's global route
=============================================

M4.W.3 at the top
-----------------

The top's DRC in r11 and r13 found 5,882 markers of M4.W.3 (an M4 shape may
not be an even multiple of the 24 nm minimum width tall). Each was the M4 pad
of the via between a slice's 0.216 um M5 strap and an SRAM's 0.096 um supply
rail. The power grid generator stretches that pad over the whole rail, so it
is 96 nm tall. In the slice's own run the deck takes the SRAMs as their LEF
pins and the pad merges with the rail. At the top the SRAMs one level down
are empty, so the pad stands alone and breaks the rule.

The deck's account was right, but the pad height is ours to choose. The
slice's grid now asks for one row of cuts (``-max_rows 1``) and, once the
grid is built, gives every via whose M4 pad is an even multiple of the width
and taller than 72 nm a copy of itself with a 72 nm pad centred on the rail,
and moves the via instances onto it. Two rows of cuts need at least 82 nm,
so the only legal pads inside the rail are 24 nm and 72 nm with one row.
2,970 vias a slice were changed (``via4_5_216_96_1_1_250_58`` and
``VIA45_1_2_58_58``). The cut area per rail crossing halved, and the slice's
static drop stayed at 0.46%.

.. list-table:: Checks on the changed slice and top (commit 2e97062)
   :header-rows: 1

   * - Check
     - Before (r13)
     - After
   * - Slice DRC, LVS, grid, routing, IR
     - pass, 0.46% drop
     - pass, 0.46% drop
   * - Top DRC, M4.W.3 markers
     - 5,882
     - 0, the deck passes (476 of 2,376 windows)

The top's global route
----------------------

The top's global route ended with 139 tracks over the adjusted capacity at
the east edge of the west fence (x = 84 um). A count of the nets that cross
each vertical line of the spine on the r13 placement showed 540 nets west of
x = 52 um, 914 at x = 84 um and 300 east of x = 108 um. The extra nets were
local: 808 gates with made-up names sat between x = 85 and 110 um, outside
every fence, and their wires ran back into the west fence. Synthesis names
registers after their module but most gates not, so the fence patterns
(``ingress.*``, ``write_launch.*`` and so on) had left every such gate free,
and the placer put the west logic's gates in a strip just east of the fence,
pulled toward the first station. The same held for the stations and the tag
store.

The fence script now adds each free gate to the fence whose cells drive all
of its inputs, with input ports counted as the end at their edge, until no
gate joins. 658 gates joined the west fence, 216 to 278 each station, 470 the
tag fence and 44 the east fence. The global route then ended with 3 tracks
over, all single tracks at the spine's centre. With the non-default rules
taken off in a scratch session the overflow was zero, so those were the
double-spaced upper levels of the trees below the taps, which span one
station or one end. Those trees are now built without a non-default rule.
The trunk keeps its own.

The bus plan's steering (r16), which holds every net spanning 20 um or more
to M4-M7, was then merged. On top of the two changes above it left 4 tracks
over on M6 west of two stations, where the supply stacks' M6 pads leave few
tracks. M4, M6 and M7 hold no pins in the spine, so their reserve was lowered
from 0.25 to 0.15, which cleared them. With the reserve on M6 and M7 alone,
one track remained on M4 at station 1.

.. list-table:: Top global route, flow's own timing
   :header-rows: 1

   * - Layout
     - Overflow after the first route (tracks)
     - After repair
     - Setup at SS, hold at FF (ps)
   * - r13
     - 139
     - 124
     - +66.0, +8.3 (sign-off)
   * - gates fenced with their drivers
     - 3
     - 3
     - +82.8, +9.1
   * - and no double spacing below the taps
     - 0
     - 0
     - +84.2, +8.9
   * - and spine runs held to M4-M7 (r16)
     - 4
     - 4
     - +77.7, +9.1
   * - and a reserve of 0.15 on M4, M6 and M7
     - 0
     - 0
     - +78.7, +9.2

The pictures show the congestion of the global route at the west end,
redrawn by OpenROAD's global router on each layout's placement (r13 left,
after the changes right): ``runs/top_congestion_r13.png`` and
``runs/top_congestion_r14.png``. The red band at x = 60 to 110 um is gone.

On the layout with 3 tracks over, a smaller reserve on M2, on M4 or on M5 to
M7 alone left the 3 tracks, which pointed away from capacity and toward the
double spacing. Letting the router run all its rounds (``-congestion_iterations 50``) on the
layout with 3 tracks over left the 3 tracks, so that setting was not kept.

With the markers gone, the pending row for M4.W.3 and ``make
check-drc-rails``, which stood in for it, were removed. The top's DRC above
ran on the layout before the steering was merged. The grid is the same in
both, and the final layouts are judged again by the whole sign-off.
