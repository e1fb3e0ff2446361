==================================================
m01 Release 1.2 metal change on the e01 layout
==================================================

1. Run
======

The base was the dev rebuild of e01. Before the change started,
``make e01-match`` compared its GDS, netlist and SPEF with the release 1.1
checksums in ``base/manifest_1_1.txt``::

    E01 MATCH umon.gds 1ccfd3b961811461a821634d34d978e2263e20fb12a78754f1dcec6d08124c06
    E01 MATCH umon.v a131397077810bb7a5bdf583b41e6097b242cdda04bd3f79b1d1c73f0d30d118
    E01 MATCH umon.spef d915513424018928ea901404bc1bf7f927c716e59eeb9f2c753980add1dba1da

``make r12-gds`` then ran the stages of the change on the final database of
e01, fill included. ``flow/r12_patch.tcl`` rewired the spares in the
database and wrote the routing plan, ``flow/r12_route.py prepare`` cut a
scratch copy of the area around the change, ``flow/r12_route.tcl`` routed
the planned nets in it, ``flow/r12_route.py splice`` copied the new wires
back, and ``flow/r12_final.tcl`` wrote the final database, netlist and
SPEF. The metal guard compared the result with the start::

    r12 patch: STATUS read select net8454, both channels taken u_regs.written_reg_D_AOI21x1_ASAP7_75t_R_Y_A2
    r12 patch: spare_06_dff4 between u_regs.class_enable\[15\]_reg and u_regs.class_enable\[12\]_reg on clknet_4_3__leaf_reg_clk, 9.9 um
    r12 patch: spare_06_dff4 on chain 3, chain lengths 550 550 550 551 551 551 550 551
    r12 patch: 23 nets to route, 14 nets tapped
    r12 patch: 18 spares used
    r12 route: window 222.6 -9.3 292.5 91.9 um
    r12 route: 10387 nets fixed as special wiring, 53082 nets and 789360 cells outside the window dropped
    r12 route: 0 nets left without wires
    r12 route: 37 nets spliced into build/umon/8_route.odb
    r12 final: 476 spare cells dont_touch
    cells_added           0
    cells_removed         0
    cells_resized         0
    cells_moved           0
    nets_changed          0
    GUARD PASS

The guard compared 901,987 cells, fill included, and 162,270 shapes on V5
to V9. A second run of the stages in another folder gave the same final
DEF, netlist, chain report, spare table and routing plan byte for byte,
and a SPEF that differs in its date line alone.

2. The patch
============

The patch takes 18 spares of two groups and adds, removes, resizes and
moves no cell. Group 06 lies inside the box of the register block's
flip-flops and gives 11 cells, the ``MASK_IGN`` flip-flop (``dff4``) with
its set, clear and reset logic and the scan multiplexer. Group 09, 9.0 um
east of the box, gives 7 cells, the STATUS read terms of bits 4 and 12. The
spare table lists each cell used with its function.

Every input from outside the spares is an existing net, found by query
and checked against its own inputs where it is a decode: the written and ``mask_hold`` registers,
the NAND of ``awready_q`` and ``wready_q``, the release 1.1 write decodes
``u_alloc.mask_write_b`` and ``u_regs.ctrl_write_d``, ``write_word[6]``,
``u_regs.ctrl_write``, ``u_regs.mask_data_2``, ``u_regs.mask_reg_live``,
``reg_rst`` and ``read_state[3]``. The STATUS read select (``net8454``, the
decode of ``read_word == 3`` that bits 3:0 read through) is followed back
to the ``read_word`` registers. Because e01 already had it, only the decode
of the ignored write was built from spares. The terms of STATUS bits 4 and
12 sit in front of the ``axi_rdata[4]`` and ``axi_rdata[12]`` registers,
whose old data nets become inputs of the new gates.

The flip-flop takes the chain place before the nearest register domain
flop whose scan input net feeds nothing else, ``u_regs.class_enable[12]_reg``
at 9.9 um, and that flop's clock leaf and scan enable. A spare DFFHQNx1 has
no scan input, so an AOI22 and an inverter in front of its D pin select the
inverted scan input in shift and the inverted next state otherwise. The hop
from ``u_regs.class_enable[15]_reg`` through the flop does not invert, and
chain 3 grows to 551 flip-flops.

