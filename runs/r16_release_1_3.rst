=====================================================
r16 Release 1.3 layout from the release 1.3 RTL
=====================================================

1. Run
======

``make gds NUM_THREADS=8`` built r16 from an empty build folder on the
release 1.3 sources: the release 1.2 RTL with the register reset gating,
the count-read wait and the register clock gate. Synthesis, floorplan,
grid and placement with scan are the release 1.0 stages. The tree stage
takes the divider's clock gate from the first trunk tap as it took the
flip-flop and mux before, and brings the register tree to its window by
eight root delay buffers, where the flip-flop divider had needed four::

    clock sinks: 3095 tree, 24 macro, 2 divider
    root delay reg_clk  step 0: 198.8 ps against 464.0 ps on the estimate
    root delay reg_clk  step 8: 464.6 ps against 464.0 ps on the estimate

The route stage placed the 28 spare groups before the global route::

    eco spares: groups 28
    eco spares: cells 476 including 28 tie cells
    eco spares: area 77.97 um2, 1.12% of the logic cell area
    eco spares: largest move from a group's target: 2.97 um

The table gives the slow corner's functional setup and the worse hold of
both corners at each stage. The rows from routing on are on the
extraction.

======================  ========  ========  =========  ===============
Stage                   WNS (ps)  TNS (ps)  Hold (ps)  Cell area (um2)
======================  ========  ========  =========  ===============
tree, after repair      +19.4     0         +10.7      7,147
global route            -73.5     -9,731    +6.4       n/a
global route, repaired  -65.5     -66       +6.4       n/a
route (extracted)       -8.9      n/a       -5.7       n/a
ECO, functional         +10.1     0         +10.0      n/a
final                   +33.2     0         n/a        n/a
======================  ========  ========  =========  ===============

The worst path at the global route ran from ``u_intake.main_class[0]_reg``
through the steering queue counts back to the intake skid registers, all
in the west strip. The repair left one endpoint at -65.5 ps, and the
detailed route and the first functional ECO round closed it. The final
row is ``flow/final.tcl`` with the functional constraints at both corners.

2. Clock insertion
==================

The target script on the first final database met 10 of 13 targets::

    MISS core insertion, latest sink (ps)              350.5 ps   limit <= 350
    MISS register insertion, latest sink (ps)          428.0 ps   limit <= 420
    MISS register insertion, port registers (ps)       423.2 ps   limit <= 420

The tree stage aims the register clock at 410 ps plus the estimate's
offset from the extraction, 46 ps measured on the flip-flop divider. Behind
the clock gate the offset was 38.9 ps (462.1 ps on the tree stage's
estimate, 423.2 ps extracted). The latest core sink was an intake port
register whose leaf the tree stage had delayed to bring the port registers
into their window. A trial on the final database gave the effect of each
swap at SS: the first root delay buffer as L took the register port
registers to 408.9 ps and as SL to 401.3 ps, and the port leaf buffer
``clock_port_delay_0_45`` as BUFx4f or BUFx3 took its registers from
350.5 ps to 345.8 ps.

``flow/clock_trim.tcl`` now runs after the ECO rounds and makes those
choices from the extraction, so that the register port registers land
within 3 ps of 410 ps and the latest core sink under 349 ps::

    clock trim before    core_clk port registers 338.7 ps, latest sink 350.5 ps (u_intake.skid_class[0]_reg/CLK)
    clock trim before    reg_clk port registers 423.3 ps, latest sink 428.1 ps (u_regs.enable_reg[6]_reg/CLK)
    clock trim: clock_root_delay_reg_clk_0 as BUFx4_ASAP7_75t_L, register port registers 409.0 ps
    clock trim: clock_port_delay_0_45 from BUFx4_ASAP7_75t_SL to BUFx4f_ASAP7_75t_SL
    clock trim after     core_clk port registers 338.6 ps, latest sink 347.6 ps (u_intake.skid_addr[8]_reg/CLK)
    clock trim after     reg_clk port registers 409.0 ps, latest sink 413.8 ps (u_regs.enable_reg[6]_reg/CLK)

3. First sign-off
=================

s14, ``signoff run --record`` on the first r16 database, ran in a
checkout whose bench was still release 1.2's. It passed 26 checks and
failed two on the layout:

- clocks, port skew in func and bist: ``u_clk_div.divided_reg`` at
  29.7 ps against a port register mean of 316 ps (bar 62.5 ps). The
  stitching had made the divider's flip-flop the head of scan chain 3, and
  a chain head is a port register of its ``scan_in`` port. The flip-flop
  takes its clock from the first trunk tap, ahead of every other sink.
