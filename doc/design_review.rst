Design review
=============

The plan was reviewed against the requirements before design work started, by
reviewers who had no part in it and worked concrete cases through it. A second
reading of the plan added DR-12 to DR-14. The clock gates of the banks were
reviewed the same way, against the plan's clocking section and the first
layout with the gates (a scratch build before run r22), which added DR-15 to
DR-23. Each row gives the failing case as it stood in the plan, its severity,
the fix now in the specification, and the test or run that covers it. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Entry
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Three rules whose first chunks are exactly 0x0A01, 0x0A02 and 0x0A04
       need three root edges, and a node of two edges cannot hold them.
     - high
     - A node is 1 to 256 edges at consecutive addresses, read one a cycle,
       stored in falling order of bound so a visit stops early. The rate of
       500 M lookups/s is stated for searches of at most two edges a level.
     - Testbench case with a root of three or more edges and a node of 256
       edges, every key checked against the model.
   * - DR-2
     - Slice 2 loses a path to a full queue and returns a timeout with zero
       priority while slice 6 hits at 40. The merge keeps 40, although group 2
       held a better rule.
     - high
     - A timeout on either input of a pair merge or chain merge makes the
       merged result a timeout with zero fields.
     - Testbench case that overflows one slice while another hits, in every
       pair position.
   * - DR-3
     - At full load every node bank is read every cycle. A write that waits for
       an idle cycle never lands, and writes that take cycles use up the
       slack so that every later key times out.
     - high
     - The top withholds one key from the target slice for each write, which
       frees two cycles at every level. The write itself takes its bank at a
       fixed edge (DR-13).
     - Testbench run that loads rules during sustained full-rate traffic: each
       write lands, at most one key per write times out, later keys are right.
   * - DR-4
     - presetn clears the APB side during a toggle handshake and the clk side
       writes the cleared staging word. After an odd number of writes, rst_n
       alone replays the staged word.
     - high
     - Four-phase request and acknowledge. presetn clears only the request and
       control state, and the staging registers have no reset. rst_n loads the
       clk side's acknowledge from the synchronized request, so a pending
       write is dropped and ends with ``apb_pslverr``.
     - Testbench cases with presetn alone and rst_n alone in each phase of a
       write, read back through searches.
   * - DR-5
     - A second write with no idle cycle arrives before the first acknowledge
       has crossed back, and ends with ``apb_pslverr``.
     - medium
     - The launching write holds ``apb_pready`` low until the acknowledge
       returns, and a write while busy waits.
     - Testbench case of back-to-back APB writes with no idle cycle.
   * - DR-6
     - The budget drops from 38 to 30 in traffic, so keys of seven cycles are
       never collected and their paths can later record a hit for a new key.
     - medium
     - A written budget is clamped to 2 to 38 and applies only after 41 edges
       with no key at the slice.
     - Testbench cases that write the budget in traffic, at 0 and at 63.
   * - DR-7
     - Results already east of pair 0 leave up to six cycles after the west end
       entered reset, and the first key after reset meets a west register still
       held in reset.
     - medium
     - The east output register has its own synchronized reset. The interface
       states the first accepted edge after each reset (E+2 for keys).
     - Testbench cases with rst_n in mid-traffic, and a key and an APB access
       in the first accepted cycle after each reset.
   * - DR-8
     - A queued path whose parent bound is 100 cannot be dropped after a hit at
       200, because the token carries no bound, and it wastes bank reads.
     - medium
     - The token carries its parent edge's bound, and the issue cycle compares
       it with the carried best and the broadcast of the same cycle.
     - Directed testbench case where a hit prunes a queued path on the next
       cycle.
   * - DR-9
     - Port registers 990 um apart cannot all lie within 50 ps of the mean
       arrival with a trunk that runs east with the data.
     - high
     - The top's tree runs to the middle of the strip and then along matched
       branches east and west, and the slice clock pins are tapped early by
       the slice's insertion delay.
     - The top's sign-off clocks check and flat timing at SS and FF.
   * - DR-10
     - The flop count of the plan (about 8,900 at a queue depth of 8) puts the
       slice at 26,000 to 28,000 cells.
     - medium
     - The queue depth is set at the first synthesis, within 4 to 12, to come
       nearest 25,000 cells.
     - Cell count of the first synthesis in the run records.
   * - DR-11
     - M7 is vertical in ASAP7, so it cannot carry the east-west spine buses.
     - low
     - The spine buses use M4 and M6, and M7 carries only drops, the clock and
       supply vias.
     - The bus plan report, which lists each segment's layers.
   * - DR-12
     - Keys arrive every two cycles with two edges a level. One key reads 16
       edges at L3, and every later key waits 14 cycles there, because L3 has
       no spare cycle. Each search then needs more than its budget, and every
       result is a timeout until the traffic pauses.
     - high
     - Every stage drops, without a bank cycle, each path that can no longer
       reach the leaf before its collect edge, and its key times out. A visit
       that holds a bank for n cycles makes at most ceil(n/2)+2 later keys
       time out.
     - Testbench case with a 16-edge visit in full-rate traffic.
   * - DR-13
     - Withholding one key does not guarantee an idle bank cycle: with keys
       that alternately read two and three cycles a level, a waiting write
       never finds one, although the plan promises a bounded time.
     - high
     - A write takes its bank at slice edge 1, and the search read it meets
       waits one cycle. The withheld key gives the cycle back. A write lands
       at edge w+3+i.
     - Testbench case of writes under full-rate traffic, checked by later
       searches.
   * - DR-14
     - The acknowledge only says that the top sent the word. rst_n asserted
       while the word waits in the slice clears it, and software, told of no
       error, rewrites only the root counts.
     - high
     - With DR-13 a sent word lands at a fixed edge, and the reset pipeline
       travels east behind it through the same stations, so a sent word always
       lands. A write still waiting on the clk side is dropped and ends with
       ``apb_pslverr``.
     - Testbench case of rst_n right after an acknowledged write, then
       searches that find the new word.
   * - DR-15
     - A table write to an idle bank could reach the SRAM one edge late if
       the gate's latch took the enable a cycle behind the chip enable, and a
       write could meet a read or the first cycle after reset. Traced: the
       enable (``table_write || read``) settles from ``write_taken`` and
       ``write_bank`` after slice edge 0, the latch takes it in the low phase,
       and the SRAM edge is slice edge 1, as the interface states. A write
       stalls the issue, so ``read`` is 0 and the enable is the write alone.
       A write offered with the first edge that samples ``rst_n`` high (edge
       16 in a four-state run) gave bank 0 one gated edge, at edge 17, and the
       word was stored.
     - none
     - None needed, because the enable comes from registers and the latch
       adds no cycle.
     - Bench runs ``writes`` and ``reset``, and ``make netsim-bank-gates``,
       which offers a write in the first cycle after ``rst_n`` rises and
       checks the stored word, the one gated edge and a search through it.
   * - DR-16
     - After a long idle the bank's clock is stopped and ``rd_out`` holds the
       last word, where the model used to give X. A stage that sampled the
       word in a cycle without a read before it would take a stale word for a
       fresh one. Only the head register of the next queue takes the word
       unqualified, and it is then invalid. The evaluate compare, the child
       push, the queue entries (gated by ``push_request``), the leaf's
       broadcast registers (gated by ``eval_valid``) and the hit all need a
       read at the edge before. All twelve bench runs pass in four states
       with models that make ``rd_out`` unknown in every cycle not directly
       after a read, and with a monitor that fails any unknown result,
       because the bench's own compare lets an unknown result pass in four
       states. Four keys after 300 idle cycles (no bank edge) all hit.
     - none
     - None needed, because no register uses the held word.
     - Bench runs ``workload``, ``visit`` and ``holders``, and ``make
       netsim-bank-gates``, which reads after 300 idle cycles in four states.
   * - DR-17
     - The models now hold ``rd_out`` in an unclocked cycle, as the SRAM
       does, so they no longer flag a read that is sampled one cycle late. A
       mutant that delays the evaluate register passes whenever the bank
       idles in between, and the two-state bench sees no X in any case.
     - low
     - Keep the models true to the macro. A four-state run of every bench
       case on the RTL now uses models that make ``rd_out`` unknown in every
       cycle not directly after a read, so that a late sample shows as X.
       The sign-off's mutants still run on the true models.
     - ``make netsim-bank-gates``, all twelve slice bench runs.
   * - DR-18
     - Scan through the gated branch. Each gate's ``GCLK`` drives only its
       bank buffer and the SRAM, so no scan flop is behind a bank gate. In
       shift ``scan_en`` opens every bank gate, and the scan flops drive
       ``ce_in`` and ``we_in`` at random, so the tables are overwritten, as
       they were without the gate. At capture the latch follows
       ``ENA | SE`` while the clock is low, so once ``scan_en`` has fallen the
       capture edge reaches the bank only with the functional enable. A
       stale 1 from shift can only survive if ``scan_en`` falls later than
       the latch setup before the capture edge, and that transition is timed
       in neither mode, for every gate alike. The SRAM's unknown output after
       shift reaches the next queue's head register at capture, as before.
     - low
     - None needed for the gates. The interface now states that a scan test
       leaves the table contents undefined.
     - ``make netsim-scan-slice``, which checks every gate's ``SE`` and that
       each gate follows its clock in shift, and ``make netsim-bank-gates``,
       which counts a bank edge in every shift cycle.
   * - DR-19
     - Hold at FF between the gated bank clock and the stage registers. The
       clock tree log puts the SRAM pins at 291.1 to 339.0 ps against a mean
       of 318.6 ps, where the release layout had 340.2 to 394.3 ps against
       348.9 ps, so the banks now sit nearer the mean than before. In the
       release 1.2 layout (r22) they lie at 312.7 to 363.5 ps against
       344.1 ps. In the
       routed layout at FF the worst hold into an SRAM input is +21.5 ps
       (level 3 ``wd_in``, release +21.1 ps), ``ce_in`` has at least +32.1
       ps, and the paths from ``rd_out`` at least +149.1 ps (release +159.2
       ps). These rest on the SRAM's typical view derated by 10% and are
       estimates.
     - none
     - None needed, because hold repair runs against the gated arrival.
     - Sign-off hold check at FF.
   * - DR-20
     - The gate's enable at SS. The latch's setup in the path is 72.5 ps
       (ICGx1 at SS), and the gate's clock pin sees the edge 82 ps (leaf) to
       96 ps (level 1) ahead of the SRAM pin, so the enable loses about 105
       to 120 ps against a ``ce_in`` check with its 50 ps setup. The first
       timing repair after the tree started at -61.9 ps on the leaf's
       ``ENA``. After routing the worst ``ENA`` slack is +79.7 ps (level 0),
       against +90.8 ps on ``ce_in`` in the release layout.
     - none
     - None needed. The plan's estimate of about 100 ps holds.
     - Sign-off setup at SS (the gates' clock gating checks).
   * - DR-21
     - Port registers against the mean arrival. The bank gates and SRAMs are
       left out of the mean in the tree script, in the flow's clock report
       and in the sign-off's own mean (macros and cells with a clock output
       are skipped). Port registers lie at most 18.9 ps (SS), 11.7 ps (TT)
       and 10.5 ps (FF) from the mean after routing, against 16.0, 11.7 and
       9.7 ps in the release layout, within the 30 ps limit.
     - none
     - None needed.
     - Sign-off clocks check at every corner.
   * - DR-22
     - The plan says the idle edges of ungated banks cost a third of the
       slice's power. Each bank's clock pin costs 1.345 pJ a transition, 2.69
       mW at 1 GHz, as the release power report shows for every bank. In the
       four-state ``workload`` run the banks are clocked in 75.4%, 75.4%,
       62.6%, 73.7%, 38.2%, 52.9%, 55.7% and 43.4% of 1,701 edges (levels 0
       to 7) and 33.6% (leaf), 56.8% on average. The idle edges then cost
       9 x 2.69 mW x 0.432 = 10.5 mW, about a fifth of the slice's 52.7 mW.
       Even with every bank at 34% it would be 16.0 mW, 30%.
     - low
     - The plan now gives about a fifth (10.5 mW on the workload).
     - Sign-off power check, with per-bank power of the gated layout
       against the release layout.
   * - DR-23
     - The tree script prints the distance from each gate to its branch as
       0.0 um for all nine banks. In the layout the level 1 gate stands at
       (48.3, 93.2) um and the nearest other pin of its branch
       ``clknet_4_7__f_clk`` is the level 0 gate, 28 um away, or
       ``clkbuf_leaf_19_clk``, about 41 um away. The distance counts the
       gate's own clock pin once it is connected, and a gate hung earlier
       counts as a pin of the branch, so ``BANK_CLOCK_REACH`` (40 um) does
       not bound what it was meant to.
     - low
     - The distance now counts tree buffer pins only.
     - The bank clock lines of the clock tree log, checked against the
       placed gates.

