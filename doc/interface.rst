Sheridan-ACL interface
======================

Sheridan-ACL answers every accepted key with the best matching rule of up to
2,048 ternary rules, exactly 48 ``clk`` cycles after the key. Software loads
the rule tables over APB. This page gives what is seen at the ports of both
levels (``acl_top`` and ``acl_slice``), the table formats, and the outcome
wherever two requests meet on one resource.

Clock edges are counted as follows. Edge 0 of a key is the rising ``clk`` edge
at which ``key_valid`` is sampled high at the top. "At edge n" means that a
register loads at edge n, so its output is seen from just after edge n and is
sampled by the next stage at edge n+1.

Top ports
---------

All inputs are sampled and all outputs are driven by registers, except
``apb_prdata``, ``apb_pready`` and ``apb_pslverr``, which follow APB's
combinational access phase from registered state.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - Main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - Reset of the ``clk`` domain, active low
   * - ``pclk``
     - in
     - 1
     -
     - west
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - west
     - Reset of the ``pclk`` domain, active low
   * - ``key_valid``
     - in
     - 1
     - ``clk``
     - west
     - A key is offered
   * - ``key_data``
     - in
     - 128
     - ``clk``
     - west
     - Search key, bit 127 first in the trie walk
   * - ``key_tag``
     - in
     - 12
     - ``clk``
     - west
     - Returned unchanged with the result
   * - ``apb_psel`` ... ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - ``pclk``
     - west
     - APB3 request
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - west
     - APB3 response
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - east
     - A result is presented
   * - ``res_tag``
     - out
     - 12
     - ``clk``
     - east
     - ``key_tag`` of the key
   * - ``res_hit``
     - out
     - 1
     - ``clk``
     - east
     - A rule matched
   * - ``res_priority``
     - out
     - 12
     - ``clk``
     - east
     - Priority of the winning rule
   * - ``res_action``
     - out
     - 16
     - ``clk``
     - east
     - Action index of the winning rule, 0xFFFF on a timeout
   * - ``res_timeout``
     - out
     - 1
     - ``clk``
     - east
     - The search did not finish
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 6
     -
     - west
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 6
     -
     - east
     - Scan chain outputs

The port budgets are 450 ps of input delay on ``key_*``, 500 ps of output delay
on ``res_*`` and 2.0 ns each way on ``apb_*``, all counted from the mean clock
arrival at the registers of the port's clock.

Lookups
-------

A key is offered by holding ``key_valid`` high for one cycle with
``key_data`` and ``key_tag``. Every key offered is accepted. Its result is
presented exactly at edge 47, so the receiver samples it at edge 48:
``res_valid`` is high for that one cycle with ``res_tag`` equal to the key's
tag. Results leave in the order of their keys.

.. list-table:: Result fields
   :header-rows: 1

   * - Case
     - ``res_hit``
     - ``res_priority``
     - ``res_action``
     - ``res_timeout``
   * - Some rule matches
     - 1
     - best priority
     - its action
     - 0
   * - No rule matches
     - 0
     - 0
     - 0
     - 0
   * - The search did not finish
     - 0
     - 0
     - 0xFFFF
     - 1

A timed-out key carries action 0xFFFF, so that action resolution can map it to
an action of its own. A rule may have action 0xFFFF too, and a hit on it is
told apart from a timeout by ``res_hit`` = 1 and its priority. Releases up to
1.3 gave action 0 on a timeout. The change came in 1.3.1 as a metal-only
ECO and is part of the RTL from 1.4 on.

The best rule is the one with the highest priority among all matching rules of
all eight groups. Priorities are unique within a group. Between groups a tie
goes to the lower group number, and group ``g`` is held by slice ``g``.

A rule matches a key when ``(key_data ^ value) & mask`` is zero over all 128
bits (a mask bit of 1 means the bit is compared).

Key spacing
~~~~~~~~~~~

A key is searched unless the key accepted at the previous edge was searched. A
key that is not searched is answered at edge 48 with ``res_timeout`` set. At
one key every two cycles every key is searched. Keys at edges 0, 1 and 2 are
searched, not searched and searched.

Which keys time out
~~~~~~~~~~~~~~~~~~~

A searched key times out when its search is still running at its slice's
collect edge (see the search budget below), when a path of it is lost because
a fan-out queue is full, or when a path of it is dropped because it can no
longer reach the leaf stage before the collect edge. A timeout in any group
makes the whole result a timeout.

The design guarantees the following.

* At the reset budget of 38, a key whose search examines at most two edges at
  each level, and at most two rule words, does not time out when keys arrive
  at most every two cycles and all other keys also keep to that limit. A word
  that stops a visit counts as examined. This gives 500 M lookups/s.
