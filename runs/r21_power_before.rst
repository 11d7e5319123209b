r21 Power of the release layouts by group and unit
==================================================

This run splits the power that sign-off reported for r20 into groups of
cells and into the design's units, to see where the 52.7 mW of a slice goes
and how much of it does no work. Nothing was built or timed again. The new
``make power-report`` (``flow/checks/power_report.py``) read the release
build of r20, made by ``make signoff`` at commit 7be9980, whose layouts are
the same as those of e738816. Its inputs are sign-off's own power run of each
level (the testbench's workload at TT with extracted parasitics, 1,700.7 ns
for the slice and 6,510.7 ns for the strip), the fixed SRAM figures of
``signoff/acl_slice.limits.toml`` and the routed netlists. The reports were
written to a scratch folder (``POWER=``), so the release build stayed as it
was.

Both reports pass their closing checks. For the slice, the instances' power
(35.181 mW) and the fixed figures of the nine banks (17.500 mW) give 52.681
mW, exactly sign-off's figure. For the strip, the top's own cells (3.633 mW)
and eight times the slice's 52.681 mW give 425.080 mW. The groups also agree
with sign-off's own split: registers 4.809 mW (sequential), clock network
and clock gates 2.882 mW (clock 2.883), and logic with the hold, repair and
port buffers 1.854 mW (combinational). Note that the strip counts each slice
at the power of the slice's own bench, not at the strip's workload.

Slice
-----

Registers and clock gates are classed by cell, the clock network as the
buffers met walking back from every clock pin, and the added buffers by
name. The stage table holds each bank's SRAM power (Liberty and fixed) in its
``bank`` column, so the banks are 4.86 to 4.91 mW of a level stage's 5.4 to
5.5 mW, and its last column is the hold, repair and port buffers counted in
the row. The register table counts the registers with an enable in their
name by their clock, free (no clock gate ahead) or gated, beside all
registers behind a clock gate, and the bank table ends with each bank's
internal power times its share of cycles without an access.

::

   workload 1700.7 ns, sign-off power 52.681 mW: internal 30.493, switching 3.521,
   leakage 1.167, macro 43.136, clock 2.883, sequential 4.809, combinational 1.854

   group                                              cells        mW   share
   SRAM clock pins (SRAM internal power)                  9    24.240   46.0%
   SRAM other Liberty power (switching, leakage)                1.396    2.6%
   SRAM fixed figure (macro_mw of the limits)                  17.500   33.2%
   registers                                           9854     4.809    9.1%
   clock gates (ICG)                                    345     0.139    0.3%
   clock network (tree buffers, their nets)             657     2.743    5.2%
   combinational logic                                15320     1.220    2.3%
   hold buffers                                        3440     0.155    0.3%
   repair buffers                                      1779     0.444    0.8%
   port buffers                                         253     0.035    0.1%
   fill, taps and decap                               65078     0.000    0.0%
   total                                              96735    52.681

   15318 cells serve one unit, 5285 several (0.844 mW), 69 went by their drivers, 0 to slice level.
   stage          bank    queue    prune   chunks    other    total  buffers
   level 0       4.888    0.195    0.175    0.079    0.068    5.405    0.085
   level 1       4.869    0.238    0.181    0.081    0.079    5.448    0.048
   level 2       4.889    0.248    0.173    0.060    0.067    5.438    0.034
   level 3       4.864    0.273    0.180    0.080    0.079    5.476    0.038
   level 4       4.907    0.241    0.156    0.080    0.064    5.449    0.051
   level 5       4.908    0.244    0.183    0.094    0.071    5.500    0.058
   level 6       4.888    0.247    0.179    0.093    0.074    5.482    0.043
   level 7       4.891    0.255    0.172    0.090    0.065    5.473    0.046
   leaf          4.407    0.245    0.164        -    0.013    4.829    0.025
   unit                     cells        mW   buffers
   leaf broadcast             399     0.196     0.023
   result collect             926     0.484     0.037
   slot table                1496     0.214     0.031
   slice registers            110     0.036     0.001
   slice level               1519     0.508     0.116
   clock tree                 648     2.607     0.000
   bank clock buffers           9     0.136
     L0 0.015, L1 0.015, L2 0.015, L3 0.015, L4 0.015, L5 0.015, L6 0.015, L7 0.015, leaf 0.015

   unit                      free       mW   gated       mW  all gated       mW
   stage queue               1125    1.406       0    0.000       1836    0.422
   stage prune                306    0.445       0    0.000          0    0.000
   slice registers             21    0.027       0    0.000          0    0.000
   stage chunks                 0    0.000       0    0.000       4096    0.389
   slice level                  0    0.000       0    0.000        210    0.130
   leaf broadcast               0    0.000       0    0.000        178    0.138
   slot table                   0    0.000       0    0.000        896    0.079
   total                     1452    1.878       0    0.000       7216    1.156

   hold buffers 3440, 0.155 mW; 2479 of them, 0.061 mW, feed scan inputs (SI) only

   bank        enable  internal  switching  leakage   fixed  idle edges
   level 0      75.4%     2.690      0.009    0.129    2.00       0.662
   level 1      75.3%     2.690      0.021    0.129    2.00       0.664
   level 2      62.5%     2.693      0.038    0.129    2.00       1.010
   level 3      73.7%     2.690      0.016    0.129    2.00       0.708
   level 4      38.2%     2.697      0.031    0.129    2.00       1.668
   level 5      52.9%     2.694      0.036    0.129    2.00       1.270
   level 6      55.6%     2.694      0.027    0.129    2.00       1.195
   level 7      43.4%     2.695      0.025    0.129    2.00       1.526
   leaf         33.5%     2.696      0.033    0.129    1.50       1.792
   total                 24.240                       17.50      10.496

   total 52.681 mW against sign-off 52.681 mW, groups 52.681, units 52.681
   pass

