=================================
r15 Every sink under its cap
=================================

1. Run
======

This run took the RTL of commit b541d83 through ``make gds`` with the flow
of commit 4820826, at eight threads and with no step by hand, on the frozen
outline and pins and with the capture mode in the flow. Synthesis gave the
same netlist as r14 byte for byte, and the floorplan placed every pin where
r14 had it.

On r14 the target script judged only the port registers' mean arrival
(344.8 ps), while the core tree's latest sink, a tag macro of engine 3,
arrived at 375.2 ps. The script now caps the latest sink of each tree as
well, and fails on the r14 database::

    MISS core insertion, latest sink (ps)              375.2 ps   limit <= 350
    PASS core insertion, port registers (ps)           344.8 ps   limit <= 350
    targets: 12 of 13 met

2. Cause and fix
================

On r14 the core tree was brought to its window by delay at its root, aimed
at the port registers, which moved the far engines by the same amount.
Trials of the tree stage alone on r14's placement showed the cause. With
no root delay the latest sink read 380.2 ps on the estimate and the port
registers 366.9 ps (late arrival over the derate), so the whole tree was
early, while a BUFx4 RVT root
buffer alone added 38 ps. Upsizing the tree buffers above the latest sink
made it later, not earlier (the trial skipped the parasitic estimate after
each swap and was misled by it), so that lever was dropped for this run.

The tree stage now sizes the root buffer and adds root delay steps aimed at
the latest sink, then gives the leaves that carry port registers delay
buffers of their own, or moves the port registers of a mixed leaf behind a
buffer, until the port registers reach their aim. Both aims hold at either
end of the estimate's measured offset from the extraction (40.1 to
48.8 ps). The scan ports no longer count as port paths, because they reach
the chain ends, which stand anywhere in the block::

    core tree aims on the estimate: latest sink 398.1 ps, port registers 388.1 ps
    core root delay trim: clock_core_root as BUFx16f_ASAP7_75t_SL, latest 397.5 ps against 398.1 ps on the estimate
    port leaves round 0: port registers 385.3 ps against 388.1 ps on the estimate, 56 leaves delayed
    port leaves round 1: port registers 386.3 ps against 388.1 ps on the estimate, 1 leaves delayed
    core tree: port registers 386.3 ps, latest sink 399.3 ps (g_engine\[3\].u_engine.g_tag\[0\].u_tag.u_macro) on the estimate

The tree stage's own clock report (slow corner alone) read the port
registers at 381.7 ps and the latest sink at 394.0 ps on the estimate, so
the estimate's offset from the extraction was 46.5 ps and 50.9 ps on this
tree.

3. Stages
=========

The table gives the slow corner's functional setup and the worse hold of
both corners, from the stage reports; the final row is ``flow/final.tcl``
on the extraction.

======================  ========  ========  =========  ===============
Stage                   WNS (ps)  TNS (ps)  Hold (ps)  Cell area (um2)
======================  ========  ========  =========  ===============
place                   +19.8     0         +28.8      6,481
tree, before repair     -20.8     -20.8     -130.5     6,717
tree, after repair      +23.7     0         +9.4       7,019
route (extracted)       +8.2      0         +5.3       n/a
final (after the ECO)   +34.0     0         +10.1      n/a
======================  ========  ========  =========  ===============

Repair after the tree inserted 3,678 hold buffers (r14: 3,420). Global
routing left no overflow, and detailed routing converged from 17,401
violations to none in seven passes. The ECO::

    eco func  1 before  setup -58.8 ps, hold 0.1 ps, slew 175, capacitance 0
    eco func  1 after   setup 11.7 ps, hold 10.1 ps, slew 0, capacitance 0
    eco shift 1: nothing to fix, database kept as it is
    eco capture 1: nothing to fix, database kept as it is
    eco bist 1: nothing to fix, database kept as it is
    eco func  2 before  setup -16.3 ps, hold 10.1 ps, slew 0, capacitance 0
    eco func  2 after   setup 11.8 ps, hold 10.1 ps, slew 0, capacitance 0

Setup in the ECO includes the 60 ps macro margin on the macro clock pins,
which now keep their 10 ps of hold uncertainty. The worst functional path
on the final extraction is ``axi_phase`` against its 1,000 ps outside
budget. Its flip-flop is a port register and now takes a port delay
buffer, so it launches later than on r14 (53.8 ps)::

       1    0.7   11.0   24.1  365.5 ^ clock_port_delay_0_0/Y (BUFx4_ASAP7_75t_SL)
                  11.0    0.1  365.6 ^ axi_phase_reg/CLK (SDFHx1_ASAP7_75t_L)
                  35.0    1.9  515.4 v axi_phase (out)
                                34.0   slack (MET)

4. Targets
==========

``make targets`` on the final database (extracted wires), 13 of 13 met::

    INFO die area                                     66298.2 um2
    INFO starting utilization                            52.0 %
    PASS core insertion, latest sink (ps)              343.1 ps   limit <= 350
    PASS register insertion, latest sink (ps)          409.2 ps   limit <= 420
    PASS core insertion, port registers (ps)           335.2 ps   limit <= 350
    PASS core insertion, port registers, floor (ps)      335.2 ps   limit >= 330
    PASS register insertion, port registers (ps)       406.9 ps   limit <= 420
    PASS register insertion, port registers, floor (ps)      406.9 ps   limit >= 400
    PASS core skew, all sinks (ps)                      47.9 ps   limit <= 80
    PASS SLVT share of cells (%)                         2.3 %    limit <= 32
    PASS hold buffer area (% of cells)                   3.9 %    limit <= 9.999
    PASS setup slack into macros, worst (ps)            69.9 ps   limit >= 60
    PASS setup slack out of macros, worst (ps)         105.2 ps   limit >= 60
    targets: 13 of 13 met

The extremes of the core tree on the extraction, late arrival::

    core_clk   all sinks          4269     314.9     298.2     343.1      47.9
    core_clk   port registers      469     335.2     326.2     342.4      17.9
    core_clk       366.6  g_engine[3].u_engine.g_tag[0].u_tag.u_macro/clk
    core_clk       368.0  g_engine[3].u_engine.g_tag[1].u_tag.u_macro/clk

The port registers now arrive 20.3 ps after the mean of all core sinks
(r14: together). The macro margins came out 2.5 ps (in) and 5.6 ps (out)
below r14's, and hold buffers grew from 3.7% to 3.9% of the cell area.

5. Not done
===========

The far-branch upsizing in ``flow/cts.tcl`` had nothing to do on this run,
because the root delay left the latest sink under its aim, so it is untried
on a layout.
