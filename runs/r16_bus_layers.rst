r16 Spine buses held to their layers
====================================

The plan runs the spine buses on M4 and M6 and leaves M7 to drops, the clock
and supply vias. The bus plan report now gives every segment's routed wire on
each layer. On the r13 layouts it showed that the rule did not hold: 29% of
the key bus's horizontal wire and 28% of the write bus's lay on M2, against
13% to 16% for the tag, result and scan buses. The M2 runs are up to 90 um
long. A count of the final DEF's M2 wires of the bus nets in 50 um steps
along the strip, made outside the flow, put most of them in the 60 um west of
each station (350 to 400 um and 600 to 650 um held 6.7 mm each), where the
buses close in on the station's registers and cross the drops to the slices.

OpenROAD's global router takes a single layer range for all signal nets.
The layout tool also takes a range for chosen nets, so the top's global route
now gives M4 to M7 to every net whose pins span 20 um or more of the strip
(``SPINE_LAYERS``, ``SPINE_RUN``), 4,241 nets. The call is a hook in
``tools/``. Pin access may still leave the range. All runs below were built
with 2 threads from the same placement and clock tree. The unchanged flow
at 2 threads gives a final DEF identical to r13's.

Three queries were tried:

.. list-table:: Global route and final timing of each query (flow's own timing)
   :header-rows: 1

   * - Nets held to M4-M7
     - Overflow, first route and after repair (tracks)
     - Detailed-route violations
     - Setup at SS, hold at FF (ps)
   * - none (r13)
     - 139, 124
     - 0
     - +70.6, +11.5
   * - every net spanning 20 um (4,554)
     - 55, 51
     - 0
     - +73.2, +2.4
   * - only nets with every pin within the slice row (3,963)
     - 251, 250
     - 0
     - +70.6, +12.3
   * - spanning 20 um, port nets and nets of port buffers aside (4,241, r16)
     - 52, 43
     - 0
     - +79.5, +11.8

The first query held the net from the ``scan_in[5]`` input buffer to
``apb_regs.preset_sync.stage`` on M6 and M7, and repair no longer placed the
hold buffer that r13 has there, so hold fell to +2.4 ps. The second kept the
ends' logic out of the range, and the west end's nets then crowded the lower
layers at the east edge of the west fence (251 tracks at (83.2, 107.2) um).
The third keeps only port paths at the full range and is the one committed.

.. list-table:: Top before and after (r13 layouts against r16)
   :header-rows: 1

   * - Figure
     - r13
     - r16
   * - Global route overflow, first route (tracks, edges)
     - 139 on 132
     - 52 on 51
   * - Global route overflow after repair (tracks, edges)
     - 124 on 117
     - 43 on 41
   * - Tightest area
     - (83.2, 103.7) um, 94%
     - (83.2, 117.4) um, 90%
   * - Global route wire M2, M3, M4 (um)
     - 92,340, 33,061, 133,623
     - 23,819, 27,788, 170,815
   * - Global route wire M5, M6, M7 (um)
     - 20,122, 100,586, 20,193
     - 26,152, 132,028, 25,782
   * - Global route wire, total
     - 427,432 um
     - 438,258 um
   * - Detailed-route violations
     - 0
     - 0
   * - Sign-off setup at SS, hold at FF
     - +66.0 ps, +8.3 ps
     - +69.9 ps, +11.7 ps
   * - Port registers from the mean clock arrival
     - 14.8 ps
     - 24.4 ps
   * - Horizontal wire on M4 and M6: key, tag, write, result, scan
     - 71%, 87%, 72%, 84%, 87%
     - 97%, 98%, 98%, 97%, 99%
   * - Worst segment slack
     - +149.3 ps (result, chain 0 to chain 1)
     - +168.0 ps (result, chain 0 to chain 1)

The sign-off figures come from ``signoff run --only slack,clocks,electrical``
on each layout, which passed all three groups on both. Every segment keeps
positive slack, and the worst rises by 18.7 ps. The key, tag and write
segments lose up to 31 ps (key, pair 0 to pair 1, +354.6 to +323.2 ps) and
the result segments between the pairs gain up to 19 ps. M7 carries 51% more
of the key bus than before (3,274 to 4,940 um), in vertical drops and jogs.
The table gives each segment's M2 wire, its share of horizontal wire on M4
and M6, and its slack, from ``make check-bus-plan`` on each layout.

.. list-table:: Spine segments, r13 and r16: M2 wire (um), share of horizontal wire on M4 and M6, slack at SS (ps)
   :header-rows: 1

   * - Bus
     - Segment
     - M2, r13
     - M2, r16
     - On M4 and M6, r13
     - On M4 and M6, r16
     - Slack, r13
     - Slack, r16
   * - key
     - west to pair 0
     - 6432
     - 491
     - 59%
     - 97%
     - +299.7
     - +301.8
   * - 
     - pair 0 to pair 1
     - 11913
     - 1248
     - 70%
     - 97%
     - +354.6
     - +323.2
   * - 
     - pair 1 to pair 2
     - 13054
     - 964
     - 66%
     - 98%
     - +307.6
     - +290.8
   * - 
     - pair 2 to pair 3
     - 7430
     - 995
     - 81%
     - 97%
     - +336.3
     - +317.4
   * - tag
     - west to pair 0
     - 486
     - 49
     - 77%
     - 98%
     - +552.3
     - +539.4
   * - 
     - pair 0 to pair 1
     - 540
     - 77
     - 85%
     - 98%
     - +463.5
     - +446.2
   * - 
     - pair 1 to pair 2
     - 434
     - 13
     - 88%
     - 100%
     - +435.8
     - +405.5
   * - 
     - pair 2 to pair 3
     - 411
     - 68
     - 88%
     - 98%
     - +484.1
     - +476.6
   * - 
     - pair 3 to east
     - 454
     - 103
     - 91%
     - 98%
     - +380.9
     - +381.2
   * - write
     - west to pair 0
     - 2315
     - 73
     - 67%
     - 99%
     - +415.0
     - +396.7
   * - 
     - pair 0 to pair 1
     - 6985
     - 441
     - 69%
     - 98%
     - +273.0
     - +254.3
   * - 
     - pair 1 to pair 2
     - 6235
     - 365
     - 71%
     - 98%
     - +307.7
     - +282.7
   * - 
     - pair 2 to pair 3
     - 4579
     - 311
     - 78%
     - 99%
     - +378.2
     - +361.9
   * - result
     - pair 0 to chain 0
     - 1001
     - 84
     - 87%
     - 99%
     - +491.4
     - +494.3
   * - 
     - chain 0 to chain 1
     - 616
     - 96
     - 91%
     - 99%
     - +149.3
     - +168.0
   * - 
     - pair 1 to chain 1
     - 664
     - 179
     - 90%
     - 97%
     - +163.9
     - +183.3
   * - 
     - chain 1 to chain 2
     - 1266
     - 195
     - 70%
     - 95%
     - +232.5
     - +228.8
   * - 
     - pair 2 to chain 2
     - 1047
     - 217
     - 65%
     - 93%
     - +233.7
     - +230.7
   * - 
     - chain 2 to east
     - 1262
     - 147
     - 85%
     - 98%
     - +210.1
     - +192.1
   * - 
     - pair 3 to east
     - 208
     - 105
     - 94%
     - 97%
     - +262.9
     - +257.0
   * - scan
     - west to slice 0
     - 23
     - 35
     - 79%
     - 69%
     - +281.1
     - +253.3
   * - 
     - slice 0 to slice 1
     - 338
     - 0
     - 60%
     - 100%
     - +232.1
     - +221.9
   * - 
     - slice 1 to slice 2
     - 0
     - 0
     - 100%
     - 100%
     - +439.6
     - +441.9
   * - 
     - slice 2 to slice 3
     - 22
     - 0
     - 97%
     - 100%
     - +251.2
     - +243.2
   * - 
     - slice 3 to slice 4
     - 8
     - 0
     - 85%
     - 100%
     - +424.4
     - +422.6
   * - 
     - slice 4 to slice 5
     - 89
     - 0
     - 89%
     - 100%
     - +260.7
     - +241.9
   * - 
     - slice 5 to slice 6
     - 0
     - 0
     - 100%
     - 100%
     - +434.0
     - +446.9
   * - 
     - slice 6 to slice 7
     - 37
     - 0
     - 96%
     - 100%
     - +258.1
     - +254.7
   * - 
     - slice 7 to east
     - 76
     - 5
     - 92%
     - 99%
     - +171.5
     - +174.4

Not run on the r16 layout: the whole sign-off (DRC, LVS, IR drop, antennas,
equivalence and the benches of the netlist), flat timing across both levels
(``make check-flat``) and the pictures. The port registers' spread from the
mean clock arrival rose from 14.8 to 24.4 ps, inside the 50 ps limit, and was
not traced. 43 tracks over the adjusted capacity remain, all with free real
tracks, where the flow's rule is none. The range can be held only by the
layout tool's own command, since OpenROAD has none, and a flow on another
router keeps the r13 routes. The report counts a segment's nets whole, so a
station's drops and every pin's M2 access count in its segment, which is why
no bus reaches 100%. Figures that involve an SRAM pin rest on the SRAMs'
typical-only views and are estimates.
