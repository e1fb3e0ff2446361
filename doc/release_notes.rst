.. ===========================================================================
.. release_notes.rst
.. Releases 1.0, 1.0.1 and 1.1 of the umon block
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

