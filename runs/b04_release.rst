==========================================
b04 Release rebuild from a clean checkout
==========================================

1. Run
======

``make signoff SIGNOFF_ARGS=--release`` ran at eight threads in a clean
clone of commit e3a71ac, beside the locked copies. It rebuilt the layout
from an empty build folder to GDS and then stopped in ``make handoff``,
whose script refused the empty run name that ``make signoff`` passed::

    scripts/handoff.sh: line 23: 2: parameter null or not set

The script was fixed in commit 4cbe8b2, which changes nothing else, and
the clone was brought to that commit. The remaining steps of
``make signoff`` then ran by hand on the same build folder, without
rebuilding any stage: ``make handoff HANDOFF_RUN=b04``,
``signoff run signoff/umon.toml --release --out build/signoff/umon``, and
``make -k targets flow-ci own-checks views-check handoff-match``. The flow
took about 105 minutes beside other runs, the command 14 minutes.

2. Result
=========

The command passed the release with nothing open, with the figures of s06
to the digit::

    PASS  rebuilt      14 of 14 items passed, 2 s
    PASS  frozen       3 of 3 items passed, 188 s
    PASS  slack        84 of 84 items passed, 828 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS umon: 32 passed; not applicable: antenna, levels

The own checks passed as on r15::

    targets: 13 of 13 met
    check_sdc capture: pass
    PASS check_floorplan: 5466 checks
    SCAN SHIFT PASS: 8 chains, 1134 shifts at 10.0 ns
    SCAN CAPTURE PASS: 4401 flops, 2 patterns at 10.0 ns
    XCHECK PASS (rtl)
    XCHECK PASS (netlist)
    VIEWS CHECK PASS

The rebuilt GDS, netlist and SPEF equal the committed manifest::

    MATCH umon.gds bd6f33a7db141883363620fa5a899221193e2143df82ca0c4f64950743485793
    MATCH umon.v ef61e70e8120dc32856b1b2c7aa68c4da99d4c6d226edd2f0df433bfcd04fb45
    MATCH umon.spef 1bfb1d1b481719e845c309a852deb425aafed2897f30f67bc428b0d794143cc7

3. Not done
===========

``make signoff`` did not run in one piece, as said above. The bad-input
runs of the own checks (``make own-checks-bad``, ``make views-check-bad``)
ran on r15 (c03), not here.
