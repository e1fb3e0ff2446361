.. ===========================================================================
.. release_notes.rst
.. Releases 1.0 to 1.3 of the umon block
.. ===========================================================================

==============================
Bussum-UMON releases
==============================

1 Release
=========

Release 1.0 is the ``umon`` block as laid out in run r15, built by the
flow of commit e3a71ac from the RTL frozen at commit b541d83. It is one
flat hard macro in ASAP7 at 800 MHz, 313.20 x 211.68 um, with 16 tag
macros, 4 counter macros and 48,977 logic cells. The run s06 gave SIGNOFF
PASS on it in all four modes at SS, TT and FF.

2 Deliverables
==============

The deliverables are listed below. The small views are committed, and
``make handoff`` builds them with the layout files from the final database.

=============================  ==================================================
Deliverable                    Where
=============================  ==================================================
GDS, final netlist, SPEF       ``build/umon/handoff/umon.gds``, ``umon.v``,
                               ``umon.spef`` (not committed; checksums in
                               ``handoff/manifest.txt``)
Abstract LEF                   ``handoff/umon.lef``, with the frozen pin order
Liberty views                  ``handoff/umon_func_{ss,tt,ff}.lib``,
                               ``umon_shift_{ss,ff}.lib``,
                               ``umon_capture_{ss,ff}.lib``
Constraints                    ``handoff/umon_{func,shift,capture,bist}.sdc``,
                               each standing alone
Scan description               ``handoff/umon_scan.stil``
Pin table                      ``handoff/umon_pins.csv``
Integration note               *Bussum-UMON integration notes*
Specification and interface    *Bussum-UMON block specification*,
                               *Bussum-UMON ports and registers*
=============================  ==================================================

3 Runs
======

The runs behind the release are listed below, each with its record in
``runs/``.

======  ======================================================================
Run     What it gave
======  ======================================================================
r15     The layout: targets 13 of 13, latest core sink 343.1 ps, port
        registers 335.2 ps, register clock 406.9 ps, skew 47.9 ps
s06     SIGNOFF PASS, 31 checks, setup +36.9 ps, hold +8.7 ps, recorded in
        ``runs/signoff.csv``
s07     ``signoff run --release`` on the same files: SIGNOFF PASS, 32 checks,
        nothing open
c03     The own checks on r15, and each seen failing on a bad input
mutA_1  The bench's new tests: mutants 91 and 109 caught, 99 redundant
b03     ``make gds handoff`` from a clean checkout: the GDS, netlist, SPEF and
        all 14 views byte for byte
b04     ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
        commit e3a71ac: SIGNOFF PASS, 32 checks, targets 13 of 13, own
        checks, views check and manifest match passed (the steps after
        the GDS ran by hand after a fix to the hand-off script)
======  ======================================================================

4 Checks run
============

The sign-off command ran every check of its block kind: lock, rebuilt,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, frozen, placement, macros, grid, routing, power, IR, DRC, LVS,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, goals and faults. The project's own checks ran beside it: the
target script, scan shift and capture on the final netlist, the four-state
simulations of the RTL and the synthesised netlist, the constraint, layout
and floorplan checks, the views check, and the comparison of the rebuilt
GDS, netlist and SPEF with the manifest.

5 Checks not run or not judged
==============================

The items below were not run or not judged, and are not signed off:

- Antenna rules, which the kit does not have.
- LVS with device extraction. The kit has no LVS deck, so the GDS's metal
  and vias were traced to the cells' pins only.
- DRC on the whole die. The deck ran on 141 of its 704 windows.
- Hardened-block levels, since the block holds no hardened block.
- ATPG. No tool read the scan description, and capture was simulated for
  function only, at zero delay.
- Any timing of the macros beyond their typical abstract views. Macro
  paths, power and IR drop are estimates.
- Hold at a chip top through the Liberty views, which give one
  clock-to-output arc a port (fixed in release 1.0.1).

6 Release 1.0.1
===============

6.1 Changes
-----------

Release 1.0.1 changes the timing views only. The layout is release 1.0's
(run r15, flow of commit e3a71ac), and a rebuild gives the GDS, netlist and
SPEF of the release 1.0 manifest, whose three checksums the new manifest
carries unchanged. The RTL, the constraints and every flow stage up to the
GDS are unchanged.

