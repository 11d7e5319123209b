Sheridan-ACL design plan
========================

Sheridan-ACL is the ACL lookup engine of one ingress pipe. It takes a 128-bit
key every second cycle at 1.0 GHz and answers each key exactly 48 cycles later
with the best matching rule of up to 2,048 ternary rules. The rules are split
into eight groups of 256, and each group is searched by its own slice. The
strip holds eight copies of one hardened slice in four pairs along a central
spine, and a thin top level that distributes keys, merges results and loads
the tables from APB. The block is built in ASAP7. What is seen at the ports is
specified in the interface description; this page explains how the design
meets it and derives its sizes and margins.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Cells after synthesis (planned)
     - SRAMs
   * - top
     - ``acl_top``
     - 1
     - 5,297 (10,000)
     - none of its own
   * - partition
     - ``acl_slice``
     - 8
     - 25,507 (25,000)
     - 8 ``fakeram_256x64`` (node banks), 1 ``fakeram7_256x32`` (rule list)

The planned sizes were estimates. The table below gives the measured counts
of the release 1.3 build (run r31, ``make check-cell-counts``), by
the names that the flow gives the cells it inserts. Taps include the row end
cells. The spares are counted apart and are not in the total. Fill and decap
cells (61,615 in a slice, 112,282 at the top) and the macros are not counted.
The top is about half its planned size after synthesis, because the slices
hold all the search logic, but the spine's repeaters, the hold buffers and
the taps of its long rows more than double it once it is laid out.

.. list-table:: Measured cells by kind
   :header-rows: 1

   * - Level
     - Stage
     - Logic
     - Taps
     - Clock tree
     - Hold buffers
     - Repeaters
     - Spares
     - Total without spares
   * - slice
     - synthesis
     - 25,507
     - 0
     - 0
     - 0
     - 0
     - 0
     - 25,507
   * - slice
     - placed
     - 25,526
     - 3,803
     - 0
     - 0
     - 2,279
     - 360
     - 31,608
   * - slice
     - routed
     - 25,479
     - 3,803
     - 738
     - 2,403
     - 1,929
     - 360
     - 34,352
   * - top
     - synthesis
     - 5,297
     - 0
     - 0
     - 0
     - 0
     - 0
     - 5,297
   * - top
     - placed
     - 5,296
     - 8,897
     - 0
     - 0
     - 5,062
     - 356
     - 19,255
   * - top
     - routed
     - 5,309
     - 8,897
     - 472
     - 1,669
     - 3,899
     - 356
     - 20,246

With eight slices the strip holds 209,353 cells after synthesis, 272,119 as
placed and 295,062 as routed, or 255,741 routed without the taps, and 3,236
spares besides. Release 1.3.1 has the same cells as 1.3.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Registers
   * - ``clk``
     - 1.0 ns
     - 10.0 ns
     - search, spine and slices
   * - ``pclk``
     - 5.0 ns
     - 10.0 ns
     - APB registers of the top, asynchronous to ``clk``

The modes are ``func`` and ``shift``. In ``shift`` the scan enable is 1 and
both clocks run at 100 MHz. Slices see only ``clk``. Setup is closed at SS
(0.63 V, 100 C) and hold at SS and FF, with 30 ps of setup and 10 ps of hold
uncertainty and 5% on-chip variation.

Search
------

Each group is a ternary trie on 16-bit strides, so a key walks eight levels,
one per 16-bit chunk, most significant chunk first. A slice has one stage per
level and a leaf stage, each with its own bank. A search is a set of live
paths. A path is a token (timestamp, node address, edge count, the parent
edge's bound, and the best priority found so far) that waits in its stage's
fan-out queue. A stage pops one visit, reads the node's edges on consecutive
cycles, compares each with the key chunk, and pushes a child token into the
next stage's queue for every edge that matches and can still beat the key's
best. The leaf stage reads rule words, and a hit with a better priority
updates the key's entry in the slot table.

Pruning is what keeps a search short. Edges are stored in falling order of
their bound, so a visit stops at the first edge that cannot beat the best so
far. A leaf hit is broadcast to the whole slice in the next cycle, and every
path holder (queue entries, readers and evaluate registers) raises its carried
best from it, so the hit reaches every prune check on the next cycle. We took
this arrangement from the broadcast and collect circuit of "Architecture of a
massively parallel routing machine" (section 3, item 2), where one broadcast
reaches every processor and one collect ORs a flag from all of them.

The collect ends a search. At the key's collect edge (the search budget,
38 edges after the slice took the key, unless software lowered it) every path
holder compares its timestamp with the retiring one, and the hits are ORed
across the slice over two pipelined cycles. The same compare kills those
paths, so no path outlives its key and a timestamp can be reused 64 cycles
later. A key with a path still alive, or one that lost a path, is answered as
a timeout.

Two further drops keep one bad key from hurting others. A child pushed into a
full fan-out queue is lost, and its key times out. A path that can no longer
reach the leaf before its collect edge is dropped by its stage in the same
cycle, in parallel for all holders and without a bank read, so that a backlog
left by one long visit clears within a few keys (DR-12 of the design review).

Slice pipeline
--------------

Slice edges count from the edge at which the slice's input register takes the
key (slice edge 0). At edge 1 the key chunks are written into the eight
32-slot chunk stores (slot = timestamp bits 5:1), the key's slot table entry
and lost-path flags are cleared, and the root token enters the level-0 queue.
A table write lands in its bank at the same edge 1, and a search read of that
bank wanted in that cycle waits one cycle.

Each stage is a two-cycle pipeline:

* Issue. The stage's reader (when it is in the middle of a node) and the
  queue's pre-selected head are both compared with max(carried best,
  broadcast of the same cycle). The compares run in parallel and the
  broadcast's timestamp match selects one of each pair, to keep the path to
  the SRAM's enable short. The reader reads its next word unless it is
  pruned, stale or retired, or the word under evaluation stops its visit. In
  every other cycle without a table write the head has the bank: a head that
  can still win sends its address to the bank, and its key chunk is read from
  the chunk store and registered.
* Evaluate. The edge word arrives 218 ps after the clock (typical view). A
  matching edge whose bound beats the best so far pushes its child straight
  into the next stage's head register when that stage is idle, else into its
  queue. A word that cannot win stops the visit, and in the same cycle the
  head is read in place of the reader's next word, so a visit costs one cycle
  for each word it reads, the stopping word included. The bank's read data,
  the stop compare and the issue select therefore lie ahead of the next read
  address in one cycle.

