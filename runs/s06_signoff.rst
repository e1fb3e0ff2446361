==============================
s06 Sign-off of the r15 layout
==============================

1. Run
======

The full ``signoff run signoff/umon.toml --record --out build/signoff/s06``
ran in a clean clone of commit 66fc857, beside the locked copies, on copies
of the r15 synthesis netlist, database and GDS and of the hand-off views
that ``make handoff`` built from them. It took 19 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      14 of 14 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 162 s
    PASS  mutants      2 of 2 items passed, 289 s
            note: survivor 99 (control): rtl/umon_counter_bank.sv:144: '!bist_mode' stuck at 1, in the logic of g_bank[2].u_bank.port_free
    PASS  crossings    8 of 8 items passed, 324 s
    PASS  slack        84 of 84 items passed, 673 s
    PASS  drc          3 of 3 items passed, 694 s
    PASS  clocks       26 of 26 items passed, 987 s
    PASS  sdc          38 of 38 items passed, 988 s
    PASS  routing      6 of 6 items passed, 1151 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS umon: 31 passed; not applicable: antenna, levels, record

Capture mode is timed at SS, TT and FF with the other three, the frozen
check compares pins, pin order and outline with the committed start, and
the die-area goal holds (66,298 um2).

2. Figures
==========

The table compares the run with s05 on the r14 layout.

==============================  ===============  ===============
Figure                          s05 (r14)        s06 (r15)
==============================  ===============  ===============
Setup slack, worst              +55.2 ps         +36.9 ps
Hold slack, worst               +2.3 ps          +8.7 ps
Hold slack, func FF             +2.3 ps          +9.4 ps
Hold slack, shift and capture   +2.3 ps (shift)  +8.7 ps
Core clock arrival, func SS     345 ps           315 ps
Register clock arrival, SS      407 ps           407 ps
Port skew                       41.8 ps          28.2 ps
Clock slew                      25.2 ps          24.7 ps
``clock_skew_ns``               349.3 ps         313.1 ps
DRC rules failed                0                0
Mutants, all / control          100% / 85.0%     100% / 95.0%
Coverage, lines / branches      98.4% / 97.6%    98.4% / 97.6%
Cell area                       7,012.0 um2      7,031.5 um2
Power (workload)                121.2 mW         121.4 mW
IR drop                         1.69%            1.69%
==============================  ===============  ===============

The worst setup is the ``axi_phase`` output in functional and BIST mode at
the slow corner, whose flip-flop takes a port delay buffer since r15. The
command's core clock arrival is the mean of all core registers, 20 ps
before the port registers' mean of the target script (335.2 ps), because
only the port registers' leaves are delayed.

3. Hold against the flow
========================

The flow's last hold figure now agrees with the command's in functional
mode. ``flow/final.tcl`` on the r15 extraction read +10.1 ps at the fast
corner in functional mode, against +9.4 ps here. On r14 the ECO had read
10.1 ps against the command's 2.3 ps. The macro margin's setup uncertainty
on the macro clock pins had replaced their hold uncertainty, so every
macro path read 10 ps too well in repair and in the reports.

In shift and capture mode the ECO read +10.2 ps and the command +8.7 ps.
With ``test_mode`` high, OpenSTA in the flow passes no rising edge through
the clock gates, whose SE pin is then held high, so the registers behind
them go untimed there and their hold is not repaired by the flow. The
command times them.

4. The clock skew figure
========================

``clock_skew_ns`` is the widest spread of register clock latency within one
clock at one corner, each latency taken midway between early and late
arrival on the register's active edge. Macro clock pins are left out and
the divider's own flip-flop counts. The ``sink`` lines of the run's
``timing/func/SS/sta.tsv`` give it::

    sink  core_clk  u_clk_div.divided_reg/CLK        0.029250
    sink  core_clk  u_alloc.way_mask[116]_reg/CLK    0.342382

342.382 - 29.250 = 313.132 ps. The divider's flip-flop takes the clock
from the first trunk buffer beside the clock pin, so the figure measures
the divider's place, not the balance of the tree. On s05 the same lines
gave 378.096 - 28.778 = 349.318 ps, with a lockup latch latest. The target
script's skew over every core sink, macros included and the divider left
out, is 47.9 ps on r15.

5. Release run s07
==================

``signoff run signoff/umon.toml --release --out build/signoff/s07`` ran
afterwards in the same clone on the same files, with ``runs/signoff.csv``
as recorded by s06. It took 28 minutes on a loaded machine and gave the
same figures::

    PASS  rebuilt      14 of 14 items passed, 1 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS umon: 32 passed; not applicable: antenna, levels

6. Not met and not checked
==========================

Nothing failed. The target script met 13 of 13 targets on r15 and the own
checks passed (runs/c03_own_checks.rst). What the run left out or
estimated, from its notes:

- The DRC deck ran on 141 of the die's 704 windows, as the command samples
  them.
- The kit has no LVS deck and no antenna rules. The GDS's metal and vias
  were traced to the cells' pins and no device was extracted. The macros
  are black boxes taken as their LEF pins.
- Paths that touch the macros, and the power and IR drop, rest on the
  macros' typical and abstract views and are estimates.
- The crossing check did not search shift mode.
- Control mutant 99 survives. Its term is redundant (README).