- slack, hold in shift and capture: -56.0 ps at SS on 75 endpoints, from
  ``axi_araddr`` and ``axi_arvalid`` into the register block. With
  ``test_mode`` held at 1 on a clock gate's SE pin, OpenSTA passes no edge
  through the gate, and the register clock now comes through one, so the
  flow's test-mode hold rounds saw the register domain as untimed
  (``eco shift 1: nothing to fix``, hold +10.3 ps).

``flow/scan_ends.tcl`` (stage ``6_scan``, after the route) now swaps such
a chain head with its neighbour, each link keeping its buffers, and routes
the three nets again::

    scan ends: chain 3 starts on g_engine\[4\].u_engine.res_pos\[1\]_reg, with u_clk_div.divided_reg second
    scan ends: 3 nets to route again

The ECO rounds of shift and capture free the SE pins of the clock gates
and hold ``test_mode`` on its other loads, as the release 1.1 timing rounds
did. The layout was built again from the route stage's database::

    eco shift 1 before  setup 4898.5 ps, hold -70.2 ps, slew 0, capacitance 0
    eco shift 1 after   setup 4898.5 ps, hold 10.1 ps, slew 0, capacitance 0
    eco shift 2 before  setup 4898.5 ps, hold 0.3 ps, slew 0, capacitance 0
    eco capture 1 before  setup 4898.5 ps, hold 0.3 ps, slew 0, capacitance 0

The shift round's repair routed 380 nets again. The second round read
+0.3 ps on the extraction, which repair leaves as it is. The clock trim
then made the same two choices as before (409.0 ps and 347.6 ps), and the
final row of section 1 and the targets below are those of this database.

4. Result
=========

The target script met 13 of 13 targets on r16::

    PASS core insertion, latest sink (ps)              347.6 ps   limit <= 350
    PASS register insertion, latest sink (ps)          413.8 ps   limit <= 420
    PASS core insertion, port registers (ps)           338.6 ps   limit <= 350
    PASS register insertion, port registers (ps)       409.0 ps   limit <= 420
    PASS core skew, all sinks (ps)                      47.2 ps   limit <= 80
    PASS SLVT share of cells (%)                         2.4 %    limit <= 32
    PASS hold buffer area (% of cells)                   4.0 %    limit <= 9.999
    PASS setup slack into macros, worst (ps)            70.3 ps   limit >= 60
    PASS setup slack out of macros, worst (ps)         112.4 ps   limit >= 60

The synthesis of the release commit's RTL, whose only difference from the
RTL that r16 was built from is a comment in ``rtl/umon_ctrl.sv``, gave the
same ``1_synth.v`` byte for byte.

s15, ``signoff run --record`` on this database, passed 30 checks and
recorded the figures in ``runs/signoff.csv``. s16, ``signoff run
--release`` on the release commit 9b7c67f, gave the verdict::

    PASS  slack        84 of 84 items passed, 891 s
    PASS  clocks       26 of 26 items passed, 1302 s
    PASS  faults       7 of 7 items passed, 124 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS umon: 31 passed; not applicable: frozen, antenna, levels

Worst slack per mode over the corners (s15): setup +33.2 ps in func and
bist at SS, hold +7.1 ps in func and bist at FF and +10.1 ps in shift and
capture at FF.

The own checks passed on r16 and each failed on its bad input
(``make -k own-checks-bad flow-ci``, exit 0): scan shift (1,134 shifts)
and capture (4,405 flops), the four-state simulations, the spare check,
the gate-level runs of the mask hold and of MASK_IGN (111 checks),
the floorplan check (5,470 checks) and check_sdc in all four modes. The
views check passed on both sides, with 0.2 ps of optimism at worst.

The rebuild of the release commit from a clean checkout (b11),
``make signoff SIGNOFF_ARGS=--release NUM_THREADS=8`` on a shallow clone of
9b7c67f from an empty build folder, passed in one piece in 9,513 s
(159 minutes), partly beside other runs. Its stages repeated r16's figures
(``6_scan.spef`` equal but for its date, the same ECO and clock trim
lines), and it ended::

    SIGNOFF PASS umon: 31 passed; not applicable: frozen, antenna, levels
    targets: 13 of 13 met
    GATESIM PASS: 111 checks on build/umon/6_final.v in 59 s
    VIEWS CHECK PASS
    MATCH umon.gds 2574ab91b1defc3f0ced3bd6d3da8db4535a2037b335278fdf39b316e80f6cab
    MATCH umon.v db9fd314d46ecb9d48cfd99a4f2b7005227a0a2dd20aecb20e1b773d463a8f46
    MATCH umon.spef 948e16aa1904bb020bd5769c3770de1ef771c469412fbb8f237599219da80b22

5. Not done
===========

The tree stage's offset for the register clock and its own test-mode hold
rounds were left as they are. The clock trim and the ECO rounds correct
both after routing, which rerouted 380 nets in shift mode. A tree stage
tuned to the clock gate would need a run from placement.
