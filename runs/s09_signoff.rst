==============================================
s09 and s10 Sign-off of the release 1.1 layout
==============================================

1. Runs
=======

``signoff run signoff/umon.toml --record --out build/signoff/s09`` ran in
the working tree on the e01 layout, after the hand-off set had been
written from it, and wrote the figures to ``runs/signoff.csv``. It took 17
minutes on the 15-core machine, beside the views check::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      22 of 22 items passed, 2 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  bench        15 of 15 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  frozen       4 of 4 items passed, 178 s
    PASS  gatesim      24 of 24 items passed, 221 s
    PASS  rtl          6 of 6 items passed, 467 s
    PASS  crossings    8 of 8 items passed, 546 s
    PASS  slack        84 of 84 items passed, 574 s
    PASS  routing      6 of 6 items passed, 994 s
    PASS  faults       3 of 3 items passed, 78 s
    SIGNOFF PASS umon: 31 passed; not applicable: antenna, levels, record

The other 19 checks (size, design, placement, coverage, mutants, power,
lvs, parasitics, electrical, corners, drc, grid, macros, ir, clocks,
constrained, exceptions, sdc, goals) passed as well. ``equiv`` compares the
final netlist with the synthesis of the release 1.1 RTL, and ``rtl`` with
the RTL, both in functional mode (``scan_en`` and ``test_mode`` at 0), as
``[[inserted]]`` states.

s10 is ``signoff run signoff/umon.toml --release --out
build/signoff/s10`` on the same files at the release commit 85956b4, with
the recorded figures committed. It passed the release bars with nothing
open, in 20 minutes beside the release rebuild b06::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      22 of 22 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  rtl          6 of 6 items passed, 557 s
    PASS  slack        84 of 84 items passed, 702 s
    PASS  routing      6 of 6 items passed, 1164 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS umon: 32 passed; not applicable: antenna, levels

Its figures equal those of s09.

2. Frozen
=========

The frozen check compared the final database with the fill-free r15
database that the change starts from, keeping placement, pins, pin order
and outline::

    cells_added    858
    cells_removed  0
    cells_resized  0
    cells_moved    0
    nets_rerouted  855

The 858 cells are the 368 of the change, the 14 buffers of its functional
timing round and the 476 spare cells.

3. Figures
==========

The table gives s09 against s08, the release run on the r15 layout.

==============================  ===============  ===============
Figure                          s08 (r15)        s09 (e01)
==============================  ===============  ===============
Setup slack, worst              +36.9 ps         +33.8 ps
Hold slack, worst               +8.7 ps          +8.7 ps
Logic cells                     48,977           49,470
Registers                       4,405            4,407
Cell area                       7,031.5 um2      7,152.7 um2
Utilization                     53.9%            54.1%
Power, workload                 121.36 mW        121.37 mW
IR drop, worst rail             1.69%            1.69%
Clock skew (command's figure)   313.1 ps         314.7 ps
Coverage, lines and branches    98.4%, 97.6%     98.5%, 97.7%
Mutants, all and control        100%, 95.0%      100%, 95.0%
Committed views rebuilt         21 of 21         22 of 22
==============================  ===============  ===============

The worst setup path is still the ``axi_phase`` output. Its budget counts
from the core register nearest the mean clock arrival, which moved from
``u_steer.g_queue[5].entries[109]_reg`` to
``g_bank[3].u_bank.flags[0][21]_reg``, and the path lost 3.1 ps.

4. Not judged
=============

As in s06: antenna rules (the kit has none), LVS with device extraction
(no deck), DRC beyond 141 of 704 windows, and the macros beyond their
typical abstract views. Control mutant 99 survives, as listed in the
README, and no mutant of the default draw falls in the release 1.1 logic.
The command does not trace the scan chains or judge the spare cells; the
project's own scan and spare checks do (e01).
