===================================================
v01 Views check on both sides, release 1.0 views
===================================================

1. Run
======

The views check that judges both sides of every port ran on the Liberty
views of release 1.0 (the 14 small views of commit 3d0458b, extracted into
a folder of their own) against a rebuild of the r15 layout from commit
5c5a577, whose GDS, netlist and SPEF equal the release 1.0 manifest::

    scripts/views_check.sh --views VIEWS_1_0 --out CHECKS/v01

Release 1.0 has one Liberty file a view, so the check read each file for
setup and for hold alike, as a top would. It applied the rule that the
new views state: the block's derates are in the arcs, and the top sets 1.0
on the four copies.

2. Result
=========

Every view failed, as it must::

    func SS: FAIL (1896 failures)
    func TT: FAIL (1896 failures)
    func FF: FAIL (1896 failures)
    shift SS: FAIL (1896 failures)
    shift FF: FAIL (1896 failures)
    capture SS: FAIL (1896 failures)
    capture FF: FAIL (1896 failures)
    VIEWS CHECK FAIL

Each view has 964 rising and falling port transitions, 948 of which failed
on at least one side. The rows below are from the functional SS table, in
ps. Early is the earliest output change or the input hold requirement, late
the latest output change or the input setup requirement::

    port                    dir    flat early  flat late view early  view late  verdict
    smp0_ready rise         output      439.7      719.8      684.9      684.9  FAIL earliest +245.2, latest +34.9
    smp0_ready fall         output      445.9      736.3      700.6      700.6  FAIL earliest +254.8, latest +35.7
    smp1_ready fall         output      492.2      740.1      704.2      704.2  FAIL earliest +212.0, latest +35.9
    axi_bvalid fall         output      536.6      701.2      667.1      667.1  FAIL earliest +130.6, latest +34.1
    axi_wready fall         output      561.0      702.9      668.7      668.7  FAIL earliest +107.6, latest +34.2
    way_mask[0] rise        output      476.6      551.7      524.7      524.7  FAIL earliest +48.1, latest +27.0
    scan_out[0] rise        output      497.5      567.7      538.7      538.7  FAIL earliest +41.2, latest +29.0
    smp0_valid rise         input       190.5       37.9      166.6        6.9  FAIL hold +23.9, setup +31.0
    axi_wdata[0] rise       input       327.7     -244.1      303.4     -267.6  FAIL hold +24.3, setup +23.5

3. Diagnosis
============

Two faults of the release 1.0 views show here. The single clock-to-output
arc is the latest change, so a hold analysis reads every output too late:
612 of the 964 transitions fail on the earliest change, by up to
254.8 ps at ``smp0_ready`` against flat timing with the block's derates
(132.5 ps without them, views check of c03). The path to the ready outputs
runs from the core reset synchronizer, whose flip-flop sits near the clock
pin, so their earliest and latest changes lie far apart.

The views also carry no derates. Read with the block's derates counted in
the arcs, every latest change, setup and hold requirement is optimistic by
about 5%. A top that put its own 5% on the block instead would still be
optimistic at the inputs, because one derate on a setup or hold value
cannot stand for late data against an early capture clock inside the
block. That reading was worked out and not run.

4. Fix
======

Early and late views of every mode and corner, measured with the block's
derates, and the derate rule stated in each view (v02).