* With no other key in flight, such a search finishes within 30 slice cycles,
  so it is answered without timeout when the search budget is set to 30. At
  that budget the result is ready 40 cycles after the key (see the plan).
* A search that holds one level's bank for ``n`` cycles makes at most
  ``ceil(n/2) + 2`` later keys of that slice time out. The keys that time out
  are among the next ``ceil(n/2) + 2`` keys of that slice, and the keys after
  those are answered as usual while the rest of the traffic keeps to the limit
  above.
* A key withheld from a slice because of a table write (see below) times out.

Search tables
-------------

Each group is a ternary trie on 16-bit strides. Level ``L`` (0 to 7) compares
key bits ``[127-16L : 112-16L]``. Node bank ``L`` of a slice holds the edges of
level ``L``, and a node is 1 to 256 edges at consecutive addresses. The root
node starts at address 0 of bank 0 and has as many edges as the slice's
``ROOT_COUNT`` register says. An edge of level 7 points into the rule list
(bank 8) in the same way.

.. list-table:: Edge word (banks 0 to 7, 64 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``value``
     - Compared key chunk
   * - 31:16
     - ``mask``
     - 1 for each compared bit
   * - 39:32
     - ``child_addr``
     - First word of the child node in the next bank
   * - 47:40
     - ``child_count``
     - Number of words of the child node, less one
   * - 59:48
     - ``bound``
     - Highest priority of any rule beneath this edge
   * - 60
     - ``valid``
     - The edge is in use
   * - 63:61
     -
     - Reserved, written as 0

.. list-table:: Rule word (bank 8, 32 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``priority``
     - 1 to 4095; 0 never matches
   * - 27:12
     - ``action``
     - Action index
   * - 28
     - ``valid``
     - The rule is in use
   * - 31:29
     -
     - Reserved, written as 0

The edges of a node, and the rules of a rule list, must be stored in falling
order of ``bound`` (of ``priority``). A visit reads the words of a node one a
cycle from the first and stops at the first word that is invalid or whose
bound is not above the key's best priority so far, because no later word can
then win. An edge matches when it is valid and
``((chunk ^ value) & mask) == 0``. A matching edge whose bound is above the
best so far starts a path into its child. A valid rule whose priority is above
the best so far becomes the new best.

The tables are correct for a rule set when every rule's 128-bit pattern is
reached by exactly one chain of edges and each bound is the maximum priority
beneath its edge. The reference model's compiler (``model/acl_compile.py``)
builds such tables.

Search budget
~~~~~~~~~~~~~

Each slice has a search budget ``b``, in slice cycles, that resets to 38. The
collect edge of a key is slice edge ``b``, where slice edge 0 is the edge at
which the slice's input register takes the key. The result is final at the
collect edge and leaves the slice at slice edge 40 whatever ``b`` is.

Below a budget of 29 every key that needs a leaf times out, and a key that
needs no leaf may end as a miss or as a timeout. A path at level
``L`` (the leaf stage counts as level 8) is dropped as stale at slice edge
``b - 3(9 - L)``, and the root path is first held at slice edge 1, so it
starts ``b - 27 - 1 = b - 28`` edges ahead of its limit. A level takes a path
at least two edges while the limit moves on by three, so this margin grows by
at most one edge a level, and a path whose margin starts at zero or below is
dropped where the margin reaches zero or gets to the leaf too late to hit. A
hit therefore needs a budget of at least 29, the floor that run r15 also
measured (every key of its ready sweep was answered at 29 and none at 28).

A written budget (bits 5:0 of the word) is clamped to the range 2 to 38 and
held as pending. The written value becomes pending at the write's slice edge 1.
The pending value is copied into the budget at every slice edge ``n`` such that
no key was taken at slice edges ``n-42`` to ``n-2``, so a key taken at edge
``n-1`` or later is collected with the new budget and every key taken before
the gap is collected with the old one. A later write replaces a pending value.
Software must therefore pause the keys of that slice for at least 42 cycles
after changing the budget. For example, with the last key taken at slice edge
100 and the next at 142, the key at 142 uses the new budget; a key at 141 would
still use the old one.

APB registers
-------------

APB3 on ``pclk``, 32-bit data, 12-bit byte addresses. Accesses to other
addresses end with ``apb_pslverr`` and change nothing; reads then return 0.
``apb_pready`` is high in the first access cycle except where noted.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x41434C02
     - Block identity, bits 31:8 0x41434C and bits 7:0 the revision
   * - 0x004
     - ``STATUS``
     - RO
     - see text
     - bit 0 ``clk_reset``, bit 1 ``busy``, bit 2 ``dropped``
   * - 0x008
     - ``WDATA_LO``
     - RW
     - none
     - Table word bits 31:0
   * - 0x00C
     - ``WDATA_HI``
     - RW
     - none
     - Table word bits 63:32
   * - 0x010
     - ``WTARGET``
     - RW
     - none
     - bits 7:0 address, 11:8 bank, 14:12 slice, 15 all slices; writing it
       starts a table write

Bits not listed read as 0 and are ignored when written. A write to ``ID`` or
``STATUS`` changes nothing and ends without error in its first access cycle.

The revision field is 0x02, so ``ID`` reads 0x41434C02, in releases 1.3.1 and
1.4, which share the function. It was 0x01 in release 1.3.

``clk_reset`` is 1 while the ``clk`` domain is in reset, as seen through a
two-stage synchronizer on ``pclk``. ``busy`` is 1 from the first access cycle
of a started table write until its handshake has returned to idle, and falls
within four ``pclk`` cycles after the transfer ends.
``dropped`` is 1 when the last table write ended with ``apb_pslverr``, and is
cleared by the next write of ``WTARGET``. ``presetn`` clears ``busy`` and
``dropped``. The staging registers ``WDATA_LO``, ``WDATA_HI`` and ``WTARGET``
have no reset.

Table writes
~~~~~~~~~~~~

Software writes ``WDATA_LO`` and ``WDATA_HI`` (only ``WDATA_LO`` counts for the
rule list), then ``WTARGET``. The bank field selects a node bank (0 to 7), the
rule list (8) or the slice registers (15). Banks 9 to 14 are not used: a
``WTARGET`` write naming one ends with ``apb_pslverr`` and starts nothing.

.. list-table:: Slice registers (bank 15)
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Contents
   * - 0
     - ``ROOT_COUNT``
     - 0
     - bits 8:0, number of root edges (0 to 256); 0 means every key misses
   * - 1
     - ``BUDGET``
     - 38
     - bits 5:0, the search budget

Other bits of the word are ignored, and so are other addresses of bank 15. Bank
15 is write-only, and so are the tables: software checks them by searching.

A ``WTARGET`` write whose first access cycle finds the ``clk`` domain in reset
(``clk_reset`` is 1) ends at once with ``apb_pslverr`` and starts nothing. A
refused ``WTARGET`` write (for this reason or for its bank) keeps the register's
old contents and sets ``dropped``.
Otherwise its access phase is held (``apb_pready`` low) while it crosses to
``clk`` by a four-phase request and acknowledge, and ends when the acknowledge
has returned. A write that is not held ends in its fourth or fifth access
cycle at the rated clocks. It ends with ``apb_pslverr`` if ``rst_n`` dropped
the write before it was sent, and without error if the write was sent. A sent
write always lands. A write that starts loads ``WTARGET``, even if ``rst_n``
then drops it.

While ``busy`` is 1, a write of ``WDATA_LO``, ``WDATA_HI`` or ``WTARGET`` is
held with ``apb_pready`` low until ``busy`` falls, and then proceeds as if it
had just started. A master can therefore write back to back with no idle
cycle. Reads are never held.

On the ``clk`` side a write is sent east at edge ``w``, the first edge at
which it is available. The searched key accepted at edge ``w``, or if there is
none the searched key accepted at edge ``w+1``, is withheld from the target
slice (from every slice when bit 15 is set) and answered as a timeout. At most
one key is withheld for each write, and a key that is not searched is never
counted as the withheld one. A withheld key still counts as searched for the
key spacing rule.

The slice in pair ``i`` takes the write into its input register at edge
``w+2+i`` (slice edge 0) and the bank stores it at slice edge 1. A search
read of that bank at the same edge waits one cycle. A search read taken at an
earlier edge sees the old word and one at a later edge the new word, never a
mix of the two. A write to ``ROOT_COUNT`` applies to keys whose slice edge 0
is at or after the write's slice edge 1.

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time and must stay low for
at least 16 cycles of their own clock. Each is synchronized at the west end by
two flip-flops, and the east output register has a two-flip-flop synchronizer
of its own for ``rst_n``. The description below assumes that the rising edge
meets setup at the first edge named.

``rst_n`` alone
~~~~~~~~~~~~~~~

Let F be the first ``clk`` edge at which the west synchronizer samples
``rst_n`` low. The path from the port to the east synchronizer is bounded only
to one ``clk`` period, so that synchronizer can take the fall one edge later.
The last result that can leave is therefore sampled by the receiver at edge
F+2 or F+3, and every result due up to F+2 is delivered. Such a result is the
correct one for its key. ``res_valid`` then stays low until keys accepted
after the reset are answered.

The reset clears the fan-out queues, the slot tables, the stations, the key
spacing and write-withholding state, the timestamp counter, and each slice's
``ROOT_COUNT`` (to 0) and ``BUDGET`` (to 38). A ``ROOT_COUNT`` or ``BUDGET``
write sent up to edge F+1 is cleared by the reset. SRAM contents are kept.
Lookups after ``rst_n`` therefore miss until software writes the root counts
again.

Let E be the first ``clk`` edge that samples ``rst_n`` high. The first key
accepted is one sampled at edge E+2; a key offered at edge E+1 or earlier is
ignored and gets no result. The reset travels east with the key stations, so
every slice leaves reset in time for that key.

A table write that is waiting on the ``clk`` side when ``rst_n`` is asserted is
dropped, and the APB side ends it with ``apb_pslverr``. It is never sent
later. Every write that was sent lands, even one sent at edge F+1, before the
synchronized reset has fallen. A ``WTARGET`` write is taken (not refused
for ``clk_reset``) when its first access cycle comes after the ``pclk`` edge
at which the synchronized ``clk_reset`` falls, which is the second rising
``pclk`` edge after clk edge E+1. ``STATUS.clk_reset`` reads 0 from then on.

``presetn`` alone
~~~~~~~~~~~~~~~~~

Let P be the first ``pclk`` edge that samples ``presetn`` high. ``presetn``
clears the request, ``busy``, ``dropped`` and the APB control state; the
staging registers keep their contents, so a write already requested either
lands whole or not at all and is never repeated or taken from cleared data.
It is sent, if at all, within five ``pclk`` cycles after ``presetn`` falls.
Lookups go on undisturbed. The first APB transfer taken has its setup phase
sampled at edge P+2, so its access phase begins just after P+2. A new table
write waits, with ``apb_pready`` low, until the acknowledge of any write in
flight has returned to idle.

Slice ports
-----------

Every slice port is on the spine edge. All are synchronous to ``clk``. Inputs
are registered in the slice at slice edge 0 and outputs leave registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset pipeline; it acts
       directly on the slice's registers. A key may come at the first edge that
       samples ``rst_n`` high. ``res_valid`` is 0 from the first edge that
       samples it low, and no key taken before the reset is answered.
   * - ``key_valid``
     - in
     - 1
     - A key for this slice
   * - ``key_ts``
     - in
     - 6
     - The key's timestamp, the top's cycle count modulo 64 at its acceptance
   * - ``key_data``
     - in
     - 128
     - The key
   * - ``wr_valid``
     - in
     - 1
     - A table write for this slice
   * - ``wr_bank``
     - in
     - 4
     - Bank, as in ``WTARGET``
   * - ``wr_addr``
     - in
     - 8
     - Word address
   * - ``wr_data``
     - in
     - 64
     - Word (bits 31:0 for bank 8 and bank 15)
   * - ``res_valid``
     - out
     - 1
     - Result of the key taken 40 edges before
   * - ``res_hit``, ``res_timeout``, ``res_priority``, ``res_action``
     - out
     - 1, 1, 12, 16
     - The group's result, coded as the top's except that a timeout
       carries action 0 (the top gives 0xFFFF)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Four scan chains

A key taken at slice edge 0 gets ``res_valid`` at slice edge 40 (sampled by
the top at edge 41). Keys must reach a slice at least two edges apart, with
timestamps that follow the slice's edges (a key taken ``k`` edges after
another has a timestamp ``k`` larger, modulo 64). The slice registers the key
chunks at slice edge 1 and starts the root visit then. ``key_valid`` and
``wr_valid`` are never high at the same edge (the top withholds that key).

In the top's schedule the key reaches the slice of pair ``i`` (slices ``2i``
north and ``2i+1`` south) at edge ``2+i``, its result is merged with the
pair's other slice at edge ``43+i``, and results move east one pair an edge
through chain merges to the east output register at edge 47.

Scan
----

In scan shift ``scan_en`` is 1 and both clocks run at 100 MHz. Chains 0 to 3
pass through chain ``j`` of every slice in the order 0, 1, 2 up to 7. Chain 4
holds the top's own ``clk`` registers and chain 5 its ``pclk`` registers.
Every chain shifts one bit an edge of its clock. The scan flip-flops of ASAP7
have only an inverted output, so a bit may arrive inverted; the shift test
accounts for that.

The SRAM banks are not in the chains. Their clock gates pass every edge while
``scan_en`` is 1, and their enables then follow the shifted state, so the
rule tables are undefined after a scan test and must be written again before
the first key.
