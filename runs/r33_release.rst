r33 Release 1.3.1: a change of function made in metal alone
===========================================================

Release 1.3.1 gives a timed-out result the action 0xFFFF and moves the
revision field to 2, so that ``ID`` reads 0x41434C02. The change was made as
a metal-only ECO on the routed 1.3 top (``flow/scripts/top_metal_eco.tcl``):
each of the sixteen action registers' D inputs now comes through an OR2
spare of the east output's clusters, whose other input is the timeout
register's D net, and the loads of revision bits 0 and 1 moved to their other
ties. The slice is that of 1.3. The changed RTL, bench, model and cases are
the patch ``eco/function.patch``, so the tree still builds the 1.3 base. The
first attempt closed, so no fallback was needed.

Two runs were made:

- r32, ``signoff run signoff/acl_top_eco.toml --record`` on the ECO of the
  r30 base in a working build folder, which added the ECO's figures to
  ``runs/signoff.csv``. It ended SIGNOFF PASS with 30 checks.
- r33, ``make signoff SIGNOFF_FLAGS=--release`` at 4e22bf2 from a clean
  checkout and an empty build folder. It builds the slice and the 1.3 base
  from the committed files, checks that the base's final DEF and netlist
  equal those that release 1.3 signed off (``make check-eco-start``, against
  ``eco/base_layout.md5``), applies the patch, runs the ECO and signs off the
  slice and the ECO top.

The 1.3 base's DEF and netlist of r33 equal those of r31, byte for byte, so
the ECO started from the 1.3 release's layout.

The ECO
-------

.. list-table:: The sign-off's frozen check, start ``build/acl_top/6_final.def`` (r33)
   :header-rows: 1

   * - Figure
     - Value
     - Bound
   * - Cells added
     - 0
     - 0
   * - Cells removed
     - 0
     - 0
   * - Cells moved
     - 0
     - 0
   * - Cells resized
     - 0
     - 0
   * - Nets rerouted
     - 39
     - 39

The 39 nets are the 16 old D nets and 16 new ones of the action bits, the
timeout register's D net, the two spare tie nets and the four revision tie
nets. Base layers, pins, their order and the outline are held by the frozen
check. The router reported no violation after the incremental route, and
the equivalence check proved the ECO's netlist equal to the 1.3.1 RTL
synthesized anew (the rtl check against the RTL itself passed too).

Bits 0 to 7 took the OR2 spares of the cluster at the east fence, 4.6 to 8.9
um from their registers, and bits 8 to 15 those of the cluster at the result
pins, 19.0 to 24.0 um away. No OR2 spare is left at the east output.

.. list-table:: Patched paths, into the sixteen action registers' D inputs (``metal_eco.txt``)
   :header-rows: 1

   * - Check
     - Before the ECO
     - After the ECO
   * - Worst setup at SS
     - +208.5 ps
     - +156.9 ps
   * - Worst setup at FF
     - +578.5 ps
     - +551.9 ps
   * - Worst hold at SS
     - +99.8 ps
     - +133.9 ps
   * - Worst hold at FF
     - +40.3 ps
     - +52.8 ps

The bits fed from the farther cluster lose the most setup (about 50 ps at
SS), because of the longer wire and the 16 new loads on the timeout net. The
strip's worst setup and hold paths lie elsewhere and did not move.

Release figures
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r31)
     - Release 1.3.1 (r33)
   * - Setup at SS, slice / top
     - +65.7 / +94.7 ps
     - +65.7 / +94.7 ps
   * - Hold at FF, slice / top
     - +6.7 / +7.7 ps
     - +6.7 / +8.2 ps
   * - Power on the workload at TT, slice / strip
     - 41.83 / 338.31 mW
     - 41.83 / 338.31 mW
   * - IR drop, top
     - 0.94%
     - 0.94%
   * - Port registers from their clock's mean, top
     - 7.7 ps
     - 5.9 ps
   * - Mutants at the default draw, top
     - 28 and 18
     - 28 and 18
   * - Coverage, lines and branches
     - 100%
     - 100%

Mutants at ``--seed 3`` on the 1.3.1 RTL went from 26 of 30 and 16 of 20 to
28 and 17 with two new parts of the ``timeouts`` run, which catch survivors
25, 27 and 103. Survivors 23 and 108 were judged reachable from the ports
but no test was found for them in the time given; attempts with a wide root
word and with bursts of keys swept against a hit left both alive. Survivor
109 is thought to change only the number of reads. Survivors 6 and 90 were
argued unreachable.

The top's bench on the 1.3.1 RTL took 37.3 s of simulation in the release
run, with the slice's and the top's checks sharing the machine.

Not run or not judged: DRC outside the sampled windows, and an equivalence
proof of the ECO's netlist at its unrouted stage by the project's own
script, which is set up for the slice.

Port register spread and hold at the top
----------------------------------------

The ECO touched no clock net, yet the top's port registers moved from 7.7 ps
(r31) to 5.9 ps (r33) from their clock's mean, and the worst hold at FF from
+7.7 to +8.2 ps. Both figures were traced afterwards on the r31 and r33
builds. The clock nets' wires are the same in both DEFs, but the rerouted D
nets of the action registers now run beside the east end's tap nets, and
extraction gives those nets more coupling capacitance (``clk_tap_east_1_net``
14.32 to 15.44 fF, ``clk_tap_east_2_net`` 5.43 to 5.67 fF, FF). The 45 east
output registers therefore arrive 1.65 ps later at FF on average, and they
were the port registers furthest before the mean, so the spread shrank by
about that much. The mean itself moved by 0.03 to 0.06 ps, enough for the
input budgets to take another register as the one nearest the mean
(``pair[0].station.write_data[3]`` in r31, ``tag_store.entry[55].payload[0]``
in r33, as the sign-off's constraints name them). The worst hold path, from
``key_data[32]`` into the ingress register, counts from that register, which
gives the 0.4 ps. Both figures in the table above stand as measured.
