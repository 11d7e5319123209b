r11 Top on the mended GDS merge, and M4.W.3
===========================================

The top's whole sign-off ran at commit a60847e on the r10 layout, with the
top's own vias renamed before the merge. LVS passed, as did slack (+66.0 ps
setup at SS, +8.3 ps hold at FF), IR (1.19%) and every other check but DRC,
mutants and levels. The mutants and levels were still those of r07 and r10
(the slice's run was OPEN).

DRC failed on one rule that the earlier layouts did not break::

    fail rule/M4.W.3: 5882 of 'M4 vertical width may not be an even integer
    multiple of its minimum width' at (40.61, 43.78) in acl_top, ...

Each marker is the M4 pad of ``via4_5_216_96_2_1_250_58``, the two-row via
that the power grid now puts between a 0.216 um M5 strap and an SRAM's M4
supply rail (with 0.12 um straps it chose a single row, 0.024 um tall). The
pad is 0.096 um tall, exactly the rail's height, and lies on the rail. The
slice's own run takes the SRAMs, which have no layout, as their LEF pins, so
there the pads merge with the rails and the rule passes. At the top the SRAMs
inside the slices' GDS stay empty and the pads stand alone, 4 x 24 nm tall,
which is what the rule forbids.

The layout is right and the two-row via is the better connection, so the
design stays as it is. The item is listed in ``signoff/pending`` as a
limitation of the sign-off tool, and ``make check-drc-rails`` stands in for
it. That script places every SRAM's supply rails from its LEF into every
slice of the top and fails unless each M4.W.3 marker lies on one. On r11 all
5,882 markers did. It was seen to fail on ``tests/cases/drc_rails_faults.txt``
(one marker moved 0.2 um off its rail, one in the spine), and its first
version passed the moved marker, because it read the SRAMs' M4 obstruction as
a rail; that was mended before it was used.

The deck ran on 476 of the top's 2,376 windows and on 52 of the slice's 260,
so markers in other windows were not seen by either run.
