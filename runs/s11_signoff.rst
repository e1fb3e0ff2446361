==============================================
s11 First sign-off of the release 1.2 layout
==============================================

1. Run
======

``signoff run signoff/umon_r12.toml`` ran on the first route of m01, with
the synthesis of the release 1.2 RTL and the hand-off set of the release
1.1 layout. It took 21 minutes on the 15-core machine. The verdict was
SIGNOFF FAIL, with 27 checks passed and five failed::

    PASS  frozen       13 of 13 items passed, 292 s
    FAIL  lvs          6 of 7 items passed, 604 s
            fail shorts: 2 shorts: net10591 to reg_rst to u_regs.mask_ign_reg_QN, net8454 to u_regs.status_rev
    FAIL  drc          3 of 4 items passed, 713 s
            fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (252.89, 60.28) in umon, ...
    FAIL  routing      4 of 11 items passed, 1266 s
            fail rules/Corner_Spacing/M3: 6 in .../routing/violations.txt: net10562 and reg_rst at 246.159 50.969 um, ...
            fail rules/Cut_Short/V1: 6 in .../routing/violations.txt: u_alloc.mask_write_b_Y at 254.097 27.081 um, ...
            fail shorts: 3 shorts: net10591 to u_regs.mask_ign_reg_QN on M2 at 239.733 48.645 um, ...
    FAIL  faults       0 of 3 items passed, 81 s
            fail no_count_forwarding: no item of bench went from pass to fail; see .../faults/no_count_forwarding
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for umon_r12: run once with --record, and commit it
    SIGNOFF FAIL umon_r12 (not signed off): 27 passed; failed: routing, drc, lvs, faults, record; not applicable: antenna, levels

Routing also listed a V2 cut short and an M1 spacing marker on the clock
leaf. Every other check passed: equiv, rtl, frozen, gatesim (24 of 24),
slack (84 of 84), bench, coverage, mutants, crossings, placement, power,
IR, clocks, sdc, constrained, exceptions, corners and parasitics among
them.

2. Failures by class
====================

The failures are listed below with their cause and fix. The m01 record
gives both at length.

===========  ================================================================
Check        Cause and fix
===========  ================================================================
routing,     The scratch copy held the fixed nets' wires without the router's
drc, lvs     patch rectangles, and the tapped nets' old wires as special
             wiring of the regular net, which the router does not see. New
             wires broke corner spacing against the bare shapes and crossed
             the old wires. Patches now come from the wire's encoding, and a
             tapped net's old wire is a net of its own in the scratch copy
faults       The three release 1.1 faults patch ``rtl/``, which the release
             1.2 bench does not read. Each fault now remakes the patched copy
             with ``scripts/r12_sources.sh``
record       No row for ``umon_r12`` yet. s12 runs with ``--record``
===========  ================================================================

3. Figures
==========

The main figures of the run are given below against s09. They rest on the
first route, and power and IR drop are estimates.

==============================  ===============  ===============
Figure                          s09 (e01)        s11 (m01)
==============================  ===============  ===============
Setup slack, worst              +33.8 ps         +36.7 ps
Hold slack, worst               +8.7 ps          +8.7 ps
Logic cells                     49,470           49,455
Registers                       4,407            4,408
Cell area                       7,152.7 um2      7,152.7 um2
Utilization                     54.1%            54.1%
Power, workload                 121.37 mW        121.37 mW
IR drop, worst rail             1.69%            1.69%
Coverage, lines and branches    98.5%, 97.7%     98.5%, 97.7%
Mutants, all and control        100%, 95.0%      100%, 95.0%
Cells added, removed, moved     858, 0, 0        0, 0, 0
Nets rerouted                   855              37
==============================  ===============  ===============

The worst setup path is still the ``axi_phase`` output. Its budget counts
from the core register nearest the mean clock arrival, which moved from
``g_bank[3].u_bank.flags[0][21]_reg`` to
``u_steer.g_queue[5].entries[93]_reg``, and the path gained 2.9 ps. The
command's logic cell count fell by 15 with no cell added or removed, and
the cause was not traced. The bench, coverage and mutant figures do not
depend on the route, which the fix alone changed.
