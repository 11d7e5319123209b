r13 Whole sign-off of both levels
=================================

Both levels ran whole at commit 8cecf59, on the layouts of r10 with the GDS
merge of r11 and the benches of r12, the slice first (9 minutes) and then the
top (36 minutes, most of it DRC and the mutants). Both runs used
``--record``, which wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF OPEN, 28 passed, drc open
   * - Setup slack, SS
     - +82.4 ps
     - +66.0 ps
   * - Hold slack, FF
     - +7.7 ps
     - +8.3 ps
   * - Port registers from the mean clock arrival
     - 15.7 ps
     - 14.8 ps
   * - Static IR drop, TT
     - 0.46%
     - 1.19%
   * - Power, workload at TT
     - 52.7 mW
     - 424.9 mW, slices included
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 14 of 20
   * - Line and branch coverage
     - 99.1%, 98.9%
     - 100%, 100%
   * - Cells after synthesis
     - 25,543
     - 5,236 (209,465 over all levels)

The top's levels check passed on the slice's PASS. The one open item is the
DRC rule M4.W.3 of r11, listed as a limitation of the sign-off tool::

    OPEN  drc          3 of 4 items passed, 2158 s
            fail rule/M4.W.3: 5882 of 'M4 vertical width may not be an even
            integer multiple of its minimum width' ... [open: tool: ...]

``make check-drc-rails`` on this run's markers::

    5882 M4.W.3 markers in build/signoff/acl_top/drc/violations.txt, 7920 SRAM supply rails in 8 slices
    PASS every M4.W.3 marker lies on an SRAM supply rail

The verdict lines are kept in ``runs/signoff/acl_slice_r13.txt`` and
``runs/signoff/acl_top_r13.txt``.