=============================  ==================================================
Item                           Change
=============================  ==================================================
Liberty views                  Each of the seven views of release 1.0 is
                               replaced by an early and a late view,
                               ``handoff/umon_MODE_CORNER_early.lib`` and
                               ``_late.lib``. The early view gives the earliest
                               output change for hold, the late view the latest
                               for setup, and both the setup and hold
                               requirement of every input
Derates                        The arcs of every timed port include the block's
                               5% cell and net derate and the macros' 10%; the
                               top sets 1.0 on the block's instances
Output pin capacitance         Zero, since the tables are indexed by the load
                               outside the block
View scripts                   ``flow/views.tcl`` writes the model,
                               ``flow/views_bounds.tcl`` measures each load of
                               each view in a session of its own, and
                               ``scripts/views_liberty.py`` writes the two views
Views check                    Judges the earliest and latest output change and
                               the input setup and hold of every port, rising
                               and falling apart, one-sided, with a table a view
Sign-off configuration         ``[[rebuilt]]`` names the 14 Liberty views, 21
                               committed views in all
Documents                      Integration notes (which file for which
                               analysis, the derate rule), this note, the
                               review table (L6, L7), the README
=============================  ==================================================

6.2 Runs
--------

The runs behind release 1.0.1 are listed below.

======  ======================================================================
Run     What it gave
======  ======================================================================
v01     The views check on both sides fails on the release 1.0 views, every
        view, by up to 254.8 ps at ``smp0_ready`` (earliest change, func SS)
v02     The early and late views pass it in every view (worst optimism
        0.3 ps), and the moved-pin and driven-view bad inputs fail it
s08     ``signoff run --release`` on the release files: SIGNOFF PASS, 32
        checks, nothing open, 21 of 21 views rebuilt, the figures of s06
b05     ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of the
        release commit 090ac8f, in one piece: SIGNOFF PASS, targets 13 of
        13, own checks, views check and manifest match passed, 144 minutes
======  ======================================================================

6.3 Checks not run or not judged
--------------------------------

The items of section 5 stand, except hold through the views. The views
check judges one load outside the block (10 fF) and ideal input edges, and
does not judge the clock, reset, ``test_mode`` and ``scan_en`` pins. A
chip top that reads one file for both analyses is optimistic on one side,
so the pair must be read as the integration notes say.

7 Release 1.1
=============

7.1 Changes
-----------

Release 1.1 adds firmware-pinned way masks, as an ECO on the release 1.0
layout. The change record is *Bussum-UMON ports and registers*, section
1.1, and the RTL freeze is lifted for this change alone. The base is r15,
rebuilt from the release 1.0 sources and flow, and it must equal the
release 1.0 checksums before the change is made. The changes are listed
below.

=============================  ==================================================
Item                           Change
=============================  ==================================================
Registers                      CTRL bit 1 ``MASK_HOLD`` (read-write, cleared by
                               both resets). ``MASK[c]`` writable while it is
                               set, bits 14:0 by byte strobe, bit 15 kept at 1
RTL                            ``umon_regs`` (``mask_hold``, CTRL read, the
                               write registers handed to the core domain),
                               ``umon_alloc`` (``hold_core``, the mask write
                               path), wiring in ``umon``
Bench                          Four directed tests (mask_hold, mask_write,
                               mask_reset, mask_edges) in the ``axi`` run, the
                               model, and the CTRL read of the ``axi`` test
Base sources                   ``base/rtl`` (the three changed files of release
                               1.0), ``base/rtl_1_0.sha256``,
                               ``base/manifest.txt`` (the release 1.0 GDS,
                               netlist and SPEF checksums)
ECO stages                     ``flow/eco_start.tcl``, ``eco_patch.tcl``,
                               ``eco_spares.tcl``, ``eco_change.tcl``,
                               ``eco_timing.tcl``, ``eco_final.tcl``
Spare cells                    28 groups, 476 cells (140 flip-flops), listed in
                               ``handoff/umon_spares.csv``
Sign-off configuration         Reads ``7_final`` and the synthesis of the 1.1
                               RTL. ``[frozen]`` starts from the fill-free r15
                               database and keeps placement, pins, pin order
                               and outline. ``[[rebuilt]]`` adds the spare
                               table, 22 committed views in all