Release 1.3.1
-------------

The metal-only ECO of release 1.3.1 was reviewed before it was first built,
against the interface, the ECO script and its settings, and the routed 1.3
base top built from the same tree. Slacks of the base come from its extracted
parasitics. The ECO's share was estimated by making its connections in memory
on the base database and comparing placement estimates before and after, so
the figures after the change are estimates. The three rows that needed a
change of the flow were fixed before the release build. The ECO's make
targets and files named in these rows are kept at tag ``v1.3.1``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Entry
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - Interface. The result table gives a timeout as hit 0, priority 0,
       action 0xFFFF, and covers both a key that was not searched and a search
       that did not finish. A hit on a rule of action 0xFFFF has ``res_hit``
       = 1 and a priority of at least 1, because priority 0 never matches, so
       it cannot be read as a timeout. ``ID`` comes from tie cells and reads
       0x41434C02 in and out of either reset and after a scan test. The 1.3
       values (action 0, 0x41434C01) and the slice's own action 0 are stated.
     - none
     - None needed.
     - Bench runs ``timeouts`` (hits of action 0xFFFF beside timeouts) and
       ``reset`` (``ID`` read).
   * - DR-25
     - The spares are dont_touch cells on a dont_touch low net. The ECO
       script's first ``disconnect`` of a spare input stops the run. Making
       the script's calls on the base database gave ``ODB-0370 Attempt to
       disconnect term A of dont_touch instance spare_east_0_or2_4``.
     - high
     - Fixed. ``top_metal_eco.tcl`` lifts dont_touch on the spare and on
       both nets only while it moves a pin, and sets the marks again. All 16
       bits and the revision are rewired.
     - ``make eco-layout`` reaching the final database, and the rewiring
       lines of ``metal_eco.txt``.
   * - DR-26
     - ``make signoff`` runs ``md5sum -c eco/base_layout.md5`` before the
       ECO, but the file is not in the repository, so the ECO sign-off stops
       at its first step.
     - high
     - Fixed. ``eco/base_layout.md5`` is written by ``make eco-start-digest``
       from the release 1.3 build and committed with it.
     - ``make check-eco-start``.
   * - DR-27
     - Timing of the patched paths. In the routed base the action registers'
       D inputs have +208.5 to +224.4 ps of setup slack at SS and +40.3 to
       +51.7 ps of hold slack at FF, and the timeout register's D has +525.8
       ps and +79.0 ps. The estimates lose 40 to 43 ps of setup on bits 0 to
       7 and 63 to 70 ps on bits 8 to 15, which leaves about +145 ps. The
       timeout net grows from 1 to 17 loads (14.8 to 28.2 fF, 157 ps slew at
       SS on its BUFx3), and its own setup slack drops by 51.5 ps. The path
       from it through an OR2 keeps +353 ps at SS and +123 ps of hold at FF.
       Hold at FF on every action D rises by 14 to 34 ps. No slew, capacitance or
       fanout limit is broken. The res_* output paths and every slice port
       path end before the OR2s, so no port budget moves.
     - none
     - None needed. The patched paths stay well above the top's worst slacks
       (+103.2 ps setup, +10.5 ps hold).
     - ECO sign-off timing at SS and FF, and the before and after reports
       of ``metal_eco.txt``.
   * - DR-28
     - Spare reach. Each east cluster holds 8 OR2s, and all 16 action
       registers stand within 5 um of the first cluster. Bits 0 to 7 take
       its spares at 4.6 to 8.9 um, and bits 8 to 15 must take those at the
       result pins, 19.0 to 24.0 um away, which adds about 40 um to each of
       those D paths. The timeout net's driver stands 80 um west of the
       registers, and its route already runs to them, so only the branches
       are new (wire estimate 14.3 to 19.9 fF). After the ECO no OR2 is left
       at the east output.
     - low
     - None needed for 1.3.1, since the cost is inside DR-27. A later change
       of the action field will need other kinds of spare there.
     - The distance lines of ``metal_eco.txt``.
   * - DR-29
     - Scan and reset. The action registers are SDFHx1 cells, and the OR2
       drives only their D pin, so ``SI``, ``SE`` and the chain order are
       unchanged and capture takes the new D. The east output registers
       have no reset. While ``east_reset_n`` is 0 the gate ahead of the
       timeout NOR2 is high, so the OR2's B input is a known 0 and the old D
       passes unchanged. Before the synchronizer has taken ``rst_n`` low both
       inputs can be X, as the register already was in release 1.3.
     - none
     - None needed.
     - Scan shift simulation and the four-state reset simulation of the ECO
       netlist, and bench run ``reset`` on it.
   * - DR-30
     - Equivalence. The old D is ``found & action`` and the timeout D is
       ``answer & timeout``, so their OR is the patched RTL's mux. Both
       registers hold the true value (QN drives an inverter to the port),
       and synthesis keeps register polarity and names, so every design
       register pairs by name. The 36 spare flip-flops (inputs on low ties,
       outputs open) pair with nothing, as in the base. The ECO adds,
       removes, moves and resizes no cell, which the frozen goals hold at 0.
       The top's equivalence was not run in this review, because the
       project's equivalence script stops at an X constant in the top's
       reference.
     - none
     - None needed.
     - ECO sign-off equivalence and frozen checks.
   * - DR-31
     - The script makes its connections before
       ``global_route -start_incremental`` and only removes wires inside the
       session, while the router updates the routes of edits made in the
       session. The new ``eco_action_*`` nets can then reach detailed
       routing without guides. Detailed routing may also move sound wires of
       other nets to make way, and the sign-off goal ``nets_rerouted`` has no
       maximum, so such moves would pass unseen.
     - medium
     - Fixed. The session starts before the first edit, and the ECO's
       configuration bounds ``nets_rerouted`` at the 39 nets that the script
       touches (16 old D nets, 16 new ones, the timeout net, two low nets and
       four revision tie nets).
     - The ``nets touched`` line of ``metal_eco.txt`` and the ECO sign-off
       frozen figures.
   * - DR-32
     - Revision re-tie. In the base only bit 0 (one load, on its high tie)
       and bit 1 (two loads, on its low tie) change. The tie cells are
       dont_touch, but their nets are not, so the loads move without an
       error. No other net takes a tie.
     - none
     - None needed.
     - Bench run ``reset`` on the ECO netlist, which reads ``ID``.
   * - DR-33
     - Bench coverage. Every check of a timeout expects action 0xFFFF, so a
       missing OR2 on any one bit fails each timeout in the ``timeouts`` run
       (each slice position, key spacing at the top, and keys collected in
       mid-search). The sign-off runs the patched bench on the ECO netlist.
     - none
     - None needed.
     - Sign-off bench on the ECO's RTL and netlist.