Strip top
---------

::

   workload 6510.7 ns, sign-off power 425.080 mW: internal 2.091, switching 1.540,
   leakage 0.002, macro 421.448, clock 1.575, sequential 0.954, combinational 1.104

   group                                              cells        mW   share
   slices (the slice's own sign-off power)                8   421.448   99.1%
   registers                                           2456     0.954    0.2%
   clock gates (ICG)                                     74     0.028    0.0%
   clock network (tree buffers, their nets)             532     1.546    0.4%
   combinational logic                                 2711     0.196    0.0%
   hold buffers                                        1917     0.094    0.0%
   repair buffers                                      3603     0.782    0.2%
   port buffers                                         280     0.033    0.0%
   fill, taps and decap                              120766     0.000    0.0%
   total                                             132347   425.080
   total without the slices                          132339     3.633

   7353 cells serve one unit, 325 several (0.036 mW), 768 went by their drivers, 65 to top level.
   unit                     cells        mW
   station pair[0]            583     0.163
   station pair[1]            578     0.153
   station pair[2]            569     0.145
   station pair[3]            770     0.153
   chain merges               240     0.165
   tag store                 1681     0.193
   ingress                    193     0.080
   east output                164     0.082
   write launch               106     0.017
   APB registers              351     0.024
   top level                    6     0.002
   clock tree                 532     1.546
   repeaters                 5800     0.908
   slices                       8   421.448

   repeaters serving         hold       mW  repair       mW    port       mW
   station pair[1]            152    0.011     832    0.165       0    0.000
   station pair[2]            102    0.008     780    0.156       0    0.000
   station pair[3]            148    0.011     796    0.150       0    0.000
   chain merges                14    0.000     254    0.141       0    0.000
   east output                105    0.011     126    0.054      45    0.010
   ingress                    751    0.037      92    0.015     141    0.021
   station pair[0]            107    0.011     319    0.058       0    0.000
   tag store                  526    0.004     295    0.040       1    0.000
   APB registers                2    0.000      61    0.001      85    0.002
   write launch                 2    0.000       0    0.000       0    0.000
   top level                    8    0.000      48    0.000       8    0.000

   unit                      free       mW   gated       mW  all gated       mW
   tag store                   64    0.076       0    0.000        832    0.023
   APB registers               83    0.020       0    0.000          0    0.000
   write launch                 1    0.001       0    0.000         76    0.002
   ingress                      0    0.000       0    0.000        140    0.043
   station pair[0]              0    0.000       0    0.000        210    0.043
   station pair[1]              0    0.000       0    0.000        210    0.043
   station pair[2]              0    0.000       0    0.000        210    0.043
   station pair[3]              0    0.000       0    0.000        210    0.044
   total                      148    0.096       0    0.000       1888    0.240

   hold buffers 1917, 0.094 mW; 827 of them, 0.018 mW, feed scan inputs (SI) only

   total 425.080 mW against sign-off 425.080 mW, groups 425.080, units 425.080
   pass

Power that does no work
-----------------------

.. list-table:: Power spent without work, from the reports above
   :header-rows: 1

   * - Item
     - Slice (mW)
     - Strip (mW)
     - Estimate
   * - Clock edges to a bank in cycles without an access
     - 10.50 (0.66 to 1.79 a bank)
     - 83.97
     - yes, SRAM view
   * - Enabled registers on a free-running clock (whole register power)
     - 1.88 (1,452 registers)
     - 15.12
     - upper bound
   * - SRAM pin toggles beyond the clock pin (all cycles)
     - 0.03
     - 0.26
     - yes, SRAM view
   * - Hold buffers (3,440 a slice, 1,917 at the top)
     - 0.155
     - 1.33
     - no
   * - of which feed scan inputs only
     - 0.061 (2,479)
     - 0.51
     - no

The largest is the banks' clock. Every SRAM clock edge costs 1.345 pJ in the
SRAMs' Liberty, whether the bank is enabled or not, which at sign-off's
1.99976 x 10^9 clock edges per second is 2.690 mW a bank. The chip-enable duty
of each bank comes from sign-off's activity file
(``build/signoff/acl_slice/activity/activity.tcl``, the ``ce_in`` pin), from
75.4% at level 0 down to 33.5% at the leaf, and the bank's internal power
times its share of cycles without an access gives 10.50 mW a slice, 19.9% of
its power. Next come the registers whose name shows an enable and whose
clock pin reaches no clock gate: 1,125 in the fan-out queues (1.41 mW), 306 in
the visit and lost-flag logic (0.45 mW) and 21 slice registers (0.03 mW), and
148 at the top (0.10 mW, 64 of them in the tag store). No enabled register sits
behind a clock gate, and the 7,216 registers that do (1.16 mW) have no enable
of their own. The 1.88 mW is those registers' whole power, so a clock gate
would take out less: the share of cycles in which they hold, plus their part
of the clock tree's 2.74 mW, which the report does not split by register,
less the gate's own power.

The SRAM pin toggles are indeed tiny. The banks' internal power beyond the
clock pin's 2.690 mW is 0.033 mW for all nine, and the SRAMs' own switching
power (their read data nets) is 0.236 mW. The address and write data nets
are charged to the registers that drive them. The SRAMs' Liberty gives 0.013
pJ for each input toggle, which with the input toggle rates of the activity
file would come to 0.39 mW for the nine banks, so sign-off counts less than a
tenth of that. We did not find why; either way it is under 1% of a bank's
power, and the share of idle cycles cannot be told apart in these files. The
hold buffers cost little, but 2,479 of each slice's 3,440 drive only scan
inputs, which matter in shift mode alone, and they switch whenever the register
ahead of them does in functional operation.

Two more large items do no work in the sense of this run. The fixed SRAM
figure of the limits (2.0 mW a node bank, 1.5 mW a leaf bank, 17.5 mW a slice
and 140 mW in the strip) is charged whatever the banks do. The SRAM leakage
is 1.160 mW a slice. Every figure that involves an SRAM pin is an estimate,
because the SRAM views are typical only and the fixed figure is an
assumption of the specification, not a measurement.

Unchecked and open
------------------

Cells without a hierarchical name (synthesized logic and the added buffers)
were given to a unit by the named cells that they drive. In the slice 5,285
of them (0.844 mW) drive several units and went to the first load in name
order, which favours level 0. At the top, 768 cells that drive only slice
pins or ports went by their drivers, and the hold, repair and port buffers
are counted as repeaters, with the unit that they serve listed apart. The
clock tree is one unit (2.607 mW, and 0.015 mW for each bank's own clock
buffer), and its share per register was not measured.
