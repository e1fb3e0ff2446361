==============================================
b05 Release 1.0.1 rebuild from a clean checkout
==============================================

1. Run
======

``make signoff SIGNOFF_ARGS=--release NUM_THREADS=8`` ran in a clean clone
of commit 090ac8f, the release commit of 1.0.1, beside the locked copies,
with an empty build folder. It ran in one piece, with no step by hand, and
exited 0 after 144 minutes on a 15-core machine with 48 GiB, part of the
time beside a second sign-off run and a CI run. The flow to GDS took 97
minutes, the hand-off set 10 minutes, the command 28 minutes, and the
target script, own checks, views check and manifest match the rest.

2. Result
=========

The command passed the release with nothing open, with the figures of s06
to the digit (setup +36.9 ps, hold +8.7 ps, 121.36 mW)::

    PASS  rebuilt      21 of 21 items passed, 3 s
    PASS  frozen       3 of 3 items passed, 223 s
    PASS  slack        84 of 84 items passed, 772 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS umon: 32 passed; not applicable: antenna, levels

The own checks and the views check passed::

    targets: 13 of 13 met
    check_sdc capture: pass
    PASS check_floorplan: 5466 checks
    SCAN SHIFT PASS: 8 chains, 1134 shifts at 10.0 ns
    SCAN CAPTURE PASS: 4401 flops, 2 patterns at 10.0 ns
    XCHECK PASS (rtl)
    XCHECK PASS (netlist)
    func SS: PASS (0 failures)
    capture FF: PASS (0 failures)
    VIEWS CHECK PASS

The rebuilt GDS, netlist and SPEF equal the release 1.0 manifest, and the
14 Liberty views and the other small views that ``make handoff`` wrote are
byte for byte the committed ones::

    MATCH umon.gds bd6f33a7db141883363620fa5a899221193e2143df82ca0c4f64950743485793
    MATCH umon.v ef61e70e8120dc32856b1b2c7aa68c4da99d4c6d226edd2f0df433bfcd04fb45
    MATCH umon.spef 1bfb1d1b481719e845c309a852deb425aafed2897f30f67bc428b0d794143cc7

3. Not done
===========

The bad-input runs (``make views-check-bad``, ``make own-checks-bad``) are
not part of ``make signoff``. The views check's bad inputs ran in v02, the
own checks' in c03.