3. Routing
==========

The plan holds 37 nets. Twenty-three are routed whole: the new nets, the
two tie nets, the two old read data nets and the old scan net
``net12393``. None of them has wire from V5 up, and the patch stops if one
does. Fourteen existing nets are tapped: each keeps its wire and gains its
new pins from the nearest old pin. Two of them carry wire on M6 with V5
vias, ``u_regs.ctrl_write_Y`` and the scan enable net ``net10591``. The
clock pin of the flip-flop joins ``clknet_4_3__leaf_reg_clk`` at the clock
pin of ``u_regs.class_enable[12]_reg``, and the leaf's wire stays as it
was.

The detailed router moves the wires of neighbouring nets whatever their
type or dont_touch, so the plan is routed in a scratch copy of the window
around its pins. Every other net inside the window is fixed special wiring
there, patches included, and the nets and cells outside it are dropped.
Routing is limited to M2 to M5. The router holds special wiring to the
width and end rules but not to the convex corner spacing (20 nm on M2 and
M3, 40 nm on M4 and M5), so ``flow/r12_route.py check`` measures the new
wires against the held ones after each route and puts a keep-out box over
each held corner that a new wire came too close to. The first round left 6
such corners on M3, the second none::

    r12 route: corner spacing on M3: reg_rst and net10562 at 246.168 50.971 um
    r12 route: corner spacing on M3: u_regs.status_rev and net13713 at 256.968 50.279 um
    r12 route: 6 corner spacing misses against held wires
    r12 route: 6 corner keep-outs
    [INFO DRT-0199]   Number of violations = 82.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    r12 route: 0 corner spacing misses against held wires

The second round laid 614 um of wire (M2 192 um, M3 285 um, M4 133 um, M5
3 um) with 614 vias, none of them above V4, in 13 s of detailed routing at
eight threads. The splice copies each wire into the patched database and
checks shape for shape that the result is the old wire plus the new one.

4. Cause and fix of the trials
==============================

The first choice of scan place was the flop after
``u_rst_ctrl.reg_live_reg``. Its scan input is the QN net of that flop,
``reg_rst``, which is also the register block's functional reset, so
taking the place would have rerouted ``reg_rst`` whole. The rule now needs
a scan input net that feeds nothing but the next flop.

The first route failed sign-off in routing, drc and lvs (s11). Two faults
of the scratch copy caused it. The held nets' wires were turned into
special wiring from the wire path iterator, which leaves out the router's
patch rectangles, so new wires were placed legally against shapes without
their patches, which broke the M3 corner spacing. The tapped nets kept
their old wire as special wiring of the same regular net, which the
detailed router does not see, so new wires crossed them (the shorts) and
new V1 cuts landed beside old ones on the tapped pins (the cut shorts).
Patches are now read from the wire's encoding, and a tapped net's old wire
becomes the special wiring of a net of its own (``<name>_kept``) in the
scratch copy. Every new wire then keeps its distance from it, and the tap
reaches the pin at a free access point. The same fix cleared the M1
spacing marker on the clock leaf. On the second route ``frozen``, ``lvs``
and every routing rule but one passed; the six M3 corner spacing markers
of s11 stayed in the same places::

    FAIL  routing      5 of 6 items passed, 558 s
            fail rules/Corner_Spacing/M3: 6 in .../routing/violations.txt: net10562 and reg_rst at 246.159 50.969 um, ...
    FAIL  drc          3 of 4 items passed, 588 s
            fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

So the cause was the router, which does not hold special wiring to the
corner rule, and not the missing patches. The corner check of section 3,
which finds the same six places, and its keep-outs fixed it: on the third
route ``routing`` passed 6 of 6, ``drc`` 4 of 4, ``lvs`` 7 of 7 and
``frozen`` 13 of 13.

The three release 1.1 faults of s11 patch ``rtl/``, which the release 1.2
bench no longer reads, so no bench item changed. Each fault now remakes
the patched copy (``build = "scripts/r12_sources.sh"``), and a fourth,
``tests/faults/ign_clear_strobe.patch``, plants a fault in the new logic.

5. Result
=========