Release 1.4: scan chains in clock tree order
--------------------------------------------

The re-stitch of the chains inside the clock tree stage was reviewed against
the requirements and the plan's section on scan chains before the first
build with it, together with the new script, the stages around it, the
constraints, the scan netlist simulation and the chain report. Figures came
from the r34 netlists, and nothing was built for the review. The four rows
that needed a change of the flow or the documents were fixed before the first
1.4 build.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Entry
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-34
     - Gated and ungated siblings. Below each net the items go by the x of
       their centre alone, so an ungated leaf followed by a sibling chunk slot
       or queue entry gate launches on the early clock and captures on the
       late one. The plan's figures include such links, but they are taken at
       FF only, and hold is also repaired and signed off at SS.
     - low
     - None in the walk. The 1.4 record gives the scan-only hold buffers and
       the shift hold at SS and FF.
     - ``make hold-buffers`` on the 1.4 build against 344 and 185, and
       sign-off hold in shift mode at every corner.
   * - DR-35
     - Scan enable and clocks. Every clock gate is an ICG with SE on
       ``scan_en``, none sits behind another and none is on ``pclk``. Chains 0
       to 4 hold ``clk`` registers only and chain 5 ``pclk`` registers only, and
       a hop between slices joins two taps of one clock, so no lock-up latch
       is needed. The plan's list of slice gates left out the leaf stage's
       broadcast gate.
     - none
     - The broadcast gate is added to the plan's list.
     - ``make netsim-scan-slice``, ``netsim-scan-top`` and ``netsim-faults``.
   * - DR-36
     - Bank clock gates. No scan flop sits behind a bank gate, so the walk
       never reaches one. The re-stitch runs after the bank buffers are
       placed and does not move them.
     - none
     - None needed.
     - ``make netsim-bank-gates`` and the tree stage's bank clock lines.
   * - DR-37
     - Chain lengths, parity and pins. The slice splits its 9,854 flops by the
       same formula as before (2,463, 2,464, 2,463 and 2,464). The ports,
       their buffers, the pins and their order are not touched.
     - none
     - None needed.
     - Chain reports of both levels and ``make check-pin-order``.
   * - DR-38
     - Top chain ends after reset. The top's chains 4 and 5 end where the
       walk ends, which can be a data register without reset, so
       ``scan_out[4]`` and ``scan_out[5]`` can be unknown after reset. The
       location order had the same property, and ``pclk`` has no register
       that the reset clears.
     - low
     - Stated in the plan and the integration notes.
     - ``doc/integration.rst`` (test).
   * - DR-39
     - Slice ports and hops. Chain ``j`` starts about ``j`` quarters of the slice
       from its input pin and ends about ``3 - j`` quarters from its output
       pin, so each hop gains about 190 um of wire inside the slices. Outside
       shift mode the scan ports keep their 300 and 400 ps budgets at 1 ns,
       and the first flop of a chain sits on a new leaf.
     - low
     - Both effects stated in the plan and read on the 1.4 layouts.
     - ``make budget-table`` and the sign-off setup and hold at both levels.
   * - DR-40
     - Scan netlist simulation. The chain script traces each chain from the
       netlist and gives the bench its length and parity, so the new order
       needs no change there. The run has no cell delays, so a link across
       leaves whose capture clock passes several more cells than its launch
       clock could take the new bit in zero-delay simulation although its
       hold is met.
     - low
     - None before the first run. A chain that comes out short at such a
       link would need a run with the cells' delays, not a new order.
     - ``make netsim-scan-slice`` and ``netsim-scan-top`` on the 1.4 build.
   * - DR-41
     - Integration. The integration notes did not list the chain report, gave
       no chain lengths or parity, and did not say that the order changes in
       1.4, so that patterns made from the 1.3 order shift bits into the
       wrong flops. No scan DEF is written.
     - medium
     - Fixed. The notes list the chain report among the views, give a table
       of the six chains, and say that patterns must come from the report of
       the release they run on and that no scan DEF is delivered.
     - ``doc/integration.rst`` and the chain reports of the 1.4 build.
   * - DR-42
     - No design rule repair after the re-stitch. The new links and port runs
       are made after the last design rule repair of placement, and the
       slice's tree stage then showed scan inputs at 617 ps of slew against
       320 ps. At the top, a jump between neighbouring taps' subtrees can load
       a flop's output past its capacitance and slew limits, and the top's
       global routing repairs design rules only when a miss is left.
     - high
     - Fixed. Both tree stages run the design rule repair right after the
       stitch, before timing repair. The top stage also checks that every
       scan flop falls in a chain.
     - The violator lines of ``cts.txt`` at both levels and ``make
       check-cell-counts``.
   * - DR-43
     - Checks of the final order. CI runs the slice only through placement,
       and the floorplan check reads the location order that the tree stage
       takes apart. Nothing held the end rules or the length spread of the
       final chains.
     - medium
     - Fixed. The chain report fails on a broken end rule and on slice chains
       that differ by more than one flop, and the plan says that the
       placement check covers the location order only.
     - ``chains-faults``, with a broken chain and a chain ending on a
       renamed data register.
   * - DR-44
     - Top flops by clock. The top stage takes each chain's flops by timing
       clock and had lost the check that every scan flop falls in a chain, and
       the walk took any clock net without a driver as a root.
     - low
     - Fixed. The count check is back, and a root that is no clock port's
       net stops the stage.
     - An error in the tree stage.
   * - DR-45
     - Walk, ends and buffer removal. Each net and flop is visited once and
       the walk's count is checked. The port heads are found before any scan
       input is cut, the climb from ``scan_out`` stops at the old last flop's
       shared output, and only buffers without a load are removed, spares and
       clock nets aside.
     - none
     - None needed.
     - ``make check-spares`` and the chain reports.
   * - DR-46
     - Plan figures. The location order had 9,850 links, not 9,846, the
       walk's 565 leaf changes include the three cuts between chains, the end
       rules were not counted, and the plan cited a record that did not
       exist yet.
     - low
     - Fixed in the plan, and the r34 record and its row added.
     - ``runs/r34_hold_buffers.rst`` and ``runs/runs.rst``.

