================================
c03 Own checks on the r15 layout
================================

1. Run
======

``make flow-ci``, ``make own-checks``, ``make own-checks-bad``,
``make views-check`` and ``make views-check-bad`` ran on the r15 build,
the files that run s06 signed off, and ``make targets`` on its final
database (runs/r15_sink_cap.rst). The views check read the committed
hand-off views of r15.

2. Results
==========

The table lists each check with its figure.

=====================================  ==========================================  ======
Check                                  Figure                                      Result
=====================================  ==========================================  ======
Constraints, func, shift, bist,        no unmatched name, no unconstrained         pass
capture                                endpoint (1,216 endpoints behind clock
                                       gates held open in shift and capture)
Layout (macros, supplies)              check_layout                                pass
Floorplan, outline and pin table       5,466 checks                                pass
Scan trace against the scan report     4,401 flops in 8 chains, lockup latches     pass
                                       on chains 3, 4 and 5
Scan shift, final netlist, 10 ns       8 chains (seven of 550, one of 551), 1,134  pass
                                       shifts, no mismatch
Scan capture, final netlist            2 patterns, 4,401 flops each, no mismatch   pass
                                       against the synthesised netlist
Four-state, RTL                        no output unknown in 7,309 cycles after     pass
                                       reset
Four-state, synthesised netlist        no output unknown in 7,246 cycles after     pass
                                       reset
Views, pins                            487 pins against the pin table              pass
Views, port timing                     7 views against the flat timing, within     pass
                                       2 ps or 1%
Targets (r15)                          13 of 13                                    pass
=====================================  ==========================================  ======

The views check also reports how much earlier the earliest clock-to-output
comes than the single arc that ``write_timing_model`` writes, which a top
reads for hold as well. It does not fail on that::

    earliest clock-to-output, view later than flat (optimistic for hold at the top): median 11.0 ps,
    largest smp0_ready 132.5, smp1_ready 115.4, axi_bvalid 45.0, axi_wready 31.3

3. Seen failing
===============

Each check was run on a bad input and failed on it:

- Scan shift with chain 4 cut at position 200 on the placed database::

      4          550        no           -1       585         585  FAIL
      SCAN SHIFT FAIL: 1 of 8 chains

- Scan capture with the functional input of ``u_rst_ctrl.reg_live_reg``
  tied low on the final database::

      3          550         2      1100           2  FAIL
      SCAN CAPTURE FAIL: 1 chains, 0 outputs, 0 macros, 0 unknown

- Four-state with the way mask reset removed, on the RTL and on the
  netlist (``XCHECK FAIL: 2 outputs unknown after reset``).
- Views check with a LEF pin moved and with a slow view written with the
  port driving cell::

      FAIL pin smp0_valid: y 105.924 um, table 104.844 um
      views check rejected the moved-pin fault as it should
      views check rejected the driven-view fault as it should

- The target script's latest-sink cap on the r14 database (375.2 ps
  against 350 ps, runs/r15_sink_cap.rst).
- The floorplan stage, in a scratch clone, with ``axi_phase`` left out of
  the pin table and then renamed in it::

      Error: floorplan.tcl, 238 port axi_phase is missing from flow/umon_pins.csv
      Error: floorplan.tcl, 234 pin table row axi_phasex matches no port

- The floorplan check on the r15 placed database against a pin table with
  ``axi_phase`` moved by one track::

      FAIL axi_phase at 249.468 0.042, 0.024 x 0.084 um on M5 (south), table 249.708 0.042, 0.024 x 0.084 um on M5 (south)
      FAIL check_floorplan: 1 of 5466 checks failed

4. Not checked
==============

No ATPG tool read the scan description, and its setup procedure was not
simulated. The capture test is a zero-delay simulation of one edge, so it
checks the function of capture mode, not its timing, which sign-off covers.
The views check compares pins with the pin table and port timing with the
flat timing, not the views' internal arcs.
