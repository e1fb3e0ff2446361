=====================================================
b06 and b07 Release 1.1 rebuild from a clean checkout
=====================================================

1. b06
======

``make signoff SIGNOFF_ARGS=--release NUM_THREADS=8`` ran in a clean
clone of commit 85956b4, beside the locked copies, from an empty build
folder. It rebuilt the base from the release 1.0 sources, and
``make base-match`` found the release 1.0 layout::

    base sources: 16 files equal release 1.0's
    BASE MATCH umon.gds bd6f33a7db141883363620fa5a899221193e2143df82ca0c4f64950743485793
    BASE MATCH umon.v ef61e70e8120dc32856b1b2c7aa68c4da99d4c6d226edd2f0df433bfcd04fb45
    BASE MATCH umon.spef 1bfb1d1b481719e845c309a852deb425aafed2897f30f67bc428b0d794143cc7

The change then ran to its GDS with the log lines of e01, and its GDS,
netlist and SPEF equal e01's byte for byte, at eight threads where e01 ran
its stages at four. The run stopped after 93 minutes at the digest of the
release 1.1 synthesis::

    /bin/sh: 1: cannot create build/umon/eco/synth.sha256.new: Directory nonexistent

The dev build had that folder from an earlier synthesis. Commit b91d2c0
creates it before the digest and changes nothing else. To find any later
fault before the second rebuild reached it, the clone was brought to that
commit and the remaining steps ran by hand on the same build folder:
``make eco-synth handoff``, ``signoff run --release``, and ``make -k
targets flow-ci own-checks views-check handoff-match``. All passed:
SIGNOFF PASS with 32 checks and nothing open, targets 13 of 13, the scan,
four-state, spare, gate-level mask, floorplan and views checks, and MATCH
for the GDS, netlist and SPEF of the committed manifest.

2. b07
======

``make signoff SIGNOFF_ARGS=--release NUM_THREADS=8`` ran in a clean
clone of the release commit b91d2c0, beside the locked copies, from an
empty build folder, in one piece with no step by hand. It exited 0 after
129 minutes on the 15-core machine with 48 GiB, with no other run beside
it for most of its time::

    base sources: 16 files equal release 1.0's
    BASE MATCH umon.gds bd6f33a7db141883363620fa5a899221193e2143df82ca0c4f64950743485793
    BASE MATCH umon.v ef61e70e8120dc32856b1b2c7aa68c4da99d4c6d226edd2f0df433bfcd04fb45
    BASE MATCH umon.spef 1bfb1d1b481719e845c309a852deb425aafed2897f30f67bc428b0d794143cc7
    PASS  rebuilt      22 of 22 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  frozen       4 of 4 items passed, 202 s
    PASS  rtl          6 of 6 items passed, 533 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS umon: 32 passed; not applicable: antenna, levels
    targets: 13 of 13 met
    SCAN SHIFT PASS: 8 chains, 1134 shifts at 10.0 ns
    SCAN CAPTURE PASS: 4403 flops, 2 patterns at 10.0 ns
    SPARES PASS: 10 items
    GATESIM MASK PASS: 82 checks
    VIEWS CHECK PASS
    MATCH umon.gds 1ccfd3b961811461a821634d34d978e2263e20fb12a78754f1dcec6d08124c06
    MATCH umon.v a131397077810bb7a5bdf583b41e6097b242cdda04bd3f79b1d1c73f0d30d118
    MATCH umon.spef d915513424018928ea901404bc1bf7f927c716e59eeb9f2c753980add1dba1da

The four-state checks of the RTL and the 1.1 synthesis, the constraint,
layout and floorplan checks (on the placed and on the final database)
passed as well. The committed views were rebuilt (22 of 22), and the
figures equal those of s09 within the record's 2%.

3. Not checked
==============

As in s09. The run does not repeat the bad-input checks
(``make own-checks-bad``, ``make views-check-bad``), which ran in the dev
build on e01 and each failed as it must.