The change's timing script (``flow/r12_timing.tcl``, ``make r12-timing``)
times each mode and repairs nothing. On the final route it gave
+33.2 ps of setup in functional mode at SS on the core clock and +174.6 ps
on the register clock. Shift hold into the new flop was +23.7 ps and out of
it +34.3 ps, and the worst hold over all modes was +9.6 ps (func, FF), so
no repair was made. The target script met 14 of 14 targets on the final
database, the leaf of the new flop included. The table gives them against
e01 (the same script on both databases).

=============================================  ===========  ===========
Figure                                         e01          m01
=============================================  ===========  ===========
Logic cells (all but taps, fill and spares)    59,345       59,345
Spare cells, in use                            476, 0       476, 18
Utilization, cells and macros over the core    53.6%        53.6%
Core clock, latest sink                        344.0 ps     344.0 ps
Core clock, port registers                     335.7 ps     335.7 ps
Register clock, latest sink                    411.4 ps     411.2 ps
Register clock, port registers                 409.0 ps     408.8 ps
Register clock, leaf of the new flop           n/a          410.7 ps
Core skew, all sinks                           48.3 ps      48.3 ps
Setup slack into macros                        69.9 ps      69.9 ps
Setup slack out of macros                      105.2 ps     105.2 ps
SLVT share                                     2.3%         2.3%
Hold buffer area                               3.9%         3.9%
Scan chains of 550 and 551 flip-flops          5, 3         4, 4
=============================================  ===========  ===========

The leaf holds 13 sinks from 408.7 to 410.7 ps, the new one last. The
project's own checks passed on the final database: the gate-level run of
``scripts/gatesim_r12.sh`` (111 checks, also on the 1.2 synthesis), scan
shift and capture (4,404 flip-flops, chain 3 not inverted, the new flop
told apart from its chain input in 2 of 2 captures), the floorplan check
(5,469 checks), the spare check with a reserve of 40 um (4 whole groups in
reserve, the nearest, 17, at 3.65 um) and the metal guard. The gate-level
run, the scan checks, the spare check and the metal guard each failed on
their bad inputs (``make own-checks-r12-bad``), and the release 1.1 spare
stage's guard stopped on a start cell moved by its legalization.

6. Sign-off and rebuild
=======================

s12 is ``signoff run signoff/umon_r12.toml --record`` on the fixed layout,
with setup +36.7 ps and hold +8.7 ps. It passed 30 checks and failed
faults: ``alloc_14_ways.patch`` applies to the release 1.1 RTL with an
offset, so ``patch`` left ``rtl/umon_alloc.sv.orig`` in the fault's copy,
and ``scripts/r12_sources.sh`` took it for stray output of its own
patches. The copy now drops such backups before patching, and faults
passed 4 of 4 alone and again in s13. s13 is the release run of the
command on the release commit 57646c3::

    PASS  frozen       13 of 13 items passed, 251 s
    PASS  faults       4 of 4 items passed, 87 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS umon_r12: 32 passed; not applicable: antenna, levels

7. Not checked
==============

The register clock's latest sink and port registers arrive 0.2 ps earlier
than on e01. Traced on the b10 build by ``scripts/clock_arrivals.tcl`` and
``scripts/clock_arrivals.py``: the wire of ``reg_clk`` is unchanged, but
the new M2 to M4 wire of ``u_regs.mask_data_2_Y`` runs under its M6
segment at y = 47.568 um, and the extraction gives that segment 0.06 fF
less capacitance, so the register tree's root is 0.22 ps earlier. The capture check tells the new
flop from its chain input with its default seed and pattern count, and
other draws may not. The multiplexer is recognized by its wiring in three
scripts, each with its own copy of the rule. The gate-level run is
zero-delay and leaves out an ignored write without strobes, a CTRL write
without strobe 0, CTRL values 0x4, 0x5 and 0x7, a memory test and
same-edge cases, which the RTL bench covers. The metal guard matches nets
by name and shapes by box, not by merged polygons.

Comparing 6_final with 7_final by the metal guard showed that the release
1.1 change was not held below M6 in full. 21 nets changed on V5 and up
(new V5 vias with M6 pads), and 13 M6 shapes of
``clknet_3_3__leaf_clock_gates`` went. The e01 record's "new nets on M2 to
M5" holds for wires, not for those vias.
