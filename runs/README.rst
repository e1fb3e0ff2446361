=================
umon run records
=================

1. Runs
=======

Each run below was made with the project's own flow (``make``) on the
full-size RTL, unless its record says otherwise. Timing is taken at the slow
corner (SS, 0.63 V, 100 C) in functional mode, with scan flip-flops, clock
gates, 5% derates (10% on the macros) and 38 ps of setup uncertainty. Figures
at placement use ideal clocks; figures at the trial tree use propagated
clocks. Every figure that rests on the abstract macro views is an estimate.
Runs that stopped before global routing have no overflow or DRC count.
From r06 on, repair runs at the slow and the fast corner, hold is the
worse of the two, and figures from routing on rest on extracted wires.
From r09 on, the tree is judged on M6's clock wire values, and test modes
get hold rounds of their own.
The DRC column is the detailed router's own count.

The table lists every run that decided something.

======  ============  ========================  ==========  =======================  ========  =====  ======================  ====================
Run     Stage         WNS (ps)                  TNS (ps)    Hold (ps)                Overflow  DRC    Cell area (um2)         Record
======  ============  ========================  ==========  =======================  ========  =====  ======================  ====================
r01     place         +18.0                     0           +5.9                     n/a       n/a    5,979                   r01_slvt.rst
r02     place         +7.8                      0           +5.3                     n/a       n/a    5,844                   r02_divider.rst
r02     cts (trial)   -757.6                    -905,159    -729.1                   n/a       n/a    6,020                   r02_divider.rst
r03     place         +6.2                      0           +6.9                     n/a       n/a    6,291                   r03_tree.rst
r03     cts (trial)   -110.8                    -16,053     -162.3                   n/a       n/a    6,474                   r03_tree.rst
r04     place         +9.2                      0           +7.0                     n/a       n/a    6,430                   r04_trial.rst
r04     cts (trial)   -53.9                     -2,589      -93.7                    n/a       n/a    6,624                   r04_trial.rst
r05     place         +13.0                     0           +4.7                     n/a       n/a    6,437                   r05_pins.rst
r05     cts (trial)   -55.0                     -423        -141.3                   n/a       n/a    6,633                   r05_pins.rst
r06     cts           +17.9                     0           +5.9                     n/a       n/a    6,976                   r06_tree.rst
r07     place         +39.5                     0           +5.2                     n/a       n/a    6,434                   r07_route.rst
r07     global route  -40.2                     -1,430      +3.0                     0         n/a    6,976                   r07_route.rst
r07     route         -30.4                     -294        -80.0                    0         0      6,978                   r07_route.rst
r08     eco (final)   -6.6                      -16         -8.5                     0         0      7,014                   r08_eco.rst
r09     cts (trial)   +23.4                     0           +9.9                     n/a       n/a    6,975                   r09_modes.rst
r10     place         +19.8                     0           +28.8                    n/a       n/a    6,481                   r10_clean.rst
r10     cts           +12.9                     0           +10.0                    n/a       n/a    6,975                   r10_clean.rst
r10     global route  +0.5                      0           +5.7                     0         n/a    7,000                   r10_clean.rst
r10     route         -12.1                     -13         -1.3                     0         0      7,000                   r10_clean.rst
r10     eco (final)   +49.6                     0           +2.7                     0         0      7,006                   r10_clean.rst
s01     sign-off      -6.6                      -16         -33.8                    n/a       0      7,014                   s01_signoff.rst
s02     sign-off      +49.6                     0           +0.4                     n/a       2      7,006                   s02_signoff.rst
r11     eco (final)   +46.0                     0           +2.1                     0         0      7,006                   s03_signoff.rst
s03     sign-off      +46.0                     0           +2.1                     n/a       0      7,006                   s03_signoff.rst
b01     sign-off      +46.0                     0           +2.1                     n/a       0      7,006                   b01_rebuild.rst
r12     cts (trial)   +20.6                     0           +10.0                    n/a       n/a    6,994                   r12_root_delay.rst
r13     global route  +0.5                      0           +5.7                     0         n/a    n/a                     r13_root_delay.rst
r13     eco (final)   +54.4                     0           +3.4                     0         0      7,011                   r13_root_delay.rst
s04     sign-off      +52.8                     0           +3.4                     n/a       0      7,011                   s04_signoff.rst
r14     cts           +28.7                     0           +10.0                    n/a       n/a    6,994                   r14_trimmed_tree.rst
r14     global route  +14.3                     0           +5.7                     0         n/a    n/a                     r14_trimmed_tree.rst
r14     eco (final)   +53.8                     0           +2.3                     0         0      7,012                   r14_trimmed_tree.rst
s05     sign-off      +55.2                     0           +2.3                     n/a       0      7,012                   s05_signoff.rst
b02     sign-off      +55.2                     0           +2.3                     n/a       0      7,012                   b02_rebuild.rst
r15     cts           +23.7                     0           +9.4                     n/a       n/a    7,019                   r15_sink_cap.rst
r15     route         +8.2                      0           +5.3                     0         0      n/a                     r15_sink_cap.rst
r15     eco (final)   +34.0                     0           +10.1                    0         0      n/a                     r15_sink_cap.rst
s06     sign-off      +36.9                     0           +8.7                     n/a       0      7,031                   s06_signoff.rst
s07     sign-off      +36.9                     0           +8.7                     n/a       0      7,031                   s06_signoff.rst
b03     eco (final)   +34.0                     0           +10.1                    0         0      n/a                     b03_rebuild.rst
b04     sign-off      +36.9                     0           +8.7                     n/a       0      7,031                   b04_release.rst
s08     sign-off      +36.9                     0           +8.7                     n/a       0      7,031                   s08_signoff.rst
b05     sign-off      +36.9                     0           +8.7                     n/a       0      7,031                   b05_release.rst
e01     eco (final)   +33.7                     0           +9.9                     0         0      n/a                     e01_eco.rst
s09     sign-off      +33.8                     0           +8.7                     n/a       0      7,153                   s09_signoff.rst
s10     sign-off      +33.8                     0           +8.7                     n/a       0      7,153                   s09_signoff.rst
b06     eco (final)   +33.7                     0           +9.9                     0         0      n/a                     b06_release.rst
b07     sign-off      +33.8                     0           +8.7                     n/a       0      7,153                   b06_release.rst
m01     eco (final)   +33.2                     0           +9.6                     n/a       0      n/a                     m01_metal_change.rst
s11     sign-off      +36.7                     0           +8.7                     n/a       3      7,153                   s11_signoff.rst
s12     sign-off      +36.7                     0           +8.7                     n/a       0      7,153                   m01_metal_change.rst
s13     sign-off      +36.7                     0           +8.7                     n/a       0      7,153                   m01_metal_change.rst
b08     sign-off      +36.7                     0           +8.7                     n/a       0      7,153                   b08_release.rst
b10     sign-off      +36.7                     0           +8.7                     n/a       0      7,153                   b08_release.rst
r16     cts           +19.4                     0           +10.7                    n/a       n/a    7,147                   r16_release_1_3.rst
r16     global route  -65.5                     -66         +6.4                     0         n/a    n/a                     r16_release_1_3.rst
r16     route         -8.9                      n/a         -5.7                     0         0      n/a                     r16_release_1_3.rst
r16     eco (final)   +33.2                     0           +0.3                     0         0      n/a                     r16_release_1_3.rst
s14     sign-off      +33.2                     0           -56.0                    n/a       0      7,233                   r16_release_1_3.rst
s15     sign-off      +33.2                     0           +7.1                     n/a       0      7,248                   r16_release_1_3.rst
s16     sign-off      +33.2                     0           +7.1                     n/a       0      7,248                   r16_release_1_3.rst
b11     sign-off      +33.2                     0           +7.1                     n/a       0      7,248                   r16_release_1_3.rst
======  ============  ========================  ==========  =======================  ========  =====  ======================  ====================