Own checks                     Spare check, gate-level mask run, spare
                               flip-flops as the second scan exception, and
                               the floorplan check on the final database
Hand-off set                   Rewritten from e01. The LEF and the pin table
                               are unchanged byte for byte
=============================  ==================================================

7.2 Runs
--------

The runs behind release 1.1 are listed below, each with its record in
``runs/``.

======  ======================================================================
Run     What it gave
======  ======================================================================
e01     The change on the dev rebuild of r15: 368 cells and 476 spares,
        targets 13 of 13, gate-level mask run 82 checks, views check on
        both sides in all 7 views (worst optimism 0.3 ps)
s09     SIGNOFF PASS, 31 checks: cells_moved 0, cells_removed 0,
        cells_resized 0, setup +33.8 ps, hold +8.7 ps, 121.37 mW, IR
        1.69%, recorded in ``runs/signoff.csv``
s10     ``signoff run --release`` on the release files: SIGNOFF PASS, 32
        checks, nothing open
b06     ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
        85956b4: the base equalled the release 1.0 checksums and the change
        gave the GDS, netlist and SPEF of e01 byte for byte, then the run
        stopped at the digest of the 1.1 synthesis, whose folder was missing
b07     The same from a clean checkout of the release commit b91d2c0, which
        fixes that step, in one piece
======  ======================================================================

7.3 Figures
-----------

The table gives release 1.1 against release 1.0.1, each figure from the
command's run or the target script on the layout named.