Release 1.4.1: cases for the mutant survivors
---------------------------------------------

Release 1.4.1 changes no RTL. The survivors of the mutant runs of release
1.4 at three draws (the default, ``--seed 2`` and ``--seed 3``) were each
worked through against the plan's schedule. Each row below is a case that
the benches now read, with the survivors that it catches. None of the new
cases fails on the unmutated design, so none found a fault. The survivors
that no input sequence reaches are listed with their reasons in the
release history (doc/releases.rst) and in ``runs/r38_mutants.rst``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - Survivors caught (draw, mutant)
     - Run
   * - Slice: a level-3 ring path that its key's hit must prune at slice
       edge 19, ahead of a second key's three-word read at its reader's
       stale limit, in every ring entry (``slice_late.txt`` version 0)
     - slice, default 21
     - slice ``holders``
   * - Slice: at budget 20, a leaf ring path at its key's collect edge, and
       the key of the same timestamp 64 edges later, in every ring entry
       (``slice_late.txt`` version 1)
     - slice, seed 2 17
     - slice ``holders``
   * - Top: queue order at levels 5 and 7, where a younger key's long path
       wraps in front of an older key's deciding child in the ring
     - top, default 0 and 22
     - top ``snoops``
   * - Top: at budget 36, each slice's stale key in every slot of its slot
       table, whose timeout is written into that slot
     - top, seed 3 4 (caught at release 1.4 by the budget run, whose
       timestamps moved with the faster bench)
     - top ``groups``
   * - Top: a fast hit at slice edge 19 while a level-4 visit holds the
       reader, with one child in the head register and one in the ring, in
       every ring place
     - top, seed 2 102 and seed 3 109
     - top ``snoops``
   * - Top: a level-4 queue filled to its last place behind an empty head
       register, where one more path would overflow
     - top, seed 2 90
     - top ``snoops``
   * - Top: a level-1 path waiting in the head register behind another
       key's six-word visit, after an earlier hit
     - top, seed 2 108
     - top ``snoops``
   * - Top: a late key waiting in the root ring while a fast hit of another
       key is broadcast, in every ring place
     - top, seed 3 108
     - top ``snoops``
   * - Top: a leaf key whose queued path is selected exactly at its stale
       edge, one cycle after the leaf reader frees
     - top, default 90
     - top ``limits``
   * - Top: a key pushing a level-4 path into a full queue, in every slot of
       every slice
     - top, seed 2 7
     - top ``limits``
   * - Top: a table write holding bank 3 at the edge where a reader reads
       its deciding word
     - top, seed 2 103
     - top ``limits``
   * - Top: at budget 24, a level-6 ring entry still waiting at the collect
       of a key four edges older
     - top, seed 3 23
     - top ``limits``

