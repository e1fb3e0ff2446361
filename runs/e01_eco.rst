==================================================
e01 Release 1.1 change as an ECO on the r15 layout
==================================================

1. Run
======

The base was the dev rebuild of r15, whose GDS, netlist and SPEF equal the
release 1.0 manifest. ``flow/eco_start.tcl`` took its final database,
removed the 836,013 filler cells and nothing else, and wrote the start of
the frozen check (``7_start.odb``, 69,183 cells). ``flow/eco_change.tcl``
then made the change inside one incremental global route:
``flow/eco_patch.tcl`` added the cells of the change, and
``flow/eco_spares.tcl`` the spare groups, both legalized with every start
cell locked, and the detailed router connected the new and rewired nets.
One timing round a mode (``flow/eco_timing.tcl``) and the final stage
(``flow/eco_final.tcl``) followed. Every stage ran at four threads, the
detailed router at eight, on the 15-core machine::

    eco: LOAD decode u_alloc.way_mask\[0\]_reg_D_..._OR3x1_ASAP7_75t_R_Y (OR3x2_ASAP7_75t_R) reaches all 256 mask cones
    eco: u_regs.mask_hold_reg on chain 4 before u_regs.write_data\[26\]_reg, clock clknet_4_10__leaf_reg_clk
    eco: u_alloc.hold_core_reg on chain 5 before g_bank\[2\].u_bank.forward_data\[57\]_reg, clock clknet_leaf_278_clock_trunk_4
    eco: chain lengths after the change 550 550 550 550 551 551 550 551
    eco patch: 368 cells added (42.24 um2), 674 nets to route, largest move from target 4.3 um
    eco spares: groups 28
    eco spares: cells 476 including 28 tie cells
    eco spares: area 77.97 um2, 1.13% of the logic cell area
    eco spares: 69551 start cells kept in place
    eco change: 0 nets left without wires

2. The patch
============

The patch is found by query on the r15 netlist. Every register is read
through its QN pin, since the scan flip-flops have no Q. The way mask
registers already load through one decode of state LOAD, an OR3 whose
buffer tree reaches all 256 data cones and nothing else; the script checks
both before it inserts an OR2 with the core copy of the hold behind it. In
front of each mask register's data an AO22 selects the written bit (an OR2
for way 15, which stays set), enabled by one of 32 class and byte enables.
The CTRL read gains a term on ``axi_rdata[1]``, and MASK_HOLD its register
and load logic in the register block. The two new flip-flops take the
clock leaf, scan enable and chain place of the nearest flip-flop of their
own domain, so no lockup latch is added, and the chains stay within 5%.

3. Cause and fix of the first trials
====================================

The first trial made the change in a session of its own and routed it in
the next. Its detailed route started with 67,160 violations, against 2,485
when the change is made inside the incremental global route, because
incremental routing only sees what changes after it starts.

The second trial placed each mask gate at the mean of its pins. The data
nets spread over all 16 classes pulled the gates away from their registers
(18 fF on the old data nets), and the long wires beside the clock trunks
added 7 fF to the register clock root and 22 ps to its insertion: the
register clock missed its 420 ps cap at 431.8 ps. The gates now sit at their
registers, and the new nets are routed on M2 to M5, below the trunks. The
same trial decoded MASK writes on ``write_word[4]`` in place of bit 6; the
gate-level run failed on it, and the patch was fixed before this run.

4. Result
=========

The timing rounds found 63 slew violations on new nets in functional mode
and buffered them (14 buffers), and nothing to fix in the other modes. In
shift and capture the clock gates' test enable is left free in the round,
so the 1,219 scan flip-flops behind the clock gates are timed, where the
mode's own constraints leave them untimed::

    eco timing func    before setup 9.9 ps, hold 9.9 ps, slew 63, capacitance 0
    eco timing func    after  setup 9.9 ps, hold 9.9 ps, slew 0, capacitance 0
    eco timing shift: untimed scan flops 1219 with the mode's constraints, 0 as repaired
    eco timing shift   before setup 4793.3 ps, hold 9.9 ps, slew 0, capacitance 0
    eco timing capture: untimed scan flops 1219 with the mode's constraints, 0 as repaired
    eco timing bist    before setup 33.7 ps, hold 10.1 ps, slew 0, capacitance 0

The functional figures include the 60 ps macro margin. The target script on
the final database met 13 of 13 targets. The table gives them against r15
(the same script on the base's final database).

=============================================  ===========  ===========
Figure                                         r15          e01
=============================================  ===========  ===========
Logic cells (all but taps, fill and spares)    58,963       59,345
Logic cell area                                7,031.5 um2  7,074.7 um2
Spare cells                                    0            476
Spare cell area                                0            78.0 um2
Utilization, cells and macros over the core    53.5%        53.6%
Core clock, latest sink                        343.1 ps     344.0 ps
Core clock, port registers                     335.2 ps     335.7 ps
Register clock, latest sink                    409.2 ps     411.4 ps
Register clock, port registers                 406.9 ps     409.0 ps
Core skew, all sinks                           47.9 ps      48.3 ps
Setup slack into macros                        69.9 ps      69.9 ps
Setup slack out of macros                      105.2 ps     105.2 ps
SLVT share                                     2.3%         2.3%
Hold buffer area                               3.9%         3.9%
=============================================  ===========  ===========

The own spare check passed (worst distance 37.37 um from the standard-cell
area to a spare cell, against 40 um), as did the scan trace, shift and
capture (4,403 flip-flops, 140 spare flip-flops outside the chains), the
four-state checks, the floorplan check and the gate-level mask run (82
checks).

5. Not checked
==============

The "no start cell moved" guard of the spare stage has no fault hook and
has not been seen failing; the frozen check of the command covers the same
ground. The spares' tie nets are not marked dont_touch, so a later repair
could buffer them, which the spare check would then fail.