Without contention a path whose first edge matches at every level reaches the
leaf at edge 17 and records its hit at edge 19. The worst case without
contention (the second edge matches at every level, two rule words) reaches
the leaf at edge 25 and records its hit at edge 28. A budget of 29 is the
lowest that answers that case, and 30 is what the specification promises.

The collect runs over three edges. At edge b every holder of the retiring
timestamp is killed and each stage registers whether it held one alive or
had lost one, at b+1 the flags are ORed across the slice, and at b+2 the
timeout flag enters the slot table. The output register at edge 40 takes the
slot table's entry, and at b = 38 it takes the OR register directly.

A path at stage L (the leaf is stage 8) is dropped as stale once its age
reaches b - 3(9 - L), the reader one edge later. At the reset budget that is
age 11 at L0, 14 at L1 and so on up to 32 at L7 and 35 at the leaf. A limit of
two edges a level, which is what a path needs without contention, proved too
tight: behind a long visit every later key then aged past its limit at the
next level, and one long visit made nearly every following key time out.
Three edges a level keeps the damage to a few keys (DR-12).

Queue depth. The first synthesis (SS, RVT and LVT) gave these counts. We set
the depth to 6, the count nearest 25,000 cells. All smoke tests pass at each
depth.

.. list-table::
   :header-rows: 1

   * - Queue depth
     - Cells
     - Registers
   * - 4
     - 22,445
     - 8,756
   * - 6 (chosen)
     - 25,010
     - 9,638
   * - 8
     - 28,062
     - 10,520
   * - 12
     - 34,352
     - 12,284

Pipe schedule
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Register edge (key at edge 0)
   * - West input register
     - 1
     - 0
   * - Key stations to pair ``i``, one hop a pair
     - 1 + ``i``
     - 1 + ``i``
   * - Slice, input register to output register
     - 41
     - 2 + ``i`` to 42 + ``i``
   * - Pair merge at the spine centre of pair ``i``
     - 1
     - 43 + ``i``
   * - Chain merges east to the last pair, then the east output register
     - 4 - ``i``
     - 44 + ``i`` to 47
   * - Total, sampled by the receiver
     - 48
     - 48

Keys and results both move east one pair an edge, so each chain merge sees
the same key from both sides. The top's own share is 7 cycles (1 + 1 + ``i``
for the key, 1 for the pair merge, 4 - ``i`` for the result), within the 8
that the requirements allow for distribution, return and merging. With the
budget at 30 the slice's result is final at slice edge 32, and the key is
answered in 40 cycles, which is the requirement for a search without
contention. The reset budget of 38 leaves 8 cycles of slack for contention.

Floorplan
---------

The strip is a 5:1 rectangle between the match-action stages to the north and
buffer admission to the south, with no pins on its long edges. Key, clock and
APB enter on the west edge and results leave on the east edge. Four pairs stand
from west to east. In each pair the north slice is placed at R0 and its south
twin at MX across the spine. The west end holds the input registers, the APB
block, the synchronizers and the tag store, the east end the output register
and the alignment, and the stations sit in the spine at the centre of each
pair.

Slice size. The nine SRAMs take 5,970 um2 (eight of 702 um2 and one of
351 um2). At the first placement the slice held about 5,600 um2 of cells and
taps, and the clock tree and hold repair (the SRAM inputs need about 50 ps of
hold each) add about a tenth, so the core must hold about 12,100 um2 at the
specification's 52%, about 23,000 um2.

Strip size. The slice's width W and height H must also make the strip 5:1.
Two slices and a 20 um spine make the strip 2H + 20 high, and four slices,
three channels of 8 um and 25 um at each end make it 4W + 74 wide, so
4W + 74 = 5(2H + 20), which is W = 2.5H + 6.5. With a core margin of 2.16 um
on each side, (W - 4.32)(H - 4.32) = 23,000 gives H of about 98 um. The bank
pins sit on M4 tracks 48 nm apart and the rows are 270 nm high, so the bank
bottoms, and with them the die height, fall on a 2.16 um grid: we take
H = 97.2 um and W = 251.0 um. The first placement on that die reached 50.5%
(run r03). The top's floorplan snaps the spine to whole rows (75 rows,
20.25 um) and stretches the channels to 8.21 um, so the strip is 1,078.7 um
wide and 214.65 um high, a ratio of 5.025 (run r05).

