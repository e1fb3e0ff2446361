=============================================
v02 Early and late views of release 1.0.1
=============================================

1. Run
======

``make handoff`` wrote the hand-off set of the r15 layout, rebuilt from
commit 5c5a577 with its GDS, netlist and SPEF equal to the release 1.0
manifest. The rebuild to GDS took 86 minutes at eight threads on a 15-core
machine, and the hand-off set 10 minutes. Each mode and corner got its ``write_timing_model`` model, seven
sessions of ``flow/views_bounds.tcl`` (one a load of the model's table),
and an early and a late view from ``scripts/views_liberty.py``. The views
were then checked with ``make views-check`` and ``make views-check-bad`` at
four threads. The committed views are the ones checked here, and
``make handoff`` at commit a94eded (the manifest's run v02) rewrote them
byte for byte.

2. Result
=========

Every view passed on both sides. The least margin of each figure, view
against flat timing with the block's derates (negative is optimistic,
within the tolerance of 2 ps or 1%), is given below for two of the seven
views::

    func SS: 482 ports rising and falling
      earliest least margin    -0.0 ps (pessimistic or equal) at axi_rdata[11] fall
      hold     least margin    +0.0 ps (pessimistic or equal) at axi_araddr[2] rise
      latest   least margin    -0.3 ps (optimistic) at scan_out[2] fall
      setup    least margin    -0.0 ps (pessimistic or equal) at axi_wdata[20] fall
    func SS: PASS (0 failures)
    func FF: PASS (0 failures)
    ...
    capture FF: PASS (0 failures)
    VIEWS CHECK PASS

The rows of the release 1.0 failures (v01) now read as below, func SS::

    port                    dir    flat early  flat late view early  view late  verdict
    smp0_ready rise         output      439.7      719.8      439.7      719.8  pass
    smp0_ready fall         output      445.9      736.3      445.3      735.6  pass
    axi_bvalid fall         output      536.6      701.2      536.5      701.1  pass
    smp0_valid rise         input       190.5       37.9      190.5       37.9  pass

The eight unread or constant AXI4-Lite bits (``axi_araddr[1:0]``,
``axi_awaddr[1:0]``, ``axi_bresp``, ``axi_rresp``) have no path in flat
timing and no arc in the views.

The two bad inputs failed for their own faults::

    FAIL pin smp0_valid: y 105.924 um, table 104.844 um
    views check rejected the moved-pin fault as it should
    FAIL func SS: axi_araddr[2] rise setup: view -187.8 ps, flat -182.6 ps, 5.3 ps optimistic beyond 2.0 ps
    views check rejected the driven-view fault as it should

The driven view (port driving cell kept) failed on 943 of 964
transitions, 612 of them on the earliest change (``smp0_ready`` 11.4 ps
late).

3. What was found on the way
============================

Two faults of the first views were found by this check and fixed before
the views were committed:

- OpenSTA's incremental update after ``set_load`` on a port whose net has
  extracted parasitics gave scan_out[2] 534.6 ps at 5.76 fF, where a fresh
  session gives 542.2 ps. Tables measured by changing the load in one
  session came out up to 8 ps optimistic. Each load now has a session of
  its own.
- A top adds an output pin's capacitance to the load that indexes its
  table. ``write_timing_model`` gives each output the load of the net
  inside the block (3.44 fF at ``scan_out[2]``), which the measured delays
  already hold, so the earliest change of ``scan_out[2]`` read 4.8 ps late
  at the top (func SS failed). The views now give output pins no
  capacitance.

4. Not checked
==============

The check uses one load outside the block, 10 fF, and an ideal edge at the
inputs. Table points away from 10 fF were measured but are judged only
through the interpolation at 10 fF. Input requirements do not follow input
slew. The reset, clock, ``test_mode`` and ``scan_en`` pins are not judged,
as in release 1.0. The memory test mode has constraints and no Liberty
view of its own; it uses the functional views.
