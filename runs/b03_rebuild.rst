====================================
b03 Rebuild of r15 from a checkout
====================================

1. Run
======

``make gds handoff HANDOFF_RUN=b03`` ran at six threads in a clean clone of
commit 66fc857, the commit whose views and manifest hold r15, followed by
``make handoff-match``. It took 100 minutes beside other runs on the same
machine. No step was by hand.

2. Result
=========

The tree stage printed the same aims, steps and clock report as r15, and
the ECO the same lines. The rebuilt GDS, netlist and SPEF equal the
checksums of the committed manifest::

    MATCH umon.gds bd6f33a7db141883363620fa5a899221193e2143df82ca0c4f64950743485793
    MATCH umon.v ef61e70e8120dc32856b1b2c7aa68c4da99d4c6d226edd2f0df433bfcd04fb45
    MATCH umon.spef 1bfb1d1b481719e845c309a852deb425aafed2897f30f67bc428b0d794143cc7

Each of the 14 small views that ``make handoff`` wrote equals its
committed copy in ``handoff/`` byte for byte, so the layout and its views
rebuild exactly from the repository.

3. Not run
==========

This run built and compared files only. The sign-off command and the own
checks ran on the same layout in s06, s07 and c03, and on a second rebuild
in b04.
