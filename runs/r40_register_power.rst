r40 Registers that hold on a free clock, release 1.4.1
=====================================================

Before gating anything we measured, on the 1.4.1 layouts, every register that
is clocked on every edge although it has an enable, and the registers around
it. Nothing was built or timed again for the power figures. ``make
power-report`` (``flow/checks/power_report.py``, with the field table of
commit 332b5d9) read the release build of r39: sign-off's own power of each
instance on the workload at TT with extracted parasitics (1,700.7 ns for the
slice, 6,510.7 ns for the strip), the routed netlists and the limits' SRAM
figures. Both reports pass their closing checks, and the slice's total is
sign-off's 41.824 mW.

The field table classes each register by its clock, free or behind a clock
gate, by whether its cell name shows an enable multiplexer, and sums its own
power and its share of the clock network. The share splits each tree buffer's
and each clock gate's power evenly over the clock pins below it. It adds up to
the whole clock network (2.870 mW in the slice).

The share of cycles in which each enable is true comes from the RTL. ``make
enable-duty`` builds the slice and top benches as sign-off does, with
``flow/checks/enable_duty.sv`` bound into the queue, visit control and stage
modules, and counts each load condition on every clk edge of the workload run
with the reset released (1,681 edges for the slice). It counts the enables of
1.4.1 and the narrower ones that the plan proposes, both from 1.4.1 signals.

Slice
-----

Summed over the eight level stages and the leaf, in mW.

.. list-table:: Registers of the stage queues and prune side, 1.4.1
   :header-rows: 1

   * - Field
     - Clock
     - Bits
     - Own
     - Tree
     - Enable of 1.4.1, duty
     - Narrower enable, duty
   * - ring entry best
     - free, enable
     - 648
     - 0.742
     - 0.384
     - ``free_tail[i] || snoop_hit[i]``, 17.7%
     - 9.3%
   * - head token
     - free, enable
     - 414
     - 0.546
     - 0.258
     - ``head_free`` (best: or ``head_snoop``), 95.4%
     - 53.0%
   * - reader (all but best)
     - free, enable
     - 306
     - 0.449
     - 0.190
     - ``read``, 55.1%
     - 55.1% (``selected_ready``)
   * - reader best
     - free
     - 108
     - 0.131
     - 0.064
     - every cycle
     - 55.1%
   * - lost-path flags
     - free
     - 288
     - 0.348
     - 0.171
     - every cycle
     - not counted by the bind
   * - evaluate registers
     - free
     - 171
     - 0.226
     - 0.102
     - every cycle
     - 55.1%
   * - key chunk under evaluation
     - free
     - 128
     - 0.189
     - 0.086
     - every cycle
     - 58.0%
   * - ring valid and oldest
     - free
     - 108
     - 0.131
     - 0.066
     - every cycle
     -
   * - tail pointer
     - free, enable
     - 54
     - 0.065
     - 0.033
     - ``accept``, 0.7%
     -
   * - ring entries (time stamp, address, count, bound)
     - gated
     - 1,836
     - 0.356
     - 0.248
     - ``push_request && free_tail[i]``, 9.3%
     -

The registers of the first seven rows drew 2.63 mW of their own power and
1.26 mW of tree, 9.3% of the slice. Every other register of the slice is
either behind a gate already (the key chunks, slot table and broadcast) or
loads a new value on nearly every cycle (the stale limits, the result collect
and the slice's time stamp). The three
slice register fields with an enable outside the stages (``root_count``,
``idle_edges``, ``pending``) hold 21 bits and 0.027 mW.

The head token's enable of 1.4.1 is true whenever the head is empty, which an
idle stage always is, so a gate on it would save little. Loading only when a
token can come (from the ring or a request of the stage before) halves its
duty. The ring entries' best of 1.4.1 loads on every cycle in which its entry
is the free tail, and snoops on invalid entries; the narrower enable loads
only with a request or a snoop of a valid entry. The reader and evaluate
registers load on nearly every read at this workload (one key every second
cycle), so their duty stays near 55% and a gate saves less than half of them.

The snoop terms of the head and entry best compare the leaf's broadcast time
stamp. On the placed 1.4.1 slice (flow extraction, SS) the worst path from a
broadcast register to an entry best register had 142.2 ps of slack, through
the snoop compare and the best multiplexer::

   Startpoint: u_leaf.g_broadcast[3].hit_ts[3]$_DFF_P_
   Endpoint: g_level[3].u_stage.u_queue.entry_best[15]$_DFFE_PP_
       1034.7   data arrival time
       1176.9   data required time
        142.2   slack (MET)

The head token's own worst D path had 50.7 ps and the reader's 69.4 ps (both
through the retire and stale compares), the evaluate registers 231.5 to
596.6 ps.

Top
---

The top's only registers with an enable and a free clock are the tag store's
valid bits (64 bits, 0.075 mW and 0.124 mW of tree) and the APB staging
(``wdata_hi``, ``wdata_lo``, ``stage_target`` and four flags, 84 bits, 0.020
mW and 0.010 mW of tree). The key data of the stations and the ingress and
the tag store's payloads are behind gates already. The free distribution and
merge registers (station tag, key and write valid and pair result, chain
merges, east output, the tag store's read side) have no enable and carry a
new value with every key or result. All free registers of the top draw 0.68
mW of their own and 0.80 mW of tree, of the top's 3.57 mW. A gate on the tag
store's valid bits would save at most about 0.15 mW of the strip's 338 mW, so
the top keeps its clocking. On the top's workload run the valid bits load in
1.6% of its 6,489 clk cycles, and the APB staging registers in 3.7 to 13.1% of
its 1,296 pclk cycles.

What was not measured
---------------------

The enable duty of the lost-path flags under their new enable, which needs
the gate's enable net, was left to the first layout with the gates (r41),
where sign-off's activity gives every gate enable's share of time high. The
top's registers without an enable (station and merge pipelines, the tag
store's read side) were not counted, since they load on every cycle.