Release 1.5: register clock gates
---------------------------------

The register clock gates of release 1.5 were reviewed apart from their
design, against the requirements, the plan's sections on bank and register
clock gates, run r40 and the change itself (the RTL enables of the queue and
prune registers, the gates that synthesis inserts on them and the scan swap
that ties their test input to ``scan_en``). The figures come from the first
slice layout with all 108 inserted gates (2,063 registers), before the clock
input buffer of DR-50. On that layout the review ran ``make gate-enables``,
``make gate-placement``, flat timing in both modes at SS and FF, the netlist
reset and scan simulations and the equivalence job, plus timing probes of its
own. Both benches were run in full on the 1.4.1 RTL and on the 1.5 RTL, and
the slice outputs of the two were compared edge by edge. DR-50 needed a
change of the layout flow. DR-47, DR-48, DR-58 and DR-59 corrected the plan
and the tools notes. The last column names the test or run that covers each
row.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Entry
     - Finding
     - Severity
     - Fix or answer
     - Covered by
   * - DR-47
     - Broadcast terms in the enables. The plan says that the prune feedback
       takes no enable onto its path. That holds for the broadcast priority.
       No timed path runs from any ``hit_prio`` register to an inserted
       enable, and the priority reaches the level-0 bank gate's enable with
       +131.5 ps at SS. The broadcast's valid and time stamp do reach three
       kinds of gate. The head best and entry best enables take them from the
       RTL (``head_valid && head_snoop``, ``valid[i] && snoop_hit[i]``).
       The reader best gates take them from synthesis. Their hold branch
       loads ``selected_best``, which equals the stored best unless the
       snoop hits, so synthesis narrowed the enable to, in effect,
       ``selected_ready || (reader_valid && selected_snoop)``. The worst
       broadcast path into an inserted enable ends at a reader best gate of
       level 6 with +239.6 ps (head best +327.4 ps, entry best +271.9 ps).
     - low
     - The plan now says that these three kinds of enable take the
       broadcast's valid and time stamp and that none takes its priority,
       and gives these slacks. The requirement that a leaf
       hit's priority reaches every prune check on the next cycle (the
       requirements, item 3) is carried by data paths that did not change.
     - ``make gate-enables`` at SS and the sign-off setup check at SS. Gating
       checks are in path group ``clk``.
   * - DR-48
     - Basis of the enable slack. The plan takes 142.2 ps from a 1.4.1 data
       path and assumes that a gate's enable is required about 80 ps before
       a register's data. On the new layout the gate of the level-3 head
       token sees the edge at 195.5 ps, while its registers see it at
       351.0 ps (mean 325.1 ps). Its latch needs 80.9 ps of setup against
       19 ps for a flop, so its enable is due about 215 ps before the
       registers' data. A margin of 142.2 ps on a data path does not cover
       that by itself. The gates still meet at SS. The worst is this head
       token gate at +81.5 ps, on a path from ``u_collect.stage_retire_ts``
       through the retire compare,
       followed by the reader best (+105.1), head best (+134.1), flags
       (+135.4), reader (+147.2), reader and evaluate (+147.3) and entry best
       (+271.9 ps). The level-3 bank gate fell from +75.2 ps (r31) to
       +68.1 ps, because its enable now starts at a head token register on
       the later gated clock.
     - low
     - The plan states the measured offset and the slacks. The gate-enables
       check printed a negative slack without failing; it now fails below
       zero, and its fault run shows it failing against a required slack of
       1,000 ps.
     - ``make gate-enables`` at SS and FF and the sign-off setup check at SS.
   * - DR-49
     - Later gated branches. A gated register sees the edge after the gate
       and the small tree behind it. The tree builder balanced every other
       register to those branches, so the slice's mean arrival at SS rose
       from 255.0 ps (r39) to 325.1 ps and the register spread from
       233.3 to 286.2 ps to 296.8 to 373.2 ps. Clock tree buffers rose from
       738 to 833 (with 108 gates on top) and hold buffers from 815 to
       1,416 (instances named ``hold``). Hold is met. The slice alone has
       +8.1 ps at FF, and the inserted enables keep at least +77.6 ps of
       hold at FF. Flat timing has +8.1 ps
       at FF in both modes, +28.9 ps at SS and +32.9 ps into the slices.
       Port registers stay within +31.9 ps of the mean (limit 50 ps).
     - low
     - No change to the design. The plan and r41 give the added insertion,
       tree cells and hold buffers, since they cost area and some of the
       saving.
     - ``final.txt`` of the slice, ``make check-flat`` in func and shift at
       FF, and the sign-off hold checks at SS and FF.
   * - DR-50
     - Stale slice insertion in flat timing. ``make check-flat`` fails in
       func at SS with the slice insertion off by -13.4 ps against a 2.0 ps
       tolerance. Flat timing measures 286.5 and 339.1 ps (early and late)
       from the slice's clock pin, while the slice's view, which the top's
       flow took, gives 297.8 and 352.4 ps. The tree moved the slice's root
       buffer (now a BUFx12) to 32 um from the clock pin. At 1.4.1 it was a
       BUFx4 2.7 um from the pin. The slice alone sees the root buffer's
       input 10.2 and 12.0 ps after the port (the SDC's driving cell into
       that wire and buffer). Flat timing sees it 0.0 ps after the slice pin,
       so the wire inside the slice is not timed there, and the top's
       budgets and flat timing now disagree by 11 to 13 ps for every slice
       register.
     - medium
     - Fixed in the tree stage (``flow/scripts/cts.tcl``). Moving the
       BUFx12 root buffer to the pin left flat timing 3.1 ps off, since its
       input loads the pin more than a BUFx4 did, and a BUFx4 root buffer
       slowed the whole tree (mean arrival 372 ps, a port register 71 ps
       from the mean). The stage now puts a BUFx4 at the pin, ahead of the
       tree's own root, so the wire runs inside the slice. ``make check-flat``
       then passed with the insertion within 1.2 ps (329.3 and 387.4 ps
       against the view's 330.1 and 388.6 ps, r41).
     - ``make check-flat`` (func, SS). It fails on the current build.
   * - DR-51
     - Scan shift through gated branches. In the final netlist the test
       input of all 108 inserted gates traces through buffers to ``scan_en``.
       The scan swap reports 108 reconnected gates. The shift simulation on
       that netlist passes all four chains (2,463 and 2,464 flops) with 462
       gates and no fault in 10,108 gate checks. Shift hold in flat timing is
       +8.1 ps at FF and +28.9 ps at SS. As for the bank gates, the test
       input is timed only in the flow's mode with ``scan_en`` free, because
       func and shift hold it constant.
     - none
     - None needed.
     - ``make netsim-scan-slice``, flat timing in shift, and the sign-off
       hold check in shift.
   * - DR-52
     - Synchronous reset behind a gate. Only the lost-path flags have one
       (288 registers). Synthesis folds ``rst_n`` into each of the nine flag
       gates' enables. The path meets with +209.7 ps at SS and keeps +92.7 ps
       of hold at FF. In a four-state run of the netlist made for this
       review, the nine flag gates
       were open at the last reset edge, no inserted enable was unknown, and
       all 288 flags were known at the release. In the first cycle after
       the release the gates open only on ``update``. A key taken in that
       cycle clears a flag that is already 0, which needs no load. The
       netlist reset run starts checking at the release, so no project test
       looks at the gates during reset itself.
     - none
     - None needed. The equivalence job proves the folded reset against the
       RTL, where the reset comes first (``acl_lost_flags.sv`` lines 39 to
       45).
     - Equivalence, ``make netsim-reset-slice``, and the reset runs of both
       benches.
   * - DR-53
     - Reset in mid-traffic. The registers without reset (head token, entry
       best, reader, evaluate registers, key chunk) now keep their values
       through a reset, because their enables are low while it is asserted.
       At 1.4.1 several of them loaded on every cycle. Each is read only
       behind a valid bit that the reset clears (``head_valid``, ``valid``,
       ``reader_valid``, ``eval_valid``), as DR-57 details. The slice's
       reset run asserts ``rst_n`` in traffic. The top's reset run asserts
       it at eight points of a write and in traffic, with accesses in the
       first cycles after, and ``presetn`` alone at five points. All give
       the same slice outputs on 1.4.1 and 1.5. ``pclk`` has no inserted
       gate.
     - none
     - None needed. No four-state run of a netlist asserts the reset in
       mid-traffic. The bench runs on the netlists in sign-off cover it in
       two states.
     - Slice and top bench ``reset`` runs on the RTL and, in sign-off, on the
       netlists.
   * - DR-54
     - Unknown enables after reset. Every term of an inserted enable comes
       from a register with reset, or is masked by one. Examples are
       ``head_free`` through ``!head_valid``, ``selected_ready`` through
       ``selected_valid``, and the flags' clear term through ``key_taken``.
       The four-state reset run of the current netlist watched 462 gates
       for 164 cycles and found no unknown enable. The runs of this check
       kept from before were made on a netlist with 99 inserted gates,
       before the flag gates existed.
     - none
     - None needed.
     - ``make netsim-reset-slice`` with the enable monitor, and
       ``netsim-gate-enable-faults`` for the monitor itself.
   * - DR-55
     - Registers without reset behind gates. The evaluate registers, the key
       chunk and the reader best loaded on every cycle at 1.4.1. Now they
       stay unknown until their stage's first ``selected_ready``. Their
       readers are masked as in DR-54 and DR-57. For example,
       ``eval_snoop`` is unmasked, but ``eval_best`` only matters under
       ``eval_valid``. No control output was unknown in the 164 checked
       cycles.
     - none
     - None needed.
     - ``make netsim-reset-slice``, ``netsim-reset-slice-rtl`` and
       ``netsim-reset-top``.
   * - DR-56
     - Netlist against RTL with the inserted gates. The last equivalence
       job in the build folder was run on the 99-gate netlist ("99 clock
       gates for 1775 bits"). The equivalence job was run again on the
       current placement (108 gates for 2,063 bits). It ended EQUIVALENT
       (exit 0) in 59 s with ``scan_en`` held at 0. The checker believes
       nothing in the hints, so the inserted gates are proved, not taken
       from synthesis.
     - none
     - None needed. CI must run the equivalence job on the commit that
       lands. Shift stays with the scan simulation (DR-51).
     - ``make ci`` (equivalence job and its mutant).
   * - DR-57
     - Function at the ports against 1.4.1. Several registers now load other
       values while invalid. On a prune the reader loads ``advanced``
       (``acl_visit_control.sv`` lines 103 to 109). ``reader_valid`` then
       falls through ``!prune`` (line 83). Every use of ``reader`` is masked
       by ``reader_valid`` (lines 61, 113 to 114), and ``reader_slot``
       reaches the flags only through those terms. The evaluate registers
       and key chunk hold when ``selected_ready`` is low (lines 126 to 132,
       ``acl_level_stage.sv`` 132 to 136). ``eval_valid`` rises only on
       ``read``, which lies inside ``selected_ready`` (lines 72, 122), and
       every use is masked by ``eval_valid`` or ``eval_live`` (lines 82,
       138 to 139, ``acl_level_stage.sv`` 161 to 164,
       ``acl_leaf_stage.sv`` 130 to 141). The head token holds unless a
       token can arrive (``acl_fanout_queue.sv`` 130 to 138). ``head_valid``
       rises only on ``ring_live`` or ``push_valid``, both inside
       ``head_load`` (lines 117 to 123), and head uses are masked (lines 82
       to 83, visit line 62). An entry best loads only with
       ``push_request`` (lines 192 to 197). Its valid bit is set only on
       ``accept``, which implies it (lines 149, 157), and ``ring_token`` is
       used only with ``ring_live`` (lines 108, 125). None of these values
       reaches the slice ports. The outputs of all twelve slice bench runs
       and all twelve top bench runs (eight slices each) were the same on
       1.4.1 and 1.5 at every edge. A shadow copy of each 1.4.1 register
       matched the 1.5 register whenever it was valid, and differed while it
       was invalid (the shadow copy updates as 1.4.1 does). The prune branch
       was exercised (873 prunes in the slice
       ``stress`` run, 888 in the top's ``paths`` run). The compare failed
       on a copy of 1.5 whose reader best ignored the snoop. The equivalence
       job cannot prove 1.4.1 and 1.5 equal. It stops at the leaf bank's
       ``addr_in``, which shows the held head token while the bank is not
       enabled.
     - none
     - None needed. The ports are unchanged by the argument above and by the
       trace compare. No project check compares against 1.4.1 directly.
     - Both benches against the model, on the RTL and the netlists in
       sign-off.
   * - DR-58
     - Tree behind the gates. The plan prices a gate at 1 + ``d`` uW and
       counts the tree share of each register as saved in the cycles when
       it holds. The layout put 167 buffers behind the 108 gates. There are
       up to 13 behind one reader and evaluate gate, whose 51 registers lie
       up to 54 um apart. The main tree also grew (DR-49). The layout
       tool's power report was run at TT, with every clock net toggling,
       for a rough estimate. It gives 7.32 mW for the 1.4.1 tree. The 1.5
       tree gives 6.41 mW outside the inserted gates and 1.37 mW in the
       gates and the buffers behind them. With the workload's duty on the
       gated part, that is about 6.98 mW, 5% below 1.4.1. The plan's figures
       instead have about half of the registers' 1.26 mW tree share saved,
       about a fifth of the 2.87 mW tree.
     - low
     - The plan now names the tree behind the gates as a cost, and r41
       measures the saving on sign-off's power: the slice fell from 41.82
       to 40.06 mW on that layout, 1.76 mW against the 2.3 mW predicted.
     - r41, sign-off's power on the workload and ``make power-report``.
   * - DR-59
     - Each gate against its saving. By the plan's own model every gate pays.
       The narrowest margin is a 12-bit reader best or head best gate at
       76% duty, which saves about 5 uW against 1.8 uW. The plan's rule that
       a gate does not pay above about 75% duty holds only at 4 bits. The
       break-even duty is 74% at 4 bits, 91% at 12, 97% at 34 and 98% at
       51. So the reader and evaluate gates of levels 0, 1 and 3 and the
       head token gates of levels 1 and 4 (74% to 76%) are rightly gated.
       The flags' duty, which the plan leaves to r41, was counted for this
       review on the workload run. No stage's flag enable was true in any of
       the 1,681 cycles, so the nine flag gates save nearly all of the
       flags' 0.52 mW. Reader, evaluate and key chunk share one enable but
       are 69 bits, so the 64-bit limit splits them into gates of 51 and 18
       at every level. The tools notes still give 99 gates a slice.
     - low
     - The plan now gives the break-even duty by width, the flags' duty and
       the two gates on ``selected_ready`` at each level, and the tools
       notes give 108 gates.
     - ``make enable-duty`` for the duties, and r41 for each gate's power.

Stop-word mend
--------------

The mend of the visit control (a visit that stops hands its bank cycle to
the queue head) was reviewed apart from its design, against the interface
and the plan's "Slice pipeline" and "Register clock gates". The review read
the change and ran the slice bench on the RTL at queue depths 4 to 12 with
monitors of its own: the queue's path count, the key chunk under evaluation
against the bench's keys, and a four-state watch on every enable and control
output after reset. It also ran 1.5 and the mend side by side on the same
key streams and compared every result. No path was lost, read twice or read
with the wrong chunk, no enable was unknown after reset, and within the rate
promise the mend never timed out a key that 1.5 answered.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Entry
     - Finding
     - Severity
     - Fix or answer
     - Covered by
   * - DR-60
     - Lost flag cleared by its own key. At queue depth 4 the level-0 queue
       can be full at a key's slice edge 1. The root path's overflow then
       sets the flag of the key's slot in the cycle in which the key's clear
       removes it, and the key ends as a miss without a timeout. The slice
       bench's ``stress`` run gave 25 wrong misses at depth 4, on 1.5 and on
       the mend alike. Depth 6 cannot fill that queue with root paths,
       because they go stale at age 11.
     - medium
     - A set wins over the clear of its slot (e181db7). No other set can
       meet the clear, since the slot's earlier key retired at least 24
       edges before. ``stress`` then passes at depths 4, 8 and 12.
     - The slice bench at depth 6 only. The runs at other depths are not
       part of any project check.
   * - DR-61
     - Timing of the new paths. The bank's read data now reaches, in one
       cycle, the bank address, the bank gate's enable, ``pull`` and through
       it the head token's gate enable, and the key chunk's gate enable.
     - medium
     - Laid out and timed in r44. At SS the slice's setup is +66.9 ps
       (+52.7 at 1.5), the bank gate enables +89.7 ps and the inserted gate
       enables +87.1 ps, flat timing +43.9 ps.
     - Sign-off setup at SS, ``make gate-enables`` and flat timing (r44).
   * - DR-62
     - Late enables. The RTL comment and the plan named the key chunk's as
       the one late enable of an inserted gate. The head token's enable is
       late too, through ``pull``. Reading the synthesized netlist showed a
       third: the reader's time stamp and bound keep their value when the
       reader reads, and synthesis narrows their enable to the late issue
       decision.
     - low
     - The plan and the comments name all three. Their slack is in DR-61.
     - ``make gate-enables``.
   * - DR-63
     - Key chunk duty. The plan gave the key chunk the duty of the other
       evaluate registers. Its enable is a part of theirs, and the review
       counted 32 to 38% on the workload against 36 to 76% for them.
     - low
     - The plan's table takes each gate's duty from r44's power report.
     - ``make power-report``.
   * - DR-64
     - Stall cycles. The comments and the plan said that the head has the
       bank in every cycle that the reader does not use. A table write holds
       the bank in its cycle.
     - low
     - Reworded.
     - None needed.
   * - DR-65
     - Depth-tuned bench run. The slice bench's ``holders`` run fails at
       depths 4 and 5 because its tables are tuned to depth 6 and overflow
       there. The simulator's exit status is 0 on a failed bench run, so a
       run must be judged by its log.
     - low
     - None. The benches run at the shipped depth of 6, and the project's
       own bench runs read the logs (``BENCH PASS``).
     - Not covered at other depths.