=====================================  ===================  ===================
Figure                                 1.0.1 (r15, s08)     1.1 (e01, s09)
=====================================  ===================  ===================
Logic cells (the command's count)      48,977               49,470
Spare cells                            0                    476 (78.0 um2)
Utilization, cells and macros          53.9%                54.1%
Setup slack, worst                     +36.9 ps             +33.8 ps
Hold slack, worst                      +8.7 ps              +8.7 ps
Setup slack into, out of the macros    69.9 ps, 105.2 ps    69.9 ps, 105.2 ps
Core clock, latest sink                343.1 ps             344.0 ps
Register clock, latest sink            409.2 ps             411.4 ps
Core skew over all sinks               47.9 ps              48.3 ps
Power, workload                        121.36 mW            121.37 mW
Static IR drop, worst rail             1.69%                1.69%
=====================================  ===================  ===================

7.4 Checks not run or not judged
--------------------------------

The items of section 5 stand. In addition:

- The gate-level mask run is zero-delay and sends no samples, so the hold
  is seen against an all-ones allocation only.
- No mutant of the command's default draw falls in the release 1.1 logic.
- The spare stage's guard against moved start cells has not been seen
  failing. The command's frozen check judges the same.
- The hold repair of the base flow in shift and capture mode still leaves
  the registers behind the clock gates untimed, since the base must equal
  release 1.0. The ECO's timing rounds time them.

8 Release 1.2
=============

8.1 Changes
-----------

Release 1.2 adds STATUS.MASK_IGN, CTRL.IGN_CLR and STATUS.REV, made in metal
alone on the release 1.1 layout (run e01). The change record is
*Bussum-UMON ports and registers*, section 1.2, and the RTL freeze is
lifted for this change alone. The base is e01, rebuilt from the release 1.0
and 1.1 sources and flows, and it must equal the release 1.1 checksums
before the change is made. ``rtl/``, ``tb/``, the constraints and the flow
stages that build the layouts of releases 1.0 and 1.1 are unchanged. The
changes are listed below.

=============================  ==================================================
Item                           Change
=============================  ==================================================
Registers                      STATUS bit 4 ``MASK_IGN`` (sticky, set by a MASK
                               write performed with ``MASK_HOLD`` at 0, cleared
                               by both resets), CTRL bit 2 ``IGN_CLR`` (write 1
                               with byte strobe 0 to clear the flag, reads 0),
                               STATUS bits 15:12 ``REV`` = 1
RTL, model and bench           Patches on the release 1.1 files:
                               ``eco/r12_rtl.patch`` (one register in
                               ``umon_regs``), ``eco/r12_model.patch``,
                               ``eco/r12_bench.patch`` (four tests, ignore_set,
                               ignore_clear, ignore_bist and ignore_reset, and
                               the STATUS reads of the earlier tests).
                               ``scripts/r12_sources.sh`` applies them to a
                               copy, and ``eco/r12_design.json`` is the design
                               file
Base sources                   ``base/manifest_1_1.txt`` (the release 1.1 GDS,
                               netlist and SPEF checksums), checked by
                               ``make e01-match``
Metal change stages            ``flow/r12_patch.tcl``, ``r12_route.py``,
                               ``r12_route.tcl``, ``r12_final.tcl``, and
                               ``flow/r12_timing.tcl`` for the timing of the
                               spare paths
Spare cells                    18 of the 476 in use, 11 of group 06 and 7 of
                               group 09. No cell added, removed, resized or
                               moved. Four whole groups within 40 um of the
                               register block stay unused
Sign-off configuration         ``signoff/umon_r12.toml``: reads ``8_final`` and
                               the synthesis of the 1.2 RTL. ``[frozen]``
                               starts from the release 1.1 final database and
                               keeps placement, pins, pin order, outline and
                               V5 to V9, and the goals bar any added, removed,
                               resized or moved cell. Each fault remakes the
                               patched sources, and a fourth fault is planted
                               in the new logic. ``signoff/umon.toml`` stays
                               release 1.1's
Own checks                     Metal guard, spare check with the seven-column
                               table, tie nets and a reserve of 40 um, a bad
                               input for the release 1.1 spare stage's guard,
                               gate-level run with samples
                               (``scripts/gatesim_r12.sh``), scan checks
                               through the scan multiplexer
Hand-off set                   Rewritten from m01. The LEF and the pin table
                               are unchanged byte for byte. The spare table
                               has seven columns
View scripts                   ``flow/views.tcl`` and ``flow/views_bounds.tcl``
                               read ``FINAL_STEM``, with the release 1.1
                               layout as the default
=============================  ==================================================

8.2 Deliverables
----------------

The deliverables are those of section 2, written from the m01 layout, with
the spare table added. They are listed below.

=============================  ==================================================
Deliverable                    Where
=============================  ==================================================
GDS, final netlist, SPEF       ``build/umon/handoff/umon.gds``, ``umon.v``,
                               ``umon.spef`` (not committed; checksums in
                               ``handoff/manifest.txt``)
Abstract LEF, pin table        ``handoff/umon.lef``, ``handoff/umon_pins.csv``,
                               as in release 1.1
Liberty views                  ``handoff/umon_MODE_CORNER_early.lib`` and
                               ``_late.lib``, 14 files
Constraints                    ``handoff/umon_{func,shift,capture,bist}.sdc``
Scan description               ``handoff/umon_scan.stil``, with the MASK_IGN
                               flip-flop on chain 3
Spare table                    ``handoff/umon_spares.csv``: name, cell, group,
                               x, y, use and function. The use is
                               ``release 1.2`` for each spare put to work here
Integration note               *Bussum-UMON integration notes*, section 1.6
=============================  ==================================================

8.3 Runs
--------

The runs behind release 1.2 are listed below, each with its record in
``runs/``.

======  ======================================================================
Run     What it gave
======  ======================================================================
m01     The change on the dev rebuild of e01, which matched the release 1.1
        checksums first: 18 spares, no cell changed, nothing changed on V5
        to V9, targets 14 of 14, gate-level run 111 checks
s11     The first sign-off: SIGNOFF FAIL, 27 passed. Routing, drc and lvs
        failed on the first route, faults on the release 1.1 fault patches,
        and record had no row
s12     ``--record`` on the fixed route: 30 checks passed and faults failed
        (a fault patch's backup file taken for stray patch output), setup
        +36.7 ps, hold +8.7 ps, recorded in ``runs/signoff.csv``
s13     ``signoff run --release`` on the release commit 57646c3: SIGNOFF
        PASS, 32 checks, nothing open
b08     ``make signoff SIGNOFF_ARGS=--release`` from a shallow clone of
        57646c3: r15 and e01 matched their checksums, then the machine's
        disk filled in the release 1.2 patch stage at 90 minutes. The
        remaining steps passed on the same build (SIGNOFF PASS, 32 checks,
        targets 14 of 14, own checks, views check, MATCH), but not in one
        piece
b10     The same from a third shallow clone of 57646c3: passed in one piece
        in 142 minutes on a 15-core machine with 48 GiB (b09 was cut off by
        the machine's shutdown and left no result)
======  ======================================================================

8.4 Figures
-----------

The table gives release 1.2 against release 1.1, each figure from the
command's run or the target script on the layout named.

=====================================  ===================  ==============================
Figure                                 1.1 (e01, s09)       1.2 (m01, s12)
=====================================  ===================  ==============================
Logic cells (the command's count)      49,470               49,455
Spare cells in use                     0 of 476             18 of 476
Utilization, cells and macros          54.1%                54.1%
Setup slack, worst                     +33.8 ps             +36.7 ps
Hold slack, worst                      +8.7 ps              +8.7 ps
Setup slack into, out of the macros    69.9 ps, 105.2 ps    69.9 ps, 105.2 ps
Core clock, latest sink                344.0 ps             344.0 ps
Register clock, latest sink            411.4 ps             411.2 ps
Register clock, new flip-flop's leaf   n/a                  410.7 ps
Core skew over all sinks               48.3 ps              48.3 ps
Power, workload                        121.37 mW            121.37 mW
Static IR drop, worst rail             1.69%                1.69%
=====================================  ===================  ==============================

8.5 Checks run
--------------

The sign-off command ran every check of its block kind on the release 1.2
configuration, with ``[frozen]`` judging the layers V5 to V9 beside
placement, pins, pin order and outline, and the goals judging the cell
counts. The project's own checks ran beside it: the target script, the
metal guard, the spare check with its reserve, scan shift and capture with
the multiplexed flip-flop on chain 3, the four-state simulations of the
patched RTL and its synthesis, the gate-level run with samples, the
floorplan check, the views check and the comparison of the rebuilt GDS,
netlist and SPEF with the manifest. Each own check of the change was seen
failing on a bad input (``make own-checks-r12-bad``).

8.6 Checks not run or not judged
--------------------------------

The items of sections 5 and 6.3 stand. In addition:

- The gate-level run is zero-delay and leaves out an ignored write without
  strobes, a CTRL write without strobe 0, CTRL values 0x4, 0x5 and 0x7, a
  memory test and same-edge cases. The RTL bench covers them.
- The capture check tells the multiplexed flip-flop from its chain input
  with its default seed and pattern count only.
- The metal guard matches nets by name and shapes by box, not by merged
  polygons.
- The release 1.1 change changed 21 nets on V5 and up and removed 13 M6
  shapes of ``clknet_3_3__leaf_clock_gates``, found by the metal guard on
  6_final against 7_final. Release 1.1 is not changed for it.
- No mutant of the command's default draw falls in the release 1.2 logic.
  The planted fault ``tests/faults/ign_clear_strobe.patch`` is caught.

9 Release 1.3
=============

9.1 Changes
-----------

Release 1.3 mends three faults where the register block meets the core
domain, and is laid out anew from its RTL (run r16). The ports, the
register map and the rules of *Bussum-UMON ports and registers* are those
of release 1.2. The RTL freeze is lifted for the mends, since the RTL broke
rules that the specification already stated. The release 1.2 patches are
applied in ``rtl/`` and ``tb/``, and the files of the release 1.1 and 1.2
changes stay in the tree outside the build, to be run at their own
commits. The changes are listed below.

=============================  ==================================================
Item                           Change
=============================  ==================================================
Register block                 Every output into the core (INTERVAL, CLASS_EN,
                               MASK_HOLD, the memory test request, the mask
                               write and the count request) is gated by
                               ``reg_live``. A count read waits while the
                               count agent is busy. The memory test request is
                               one register cycle long
Control unit                   Takes the register block's request at its
                               rising edge and judges it there
Register clock                 ``clk`` through a kit clock gate opened on every
                               other edge, with its test enable as the
                               test-mode bypass; ``reg_clk`` defined with edges
                               1, 2 and 5
Bench                          New tests reg_reset_write, count_reset (run
                               reg_reset) and bist_boundary (run bist); one
                               STATUS read more in the allocation-time memory
                               test request
Fault patches                  ``reg_reset_ungated``, ``count_wait_ack_only``
                               and ``reg_clk_from_flop`` undo one mend each;
                               ``ign_clear_strobe`` now patches ``rtl/``
Flow                           Synthesis of ``rtl/``; spare groups placed before
                               the global route; ``flow/scan_ends.tcl`` after
                               the route; the test-mode ECO rounds time the
                               registers behind clock gates;
                               ``flow/clock_trim.tcl`` after the ECO rounds
Sign-off configuration         ``signoff/umon.toml`` signs off ``6_final``
                               against the synthesis of ``rtl/``, without
                               ``[frozen]``, with seven faults
Own checks                     The checks of section 8.5 on r16, but for the
                               metal guard and the spare reserve, which belong
                               to the metal change
Hand-off set                   Rewritten from r16. The LEF and the pin table
                               equal release 1.2's byte for byte. The spare
                               table lists the 476 spares of r16, none in use
=============================  ==================================================

9.2 Runs
--------

The runs behind release 1.3 are listed below, each with its record in
``runs/``.

======  ======================================================================
Run     What it gave
======  ======================================================================
r16     The layout from the release 1.3 RTL: targets 10 of 13 at first, 13
        of 13 with the clock trim, and again after the chain end and
        test-mode fixes
s14     ``--record`` on the first r16 database, with the release 1.2 bench:
        SIGNOFF FAIL, clocks (the divider's flip-flop at the head of chain
        3) and slack (hold in shift and capture, -56.0 ps)
s15     ``--record`` on r16 after the fixes: SIGNOFF PASS, 30 checks, setup
        +33.2 ps, hold +7.1 ps, recorded in ``runs/signoff.csv``
s16     ``signoff run --release`` on the release commit 9b7c67f: SIGNOFF
        PASS, 31 checks, nothing open
b11     ``make signoff SIGNOFF_ARGS=--release`` from a shallow clone of
        9b7c67f: passed in one piece in 159 minutes (SIGNOFF PASS, 31
        checks, targets 13 of 13, own checks, views check, MATCH)
======  ======================================================================

9.3 Figures
-----------

The table gives release 1.3 against release 1.2, each figure from the
command's run or the target script on the layout named.

=====================================  ===================  ==============================
Figure                                 1.2 (m01, s12)       1.3 (r16, s15)
=====================================  ===================  ==============================
Logic cells (the command's count)      49,455               49,573
Spare cells in use                     18 of 476            0 of 476
Utilization, cells and macros          54.1%                54.3%
Setup slack, worst                     +36.7 ps             +33.2 ps
Hold slack, worst                      +8.7 ps              +7.1 ps
Setup slack into, out of the macros    69.9 ps, 105.2 ps    70.3 ps, 112.4 ps
Core clock, latest sink                344.0 ps             347.6 ps
Register clock, latest sink            411.2 ps             413.8 ps
Core skew over all sinks               48.3 ps              47.2 ps
Power, workload                        121.37 mW            121.60 mW
Static IR drop, worst rail             1.69%                1.69%
=====================================  ===================  ==============================

9.4 Checks run
--------------

The sign-off command ran every check of its block kind on
``signoff/umon.toml``, with the bench on the RTL and on the synthesised and
final netlists, and the faults check on the seven fault patches. The
project's own checks ran beside it: the target script, the spare check,
scan shift and capture, the four-state simulations of the RTL and its
synthesis, the gate-level runs of the mask hold and MASK_IGN with cell
delays, the floorplan check, the views check and the comparison of the
rebuilt GDS, netlist and SPEF with the manifest. Each own check was seen
failing on its bad input on r16 (``make own-checks-bad``,
``make views-check-bad``, ``make targets-bad``,
``make check-floorplan-bad``).

9.5 Checks not run or not judged
--------------------------------

The items of sections 5 and 6.3 stand, and those of section 8.6 that
belong to the metal change no longer apply. In addition:

- The metal guard and the spare reserve check were not run, since r16 is
  not a metal change.
- The tree stage's register clock estimate and its test-mode hold rounds
  were not tuned to the clock gate. The clock trim and the ECO rounds
  correct both after the route.
- ``count_reset`` catches the release 1.2 fault with one-cycle reset pulses
  only, and ``bist_boundary`` catches it on its read checks alone.
- STATUS.REV reads 1 in releases 1.2 and 1.3.