Bank order. The nine banks stand in one row along the slice's outer edge,
away from the spine, with their pins (all on the macro's left edge) toward a
channel of their own stage's logic. We checked the order from west to east
with the block cost of "Examination of block arrangement problem on 3D
integrated microprocessor" (section 4.3): transfers times width times
Manhattan distance, summed over all pairs of units. ``flow/block_cost.py``
counts, per key, two child tokens of 46 bits between neighbouring levels, one
broadcast of 19 bits and the collect and retire traffic from the leaf to every
stage, and the 31-bit result to the pins at the middle.

.. list-table::
   :header-rows: 1

   * - Order, west to east
     - Block cost
   * - L0 L1 L2 L3 L4 L5 L6 L7 leaf
     - 53,476
   * - L0 L1 L2 L3 leaf L4 L5 L6 L7 (chosen)
     - 46,060
   * - L0 L1 L2 L3 L4 leaf L5 L6 L7 (lowest of all orders)
     - 45,329
   * - L0 L2 L4 L6 leaf L7 L5 L3 L1
     - 103,713

We keep the leaf in the middle. It is within 2% of the lowest cost, and it
puts the broadcast and the collect at most four stages from any stage in
either direction and the result next to the result pins.

Pins. All slice pins sit on the spine edge, in one order that serves both
orientations, because MX keeps the x order. Each stage's 16 key chunk pins lie
beneath that stage, the result pins and ``clk`` at the middle next to the
leaf, the write bus beside them, and scan at the two ends.

Slice port budgets
------------------

Each slice is timed alone against budgets that the top's stations meet, and
the same paths are timed flat across both levels at sign-off. The station
register of a pair sits at the spine centre, next to the middle of both
slices' pin rows. Budgets count from the mean clock arrival at the slice's
registers. An input budget is the time after that arrival by which the top
delivers the pin, and an output budget is the time before the next edge that
the top needs from the pin to its register.

The first budgets (300 ps on inputs, 400 ps on outputs) came from estimates
of the top's logic, and the release 1.1 layouts showed them wrong on both
main groups. The top delivered the latest key bit 342.8 ps after the mean
arrival and its pair merge needed 566.2 ps before the edge, while the slice
alone had +360 ps of slack behind its key pins and +290 ps ahead of its
result pins. Only flat timing closed the strip, so a slice rebuilt to its
budgets could have broken it. The budgets below are split again from those
measured figures, so that each side keeps a margin of its own.

.. list-table:: Slice port budgets
   :header-rows: 1

   * - Pins
     - Mode
     - Budget (ps)
     - Top's use, release 1.1 (ps)
     - Slice's own path, release 1.1 (ps)
   * - ``key_*``
     - func
     - 450 after
     - 342.8
     - about 310
   * - ``wr_*``
     - func
     - 300 after
     - 231.6
     - about 250
   * - ``rst_n``
     - func
     - 300 after
     - 214.9
     - about 580
   * - ``res_*``
     - func
     - 650 before
     - 566.2
     - about 280
   * - ``scan_in*``, ``scan_en``
     - shift
     - 4,000 after
     - 494.6
     - about 260
   * - ``scan_out*``
     - shift
     - 4,000 before
     - 442.4
     - about 330

The slice's own path is what remains of the period after the budget, the
30 ps setup uncertainty and the slice's slack at the old budget. The key pins
feed the chunk stores through one pin buffer and a short run, so we give the
key 450 ps. The top then keeps about 107 ps over its station, wire and
repeaters, and the slice about 210 ps. The write bus and the reset keep
300 ps, where both sides already had 68 ps or more. The results leave from
the collect registers beside the pins, while the pair merge needs a 12-bit
compare, a 31-bit select and hold buffers before the station register. The top's
use moved between 566 and 595 ps from one layout of the top to the next, and
the slice's own path between 216 and 280 ps, so we give the results 650 ps.
That leaves the top 55 ps or more, and the slice at least 40 ps. The scan ports are timed in shift mode
only, where the period is 10 ns, so each way gets 4 ns and the slice keeps
2 ns for its own run between pin and chain. In functional mode they keep the
300 and 400 ps of the first budgets, so that the flow, which times both
modes in one period, can still repair them. ``doc/integration.rst`` gives the
measured use and slack of each group on the release layouts.

The top is laid out against the slice's Liberty views, which hold only the
whole path, so the top's own part used to move with every layout of the top
(the results took 566 ps in one and 605 ps in the next). The top's placement
repair, its tree and every later repair therefore also read
``constraints/acl_top_budgets.sdc``, which bounds the top's part of each
group as the budget table counts it. The mean register arrival of a slice is
taken as the arrival at its clock pin plus the registers' mean insertion
behind it (``SLICE_INSERTION_EARLY`` and ``SLICE_INSERTION_LATE`` in the
top's settings), and as 0 while the clock is still ideal. An input pin gets a
data check from the clock port, so that the library's own setup check at the
pin stays in force. For example, a key pin of a slice whose clock pin sees
clk at 539.8 ps late gets its required time at 539.8 + 314.2 + 450 = 1304 ps.
The paths out of a result pin are bounded from the first top pin on its net
to the top's registers, with the credit for shared clock wires that the same
path gets in flat timing, while the paths from the slice's clock still run
through to their single-cycle checks. On the layouts of the top, the bounds
of the functional groups read within 1.1 ps of the budget table's margins.
A scan chain that leaves the strip at an output port is bounded without the
clock arrival at the top's registers, so its margin reads about 0.7 ns
smaller than the table's, which still leaves 2.8 ns. Sign-off does not
read them, since the budget table judges the split and flat timing the whole
path. The slice's ``scan_en`` is not bounded, because shift mode holds it by
case analysis.

Spine buses
-----------

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Direction
     - Stations
   * - Key (a valid for each slice, timestamp, data, reset)
     - 143
     - west to east
     - one per pair, feeding both slices
   * - Tag and search flags
     - 14
     - west to east end
     - one per pair
   * - Table write
     - 76 plus 8 valids
     - west to east
     - one per pair
   * - Result
     - 31
     - east
     - pair merge, then one chain merge per pair
   * - Scan
     - 6
     - west to east
     - none

The long runs use the horizontal layers M6 and M4 in the spine. M7 is vertical
in ASAP7 and carries only drops to the slice pins, the clock and supply vias
(DR-11). A 20 um spine gives about 310 M6 and 410 M4 tracks against about 370
wires at its busiest point. Each station-to-station segment is about 255 um
and gets repeaters placed by the flow. The bus plan report gives each
segment's routed wire on every layer and its slack from extracted parasitics,
and fails on a segment whose slack is not positive.

The tables below are the bus plan report of the release layouts (run r18, commit 908f219), written by
``make check-bus-plan`` from the routed top. The wire of a segment is the
whole length of its nets, so a station's drops to its slices count in the
segment that leaves the station. The last but one column is the share of the
horizontal wire (M2, M4 and M6) that lies on M4 and M6. A feedthrough would
be a path of a segment through a slice's pins, which the plan does not allow.

.. Written by make check-bus-plan (flow/checks/bus_plan.tcl) from run r18.

.. list-table:: Spine buses, routed, slack on extracted wires at SS
   :header-rows: 1

   * - Bus
     - Bits
     - Stations
     - Repeaters
     - Feedthroughs
     - M2 (um)
     - M3 (um)
     - M4 (um)
     - M5 (um)
     - M6 (um)
     - M7 (um)
     - Horizontal wire on M4 and M6
     - Worst segment slack (ps)
   * - Key (valids, timestamp, data, reset)
     - 143
     - 4
     - 1973
     - 0
     - 2356
     - 647
     - 63247
     - 5378
     - 59347
     - 3347
     - 98%
     - +234.6
   * - Tag and search flags
     - 14
     - 4
     - 265
     - 0
     - 218
     - 74
     - 9341
     - 398
     - 8460
     - 314
     - 99%
     - +341.6
   * - Table write (valids, bank, address, data)
     - 84
     - 4
     - 1150
     - 0
     - 958
     - 1364
     - 39296
     - 4230
     - 31505
     - 1450
     - 99%
     - +262.5
   * - Result
     - 31
     - 7
     - 521
     - 0
     - 650
     - 276
     - 14971
     - 688
     - 12691
     - 165
     - 98%
     - +179.9
   * - Scan (chains through the slices)
     - 4
     - 0
     - 80
     - 0
     - 27
     - 50
     - 2041
     - 391
     - 2557
     - 247
     - 99%
     - +165.4

.. list-table:: Spine segments, routed wire and slack on extracted wires at SS
   :header-rows: 1

   * - Bus
     - Segment
     - Bits
     - Repeaters
     - Feedthroughs
     - M2 (um)
     - M3 (um)
     - M4 (um)
     - M5 (um)
     - M6 (um)
     - M7 (um)
     - Horizontal wire on M4 and M6
     - Slack (ps)
   * - key
     - west to pair 0
     - 143
     - 257
     - 0
     - 782
     - 197
     - 6049
     - 320
     - 4562
     - 94
     - 93%
     - +302.5
   * - 
     - pair 0 to pair 1
     - 141
     - 584
     - 0
     - 519
     - 139
     - 19679
     - 1757
     - 18188
     - 1169
     - 99%
     - +258.5
   * - 
     - pair 1 to pair 2
     - 139
     - 573
     - 0
     - 610
     - 162
     - 19136
     - 1626
     - 18088
     - 1074
     - 98%
     - +234.6
   * - 
     - pair 2 to pair 3
     - 137
     - 559
     - 0
     - 444
     - 149
     - 18383
     - 1676
     - 18508
     - 1011
     - 99%
     - +307.1
   * - tag
     - west to pair 0
     - 14
     - 50
     - 0
     - 35
     - 15
     - 1040
     - 128
     - 946
     - 246
     - 98%
     - +533.6
   * - 
     - pair 0 to pair 1
     - 14
     - 53
     - 0
     - 28
     - 7
     - 1765
     - 45
     - 1820
     - 26
     - 99%
     - +499.1
   * - 
     - pair 1 to pair 2
     - 14
     - 56
     - 0
     - 43
     - 7
     - 2056
     - 83
     - 1532
     - 18
     - 99%
     - +460.3
   * - 
     - pair 2 to pair 3
     - 14
     - 55
     - 0
     - 22
     - 10
     - 1966
     - 75
     - 1625
     - 19
     - 99%
     - +518.5
   * - 
     - pair 3 to east
     - 14
     - 51
     - 0
     - 90
     - 35
     - 2514
     - 68
     - 2537
     - 5
     - 98%
     - +341.6
   * - write
     - west to pair 0
     - 84
     - 153
     - 0
     - 372
     - 147
     - 3807
     - 206
     - 3424
     - 56
     - 95%
     - +496.7
   * - 
     - pair 0 to pair 1
     - 82
     - 366
     - 0
     - 213
     - 356
     - 11888
     - 1317
     - 9824
     - 434
     - 99%
     - +262.5
   * - 
     - pair 1 to pair 2
     - 80
     - 317
     - 0
     - 185
     - 472
     - 11687
     - 1322
     - 9461
     - 410
     - 99%
     - +303.2
   * - 
     - pair 2 to pair 3
     - 78
     - 314
     - 0
     - 187
     - 389
     - 11914
     - 1386
     - 8796
     - 550
     - 99%
     - +298.0
   * - result
     - pair 0 to chain 0
     - 31
     - 100
     - 0
     - 78
     - 18
     - 4165
     - 279
     - 3079
     - 72
     - 99%
     - +532.3
   * - 
     - chain 0 to chain 1
     - 31
     - 98
     - 0
     - 146
     - 41
     - 4042
     - 140
     - 2932
     - 27
     - 98%
     - +181.8
   * - 
     - pair 1 to chain 1
     - 31
     - 79
     - 0
     - 210
     - 60
     - 3738
     - 109
     - 2466
     - 17
     - 97%
     - +184.9
   * - 
     - chain 1 to chain 2
     - 31
     - 55
     - 0
     - 115
     - 48
     - 2038
     - 87
     - 1666
     - 14
     - 97%
     - +209.1
   * - 
     - pair 2 to chain 2
     - 31
     - 22
     - 0
     - 122
     - 97
     - 1344
     - 46
     - 733
     - 5
     - 94%
     - +282.5
   * - 
     - chain 2 to east
     - 30
     - 129
     - 0
     - 77
     - 39
     - 4459
     - 180
     - 4952
     - 52
     - 99%
     - +179.9
   * - 
     - pair 3 to east
     - 30
     - 38
     - 0
     - 102
     - 61
     - 1803
     - 47
     - 1820
     - 2
     - 97%
     - +253.1
   * - scan
     - west to slice 0
     - 4
     - 6
     - 0
     - 22
     - 8
     - 39
     - 27
     - 50
     - 61
     - 80%
     - +276.2
   * - 
     - slice 0 to slice 1
     - 4
     - 12
     - 0
     - 0
     - 0
     - 395
     - 70
     - 444
     - 16
     - 100%
     - +259.2
   * - 
     - slice 1 to slice 2
     - 4
     - 0
     - 0
     - 0
     - 19
     - 17
     - 42
     - 38
     - 21
     - 100%
     - +446.4
   * - 
     - slice 2 to slice 3
     - 4
     - 12
     - 0
     - 0
     - 0
     - 390
     - 63
     - 448
     - 19
     - 100%
     - +234.9
   * - 
     - slice 3 to slice 4
     - 4
     - 0
     - 0
     - 0
     - 0
     - 38
     - 62
     - 16
     - 20
     - 100%
     - +421.1
   * - 
     - slice 4 to slice 5
     - 4
     - 12
     - 0
     - 0
     - 0
     - 227
     - 36
     - 612
     - 51
     - 100%
     - +240.3
   * - 
     - slice 5 to slice 6
     - 4
     - 0
     - 0
     - 0
     - 20
     - 33
     - 41
     - 22
     - 21
     - 100%
     - +448.0
   * - 
     - slice 6 to slice 7
     - 4
     - 12
     - 0
     - 0
     - 0
     - 245
     - 42
     - 593
     - 37
     - 100%
     - +264.2
   * - 
     - slice 7 to east
     - 4
     - 26
     - 0
     - 4
     - 2
     - 656
     - 8
     - 333
     - 2
     - 100%
     - +165.4

In the r13 layouts the plan's layers did not fully hold. 29% of the key bus's
horizontal wire and 28% of the write bus's ran on M2, with runs of up to 90 um,
most of them in the 60 um west of each station, where the buses close in on
the station's registers and cross the drops to the slices. From run r16 on,
the top's global route gives M4 to M7 to every net that spans 20 um or more of
the strip (``SPINE_LAYERS`` and ``SPINE_RUN``), except the nets of ports and
their buffers, which keep every layer for hold repair. The share on M4 and M6
is then 97% to 99% for every bus, and every segment keeps positive slack (worst
+168.0 ps), as ``runs/r16_bus_layers.rst`` records. In the release layouts
(r18) the shares are 98% to 99% and the worst segment has +165.4 ps. A segment never reaches
100%, because the pins' access on M2 counts with its nets.

Clocking
--------

The clock enters at the west edge and runs as a trunk to the middle of the
strip, and from there along matched branches east and west with a tap at the
centre of each pair. A trunk that ran east with the data would reach the east
output register 300 to 500 ps after the west input register, and sign-off
holds every port register within 50 ps (5% of the period) of the mean arrival of its
clock's registers (DR-9). Each slice's clock pin is tapped early by the
slice's own insertion delay, so that slice and top registers meet in flat
timing. ``pclk`` stays at the west end and needs only a small local tree.

Bank clock gates
~~~~~~~~~~~~~~~~

Each SRAM is clocked through a clock gate in its wrapper (``acl_node_bank``,
``acl_rule_bank``). The gate passes the edge of a cycle in which the bank is
accessed, read or written, and every edge while ``scan_en`` is high. Its
enable is the bank's chip enable (``table_write || read``), the same signal
that drives the SRAM's ``ce_in``. The SRAM's Liberty charges 1.345 pJ on each
clock edge whether it is enabled or not, 2.7 mW a bank at 1 GHz, while the
workload enables the banks in 34% to 75% of cycles, so without the gates a
slice spends about a fifth of its power (10.5 mW) on edges that do nothing.

The enable settles from the stage's registers in the cycle before the edge
that it gates, exactly as the chip enable did, and the gate latches it while
the clock is low. The gate therefore adds no cycle, and a write or read is
taken at the same edge as before. The setup of the gate's latch (about 80 ps
at SS) replaces the SRAM's own 50 ps setup on ``ce_in``, and the gate's clock
pin sees the edge one gate and one buffer ahead of the SRAM pin, so the enable
path loses 100 to 120 ps against the old ``ce_in`` path. Address, write data
and write enable still go to the SRAM pins and keep their old timing.

With the clock stopped the SRAM's read data hold the last word read instead
of changing. The stage samples the word only in the cycle after a read, and a
read always gets an edge, so nothing depends on the held value.

The gate sits beside the bank's clock pin. The pin loads 25 fF, which the
gate cannot drive within the 60 ps clock slew limit, so the layout puts the
bank's own clock buffer between gate and pin. The gate's clock input is left
off the clock while the register tree is built, and then hangs on the branch
of the tree that brings the SRAM pin nearest the mean arrival of the slice's
registers. The bank pins then lie within about 30 ps of that mean, about as
close as the ungated banks did (which were 10 to 45 ps after it), and hold at
FF is repaired against the gated arrival. Scan flops never sit behind a bank
gate, and the SRAMs are not in the chains. In shift mode ``scan_en`` opens
every bank gate, and the chip and write enables follow the shifted state, so
a scan test leaves the tables undefined and they must be written again.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Up to release 1.4.1 about 1,450 registers of each slice were clocked on every
edge although they hold on most cycles: the head token and the ring entries'
best priorities in the stage queues, and the reader, evaluate and lost-path
registers of the prune side. Run r40 measured them on the 1.4.1 layouts. The
queue and prune registers with an enable drew 1.74 mW of their own power and
0.83 mW of clock tree above them, and the plain evaluate registers, the key
chunk under evaluation, the reader's best and the lost-path flags another
0.89 mW and 0.42 mW.

From release 1.5 these registers are gated. The RTL writes each one as a
register with an enable, and synthesis inserts the gate (the cell of the bank
gates, ``ICGx1``), one for each distinct enable of a stage. Registers that
share an enable share a gate, up to 64 bits, and the tree builder buffers
behind it. A level stage has four gates on its reader, evaluate and key chunk
registers (35, 18, 12 and 16 bits, by the table below) and the leaf three,
since it has no key chunk. With the queue and flag gates that makes 116
inserted gates a slice. We did not instantiate the clock gate wrapper for these groups,
because every instantiated gate is a clock domain of its own in the
simulator (run r37), so the RTL bench would slow down again. Inserted gates
exist only in the netlists.

.. list-table:: Gated groups of one stage, with the workload's enable duty
   :header-rows: 1

   * - Group
     - Bits
     - Enable
     - Duty, 1.4.1 enable
     - Duty, new enable
   * - head token (time stamp, address, count, bound)
     - 34
     - ``head_free && (ring_live || push_request)``
     - 95.4%
     - 53.0%
   * - head token best
     - 12
     - the same, or ``head_valid && head_snoop``
     - 95.4%
     - 53.0%
   * - best of each ring entry
     - 12
     - ``(push_request && free_tail[i]) || (valid[i] && snoop_hit[i])``
     - 17.7%
     - 9.3%
   * - reader address and count, with the evaluate registers
     - 35
     - ``reader_ready || head_ready``
     - 55.1%
     - 55.1%
   * - reader time stamp and bound
     - 18
     - ``head_ready && !reader_read`` (synthesis)
     - 55.1%
     - 31 to 38% (r44)
   * - reader best
     - 12
     - ``reader_ready || head_ready || reader_valid``
     - 100%
     - 55.1%
   * - key chunk
     - 16
     - ``head_ready && !reader_read``
     - 100%
     - 31 to 38% (r44)
   * - lost-path flags
     - 32
     - ``stale || reader_stale || overflow_request || (clear && flags[clear_slot])``
     - 100%
     - 0% (r41)

Each enable is the load condition of the register, narrowed where the old
one loaded a value that nothing reads. The head token and the ring entries'
best load only when a token can arrive or a valid entry takes a snoop, since
an invalid head or entry is never read. The reader and the evaluate registers
load on every path that passes the early checks, read or pruned, so a pruned
path leaves them changed but invalid. The lost-path flags change only on a set
or on the clear of a flag that is set, because a clear of a clear flag does
nothing. The enables take early terms where they can: ``push_request`` and
``overflow_request`` in place of the late push decision, which depends on the
word read from the bank, and ``reader_stale`` in place of ``reader_lost``,
which waits for the evaluate cycle. The data inputs keep their exact terms.
Three enables of each stage are late, because they follow the issue
decision, which takes the stop compare on the bank's read data and the
reader's prune compare. The head token's enable takes it through ``pull`` in
``head_free``. The key chunk is read for the head alone, since a reader that
reads keeps the chunk of its visit, so the chunk loads only when the head
takes the cycle. The reader's time stamp and bound keep their value when the
reader reads, and synthesis narrows their enable to the cycles in which the
head takes the bank.

The prune feedback (a leaf hit's priority reaching every prune check on the
next cycle) reaches these three enables of a stage through the reader's
prune compare. ``reader_ready || head_ready`` holds no broadcast term at
all. The snoop terms of the head and entry best fields do compare the broadcast's valid bit
and time stamp, and synthesis narrows the reader best's enable to the same
kind of term, since that field changes only on a snoop. These paths were read
from the placed 1.4.1 slice first, where the worst path from a broadcast
register to an entry best register had 142.2 ps of slack at SS. A gate's
enable is due about 215 ps before the data of the registers behind it, since
their clock passes the gate and the buffers behind it, so the snoop terms
were expected to stay positive but thin. On the first layout with the gates
the worst broadcast path into an enable kept +239.6 ps, because the new
enables start from the registers' own early compares, and the worst enable of
any inserted gate +81.5 ps (run r41). With the late enables of the mended
visit control the worst inserted gate enable keeps +87.1 ps (run r44).

A gate costs its own power on every edge, 0.4 to 1.3 uW at TT by the 1.4.1
report, and it adds a branch to the tree. A free register costs 1.1 uW and
0.6 uW of tree above it, so a group of width ``w`` with duty ``d`` saves about
1.7 ``w`` (1 - ``d``) uW against about 1 + ``d`` uW for the gate. A gate of
four bits pays up to a duty of about 75%, one of twelve up to 91% and one of
34 up to 97%, so every group above pays, and synthesis is held to groups of
four bits or more. The tail pointers (six bits, 0.7% duty) would pay little,
and the head valid bits and the ring's valid and oldest vectors change on
nearly every cycle, so they stay free. The model leaves out the tree that the
layout builds behind each gate, which runs whenever the gate is open.

Registers with a synchronous reset keep it: the flags' gate is open while the
reset is asserted, since synthesis folds the reset into the enable. After
reset every enable comes from registers with a reset or from terms that the
reset holds low, so no enable is unknown in four states.

The gates sit where the placer puts them, beside their registers, and the
tree builder hangs each one on the register tree and builds a small tree
behind it. In shift mode ``scan_en`` opens every gate through its test input,
so the chains shift through gated and free branches alike.

The saving predicted from r40 is the registers' own power and tree share
times the share of cycles in which they hold, less the gates: about 1.9 mW
for the queue and prune registers and 0.45 mW for the flags, about 2.3 mW a
slice before the cost of the trees behind the gates, which takes back a part
of the tree share. Release 1.5 must bring the slice to at most 40.8 mW and the
strip to 330.0 mW on the workload at TT (41.82 and 338.13 mW at 1.4.1).

The gated branches lengthen the tree. On the first layouts the slice's mean
clock arrival at SS rose from 255.0 to 325.1 ps, the clock buffers from 738
to 833 and the hold buffers from 815 to 1,416 (r41). The top's taps move
earlier by the same amount, since they follow the slice's own insertion.

Power
-----

Slices carry their grid on M1, M2, M4 and M5 with supply pins on M5. The top
routes signals to M7 and puts its mesh on M8 and M9, dropping via stacks onto
the slices' M5 straps. The static drop of 3% per rail is shared as 1% inside
the slice and 2% at the top, because the drops of the two levels add. The
drop is computed at 2.0 mW for each node bank and 1.5 mW for each leaf bank,
on top of the cells' own power from the workload.

.. list-table:: Supply straps
   :header-rows: 1

   * - Level
     - Layer
     - Width (um)
     - Pitch of each rail (um)
   * - slice
     - M5
     - 0.216
     - 5.4
   * - top
     - M5 (spine and ends)
     - 0.12
     - 5.4
   * - top
     - M8
     - 0.544
     - 5.4
   * - top
     - M9
     - 1.6
     - 21.6

A slice draws about 42 mW (53 mW before the bank clock gates), which at the
top enters its M5 straps only where an M8 strap crosses them, so the top's
drop is set by the run along the slice straps to the nearest via stack. With
0.12 um slice straps and M8 at 10.8 um the top's drop was 3.2% (run r09); the
straps above give 1.2% (run r10), and 0.95% once the bank clock gates took
the slice to 42 mW (run r22). The M8 straps stay at 0.544 um, because a
stack's M6 pad is as tall as the M8 strap is wide and M6 may be at most 0.64
um wide.

Power report
~~~~~~~~~~~~

After a sign-off run, ``make power-report`` splits the power that sign-off
found for each level into groups of cells (SRAM, registers, clock gates,
clock network, logic, and the hold, repair and port buffers of the layout)
and into the design's units, and writes ``build/power/acl_slice.txt`` and
``acl_top.txt``. It reads sign-off's power of every instance, the fixed SRAM
figures of the limits and the routed netlists, and it fails unless the parts
add up to sign-off's total within 0.05 mW. A cell without a hierarchical
name counts with the unit of the registers or banks that it drives. The
figures of release 1.1 are in ``runs/r21_power_before.rst``, and those of
release 1.2 beside them in ``runs/r22_release.rst``. On the workload at TT a
slice draws 52.7 mW without the bank clock gates and 42.1 mW with them, and
the strip 425.1 and 340.4 mW.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a late change of
function can be made in the metal layers alone. The spares stand in small
clusters next to the units where such changes land. A cluster holds enough
for a typical fix in one unit: a compare or an enable that needs another
term, a polarity, a bit-wise compare of a key chunk, or one or two extra
state bits. Every cell comes from the primary Vt (RVT) at a drive that the
flow does not bar.

.. list-table:: Contents of a cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Area (um2)
     - Standard cluster
     - East output cluster
   * - inverter
     - ``INVx2``
     - 0.058
     - 4
     - 8
   * - buffer
     - ``BUFx2``
     - 0.073
     - 2
     - 2
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 0.087
     - 4 each
     - 4 each
   * - AND2, OR2
     - ``AND2x2``, ``OR2x2``
     - 0.087
     - 2 each
     - 8 each
   * - XOR2
     - ``XOR2x1``
     - 0.175
     - 2
     - 2
   * - AO21, OA21
     - ``AO21x1``, ``OA21x2``
     - 0.087, 0.102
     - 2 each
     - 2 each
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1``
     - 0.117
     - 2 each
     - 2 each
   * - AOI22
     - ``AOI22x1``
     - 0.146
     - 2
     - 2
   * - flip-flop
     - ``DFFHQNx1``
     - 0.292
     - 4
     - 4
   * - tie high, tie low
     - ``TIEHIx1``, ``TIELOx1``
     - 0.044
     - 1 each
     - 1 each
   * - total
     -
     -
     - 36 cells, 4.17 um2
     - 52 cells, 5.45 um2

The RVT kit has no 2-input mux, so an AOI22 with one of the inverters stands
in for it. The kit's only flip-flop with a reset pin (``DFFASRHQNx1``) has no
scan twin and is barred from the flow, and the design has no asynchronous
reset below the synchronizers anyway. A spare register with reset is
therefore built as every register with reset in the design is: a
``DFFHQNx1`` behind one of the cluster's AND2 gates. Two of the four flops of
a cluster are meant for that and two for plain state or a delay stage.

The east output's clusters are sized from its widest result field. A
bit-wise change of ``res_action`` (16 bits), such as masking it or forcing
bits, needs one two-input gate a bit and may need the bit inverted, so the
two east clusters together hold 16 OR2, 16 AND2 and 16 inverters.

From release 1.4 each action register loads ``found ? action : all ones on
a timeout``, synthesized with the rest of the east output, and the 16 OR2
cells that the 1.3.1 ECO used are spares again. A later change there takes
the same cells as before: an OR2 per bit to force ones (a new all-ones
case, as in 1.3.1), an AND2 per bit with the condition inverted to force
zeros (masking bits), and an AOI22 with an inverter per bit where a bit must
choose between two sources. The timeout term is now merged into the found
multiplexer, so a change that must tell a timeout apart at a D pin takes the
timeout register's D net (``answer & timeout``).

Where the clusters stand
~~~~~~~~~~~~~~~~~~~~~~~~

Each cluster is found from its anchor by a query in the floorplan
(``SPARE_CLUSTERS`` in the level's settings): a bank, a fence or a group of
port pins. Its cells take the free sites nearest the anchor, flip-flops
first, and never sit on a tap, a macro or a macro's halo.

.. list-table:: Clusters of the slice
   :header-rows: 1

   * - Clusters
     - Anchor
     - Unit
   * - ``l0`` to ``l7``
     - the stage's bank, below its pin edge
     - level stage
   * - ``leaf``
     - the leaf bank, below its pin edge
     - leaf stage
   * - ``collect``
     - the ``res_*`` pins on the spine edge
     - result collect

.. list-table:: Clusters of the top
   :header-rows: 1

   * - Clusters
     - Anchor
     - Unit
   * - ``ingress_0``, ``apb``, ``ingress_1``
     - the west fence, at its west side, centre and east side
     - key ingress at both ends of its stretch, the APB registers between
   * - ``station_0`` to ``station_3``
     - the station's fence, at its east side
     - station
   * - ``east_0``
     - the east fence, at its west side
     - east output registers
   * - ``east_1``
     - the ``res_*`` pins on the east edge
     - east output

The east output's registers land at the west side of the east fence, next
to the last slice pair, so ``east_0`` stands among them and ``east_1`` about
20 um east of them at the pins. ``make check-spares`` requires at least 16
of each of OR2, AND2 and inverter within 30 um of a register of
``east_output`` in the final layout.

The fences of the top are inclusive: their members must stay inside, and
other cells may stand there too. The spares join no fence group, because
the top's global placement removes every buffer of a group.

Totals
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Flip-flops
     - Area (um2)
     - Share
   * - slice
     - 10
     - 360
     - 40
     - 41.70
     - 0.18% of the core
   * - top
     - 9
     - 356
     - 36
     - 40.09
     - 0.12% of the top's own rows (0.02% of its core, slices included)

With eight slices the strip carries 3,236 spares in 89 clusters. The
outlines do not change, and the slice's utilization rises by 0.18 points.

Keeping them
~~~~~~~~~~~~

The spares are made in the floorplan (``flow/scripts/spares.tcl``), in the
slice's ``floorplan.tcl`` and in the top's ``top_fences.tcl``, where the
fences they are anchored on exist. Every input is tied to the cluster's
``TIELOx1`` and every output is left open. The cells and the tie nets are
``dont_touch`` and the cells are placed ``FIRM``, so global and detailed
placement, repair, buffer removal, tie fan-out repair and fill leave them
alone. A spare flop's clock pin is on the tie net, so the clock tree never
sees it, and the scan swap and stitching skip spares. The flow's check of
unclocked register pins passes over spare flops for the same reason.

``make check-spares`` compares each level's final layout with the list
that its floorplan wrote (``build/LEVEL/reports/spares.tsv``): the count by
kind, each cell's place, orientation, placement status and master, inputs
on their own cluster's tie and nothing else, and outputs open.
``make spares-faults`` lays five faults on the slice (a spare moved,
resized, removed, an output wired, an input moved onto ``rst_n``) and
requires the check to fail on each. The layout pictures draw the spares in
cyan.

To use a spare, an ECO disconnects the inputs it needs from the tie net
(the net and the cell must be released from ``dont_touch`` first), wires
them and the output, and reroutes the touched nets.

Test
----

Full scan, with chains inside each partition and one clock domain each. A
slice has four chains. At the top, chains 0 to 3 run through chain ``j`` of
every slice in group order, chain 4 holds the top's ``clk`` registers and
chain 5 its ``pclk`` registers. Clock gates (ICG cells with the scan enable on
SE) serve the key chunk stores, the queue entries, the SRAM banks and the
stations. SRAMs, clock gates and synchronizers sit behind wrappers. SLVT stays
under 25% of cells.

Scan chains
~~~~~~~~~~~

Up to release 1.3.1 the chains were stitched by location after the first
global placement, before the clock tree existed: the slice's four chains take
bands of equal size from south to north and walk each band from west to east
in 5 um columns, and the top walks its ``clk`` and ``pclk`` registers the same
way. Neighbours in such a chain often sit on different leaves of the tree,
and at FF the spread between leaves is larger than the margin of a direct
Q-to-SI link, so hold repair buffers those links. In the layouts of the 1.3.1
function built by the 1.3 flow (run r34), 1,722 of the slice's 2,403 hold
buffers and 926 of the top's 1,839 serve scan inputs only
(``make hold-buffers``, runs/r34_hold_buffers.rst).

Measured before hold repair on r34's slice, with the tree built and the
wires estimated from the placement: of the 9,850 flop-to-flop links of the
location order (four scan inputs sit on ports), 2,650 join two flops on one leaf net. Their clock arrivals at
FF differ by 1.4 ps at most, and their least hold slack is +13.1 ps after the
10 ps hold uncertainty, so no link within a leaf needs a buffer at the
repair's 5 ps margin. The other 7,196 join different leaves, whose arrivals
differ by up to 27 ps either way. 531 of them lie under the margin.

From release 1.4 the chains are stitched again inside the clock tree stage
of each level, after the tree and the bank clock buffers stand and before any
timing repair, so that hold repair sees the final order:

- **Leaf of a flop.** The net on the flop's clock pin: a leaf net of the tree,
  or the output of the clock gate that clocks it. In the slice these are the
  chunk slots, queue entries, slot table, key, write and broadcast gates, and
  at the top the tag store payloads, the stations' key and write gates, the
  ingress and the write launch. The script finds the tree by query,
  from each scan flop's clock pin through clock buffers and clock gates (their
  ``CLK`` pin) up to the clock port. Nothing is taken from names.
- **Between leaves.** The tree is walked depth first from its root. Below each
  net, the flops on that net form one item and each net that it clocks forms
  another, and the items are taken from west to east by the centre of their
  flops. The walk therefore crosses the block from west to east, and passes
  from one leaf to the next within the smallest branch that holds both: a
  gated branch is walked whole before the walk leaves the gate.
- **Within a leaf.** From the flop nearest the point where the chain stands,
  each next flop the nearest one not yet taken.
- **Chains and their lengths.** The slice cuts the walk into four pieces of
  equal length, 2,463 or 2,464 flops; chain ``j`` is the ``j``-th piece from the
  west. At the top, chain 4 is the walk of every ``clk`` register (2,365) and
  chain 5 that of the ``pclk`` registers (91). Chains 0 to 3 hold no top
  register and still run from ``scan_in[j]`` through chain ``j`` of every slice in
  group order to ``scan_out[j]``; the top's order does not touch them.
- **Chain ends.** The first flop's scan input joins the net that the port's
  input buffer drives, and the last flop drives the head of the path that
  ends at ``scan_out[j]``, so the ports, the pins, their order and the slice's
  LEF stay as they are. The end rules stay: a slice chain ends on a flop that
  the reset clears, and no top chain ends on a synchronizer's first stage.
  Each rule moves one flop from inside the chain to its end, which replaces
  two links by two others. The top has no register that the reset clears on
  ``pclk``, and on ``clk`` only the stations' pair results, so its chains 4 and
  5 keep ending where the walk ends and their ``scan_out`` is unknown until
  the first shift, as before. Buffers of the old order left without a load
  are removed, and the new links and port runs get the design rule repair
  before timing repair.
- **Checks.** The floorplan check at placement still reads the location
  order. The chain report of the final layout fails when a chain does not
  reach its port, passes a flop twice, leaves a scan flop out, breaks an end
  rule, or when the slice's chains differ by more than one flop.
- **Lock-up latches.** None. Every chain holds registers of one clock, and a
  chain only crosses from one branch of that clock's tree to another, gated
  or not. In shift mode ``scan_en`` opens every clock gate, so each flop of a
  chain takes every edge.

What it predicts, from the new walk on the same placement and tree (r34,
estimated wires, before repair):

- Slice: 9,288 of the walk's 9,850 links stay within one leaf, where
  arrivals at FF differ by 4.7 ps at most against the +13.1 ps that a direct link has left
  after the uncertainty. The other 565 pass between leaves: 181 between two
  leaves of one parent, whose capture arrival is 6.3 ps before to 8.7 ps after
  the launch, and 384 between leaves further apart, 17.3 ps before to 20.5 ps
  after (three of the 565 are the cuts between chains, and the end rules
  move four flops, which the figures leave out). Fifteen capture more than
  8 ps after they launch, about the room that a direct link has above the
  margin, so hold repair should buffer
  some 15 to 40 scan links in the slice where it buffered 739 endpoints.
- Top chain 4: 2,190 of 2,364 links within one leaf (3.5 ps at most), 174
  between leaves, of which 17 capture more than 8 ps late. Chain 5: 3 leaf
  changes, none late. The location order had 274 top links under the margin.
- The chains get longer wires, since a walk by leaves jumps where a walk by
  columns does not: the slice's links add up to 26.2 mm against 19.0 mm
  (longest 181 um), chain 4's to 8.1 mm. The first and last flop of a slice
  chain lie up to 190 um from its pins on the spine edge, which costs the
  shift paths some repeaters and nothing against their 4 ns budgets.
- Slice-to-slice hops at the top keep their wires. The slice's own path
  from ``scan_in[j]`` to its first flop and from its last flop to
  ``scan_out[j]`` changes: chain ``j`` starts about ``j`` quarters of the slice
  from its input pin and ends about ``3 - j`` quarters from its output pin, so
  each hop gains about 190 um of wire inside the slices, some 100 ps at SS.
  Outside shift mode these ports keep the slice's 300 and 400 ps budgets at
  1 ns, and the longer paths inside the slice use part of that margin. The first flop of
  a chain also sits on a new leaf, whose arrival can differ from the old
  one's by up to 27 ps at FF. Both are read on the 1.4 layouts in the
  budget table and the flow's timing reports.
- The goal of release 1.4 is at most 20% of r34's scan-only hold buffers:
  344 in the slice, 185 at the top. Functional hold closure is unchanged:
  the 10 ps hold uncertainty, the corners and the 5 ps repair margin stay.

The flow writes a chain report among the hand-off views of each level
(``<level>_chains.txt``): every chain's ports, length, flops in shift order
and the parity of its inversions.

Revision field and metal-only changes
-------------------------------------

The low byte of the ID register is the revision field. Each of its eight bits
has a high and a low tie cell of its own (``acl_revision``), and only the one
that the revision names is wired to the read multiplexer. Synthesis and the
layout keep all sixteen, so a new revision moves the loads of a bit from one
tie to the other and touches no cell. Release 1.3 read 0x41434C01.

Release 1.3.1 changed one function as a metal-only ECO on the routed 1.3
top: a result with ``res_timeout`` = 1 carries ``res_action`` = 0xFFFF. Each
of the sixteen action registers got one OR2 spare of the east output's
clusters between its old D net and its D pin, with the timeout register's D
net on the second input, and the revision was re-tied to 2 in the same step.
The script started from the routed 1.3 database, added, removed, moved and
resized no cell, and routed again only the 39 nets whose pins changed. The
changed RTL, benches, cases and model were kept as a patch, and that stage
is kept at tag ``v1.3.1``.

From release 1.4 the RTL, model, benches and cases carry the 1.3.1 function,
and both levels are laid out again from it. ``ID`` still reads 0x41434C02,
because the function is that of 1.3.1.
