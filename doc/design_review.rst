Design review
=============

The plan was reviewed against the requirements before design work started, by
reviewers who had no part in it and worked concrete cases through it. A second
reading of the plan added DR-12 to DR-14. Each row gives the failing case as it
stood in the plan, its severity, the fix now in the specification, and the test
or run that covers it. No requirement was eased.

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