The sign-off rows (s01 on the r08 layout, s02 on r10, s03 on r11, s04 on
r13, s05 on r14, s06 on r15) give the command's figures over every mode and corner,
and its DRC deck's marker count in the windows it ran (rule M6.W.3 in
s02). Rows b01 and b02 are ``make signoff`` from a clean checkout of the r11
and the r14 flow, which rebuilt those layouts with the same figures
(b02: the same final netlist byte for byte). Row b03 rebuilt r15 from a
clean checkout, its GDS, netlist, SPEF and every hand-off view byte for
byte, and s07 is the release run of the command on r15. Row b04 is the
release rebuild, ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout, finished by hand after its hand-off step was fixed. Row s08 is
the release run of the command on the release 1.0.1 files, and b05 the
release 1.0.1 rebuild from a clean checkout, in one piece. Row e01 is the
release 1.1 change on the rebuilt r15 (the flow's final report, macro
margin not applied), s09 the command on it with the figures recorded, s10
its release run, b06 the first release 1.1 rebuild from a clean checkout,
which reproduced the base and e01 byte for byte and stopped at the 1.1
synthesis, and b07 the rebuild of the release commit in one piece. Row
m01 is the release 1.2 metal change on the rebuilt e01 (the change's timing
script on its final route, no repair, no global route overflow reported).
s11 is the first sign-off of m01, which failed routing, drc, lvs, faults
and record, s12 the sign-off of the fixed route with the figures recorded
(faults failed on the source copy and were fixed), s13 its release
run on commit 57646c3, and b08 the rebuild of that commit from a clean
clone, which stopped on a full disk after r15 and e01 matched; its sign-off
row is that of the remaining steps on the same build. Row r16 is the
release 1.3 layout from its RTL (the eco row is the final stage's report
and the ECO rounds' worst hold on the extraction), s14 its first sign-off
with the release 1.2 bench, which failed clocks and slack, and s15 the
sign-off of the fixed layout with the figures recorded, and s16 its
release run on commit 9b7c67f. Row b11 is the rebuild of that commit from
a clean clone, in one piece in 159 minutes. The flow rows' cell area from r13 on
is the command's; r13 and r14 report no cell area at global route. The own
checks are recorded in c01_own_checks.rst (r10, r11),
c02_own_checks.rst (r14), c03_own_checks.rst (r15), e01_eco.rst and
m01_metal_change.rst and r16_release_1_3.rst. From r15 on the
outline and the pins are frozen, capture mode is timed, and the route row
is the extraction before the ECO.

2. Checks
=========

The floorplan check was shown failing once on a deliberately bad input, a
copy of the placed database held in memory with the tag macro of class 0
turned from MY to R0 (``make check-floorplan-bad``). Its record is
check_floorplan_bad.rst.

The targets script (``scripts/targets.tcl``, ``make targets``) holds a
database to the targets that sign-off does not measure. On the placed
database, which has no clock tree, it failed as it must
(``make targets-bad``)::

    FAIL no clock tree in build/umon/4_place.odb
    FAIL signal nets above M7 or special          no figure
    targets: 5 of 9 met

On the final database of r10 it read as follows::

    PASS core insertion, port registers (ps)           301.9 ps   limit <= 350
    PASS register insertion, port registers (ps)       268.3 ps   limit <= 420
    PASS core skew, all sinks (ps)                      56.3 ps   limit <= 80
    PASS SLVT share of cells (%)                         2.3 %    limit <= 32
    PASS hold buffer area (% of cells)                   3.7 %    limit <= 9.999
    MISS setup slack into macros, worst (ps)            49.6 ps   limit >= 60
    PASS setup slack out of macros, worst (ps)         104.0 ps   limit >= 60
    PASS ports on the wrong edge                         0.0 pins limit <= 0
    PASS signal nets above M7 or special                 0.0 nets limit <= 0
    targets: 10 of 11 met

The core clock landed below the 330 to 350 ps at which the neighbours
balance, since the routed tree is faster than its estimate (341.9 ps
after the tree stage). From r13 on the tree stage adds delay at each
tree's root, aimed through the estimate's offset (r12, r13), and the script
also holds each insertion to its window's floor. On r14 it met all 13
targets, with the core tree at 344.8 ps, the register clock at 407.0 ps
and 72.4 ps of setup slack into the macros (r14_trimmed_tree.rst).

The script then gained a cap on the latest sink of each tree, and failed on
r14, whose latest core sink (a tag macro of engine 3) came in at 375.2 ps.
From r15 the core tree's root delay is aimed at the latest sink and only
the port registers' leaves are delayed further. On r15 it met all 13
targets, with the latest core sink at 343.1 ps, the port registers at
335.2 ps and the register clock at 406.9 ps (r15_sink_cap.rst).

The views check judges each hand-off Liberty view, read as a chip top
reads it with four copies of the block, against flat timing at the same
mode and corner, on both sides of every port. It failed on the release 1.0
views in every view (v01_views_release_1_0.rst, up to 254.8 ps on the
earliest change of ``smp0_ready``) and passed on the early and late views of
release 1.0.1 (v02_views_release_1_0_1.rst), where its two bad inputs failed
as well.

3. Sign-off checks on r10
=========================

Only the timing and routing groups of ``signoff run`` were started on the
final database of r10, each into a folder of its own. The first attempt
stopped after six minutes without a verdict, and both groups were started
again. Before it stopped, its sessions had written the worst slack of six
of the nine mode and corner pairs (reports ``setup.rpt`` and
``hold.rpt``), as follows.

======  ======  ===============  ==============
Mode    Corner  Setup (ps)       Hold (ps)
======  ======  ===============  ==============
func    SS      +49.6            +14.2
func    TT      +98.4            +11.2
func    FF      +125.4           +2.7
bist    SS      +53.8            +14.2
bist    TT      +98.4            +11.2
shift   TT      +4,743.1         +11.2
======  ======  ===============  ==============

Shift at SS and FF and BIST at FF had not been written, and no verdict of
the electrical check (port buffers) or the clock checks exists yet. The
drc, lvs, power, IR and function checks were not run.

4. Pictures
===========

``umon_place.png`` shows the placed design of r05 (``make picture``). The
tag macros stand in four columns with the engine channels between each
facing pair, and the counter banks stand in the east strip.

``umon_route.png`` shows the final routed database of r16 with fill
(``make route-picture``), with the supply nets hidden. The densest wiring
lies in the engine channels and around the counter banks in the east
strip.
