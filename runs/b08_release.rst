====================================================
b08 to b10 Release 1.2 rebuild from a clean checkout
====================================================

1. b08
======

``make signoff SIGNOFF_ARGS=--release NUM_THREADS=8`` ran in a shallow
clone of the release commit 57646c3, which holds no git history, from an
empty build folder, on the 15-core machine with 48 GiB, beside other runs.
It rebuilt r15 from the release 1.0 sources and e01 from the release 1.1
sources, and both matched their checksums::

    base sources: 16 files equal release 1.0's
    BASE MATCH umon.gds bd6f33a7db141883363620fa5a899221193e2143df82ca0c4f64950743485793
    BASE MATCH umon.v ef61e70e8120dc32856b1b2c7aa68c4da99d4c6d226edd2f0df433bfcd04fb45
    BASE MATCH umon.spef 1bfb1d1b481719e845c309a852deb425aafed2897f30f67bc428b0d794143cc7
    E01 MATCH umon.gds 1ccfd3b961811461a821634d34d978e2263e20fb12a78754f1dcec6d08124c06
    E01 MATCH umon.v a131397077810bb7a5bdf583b41e6097b242cdda04bd3f79b1d1c73f0d30d118
    E01 MATCH umon.spef d915513424018928ea901404bc1bf7f927c716e59eeb9f2c753980add1dba1da

After 90 minutes the release 1.2 patch stage stopped while writing its
database, because the machine's disk was full::

    r12 patch: 18 spares used
    Error: close for build/umon/8_patch.odb failed: basic_ios::clear: iostream error

The disk held the build folders of the release 1.0 to 1.1 rebuilds, the
development runs of this release and its sign-off runs. Those were
removed, which left 89 GB free. The fault is the machine's and not the
project's, but the rebuild did not pass in one piece, so a second one
(b09) started from a new clone.

To find any later fault, the remaining steps of ``make signoff`` ran on
the same build folder, in the order of the Makefile, in 41 minutes:
``make r12-gds r12-synth r12-sources``, ``make handoff``, ``signoff run
signoff/umon_r12.toml --release``, and ``make -k targets flow-ci
own-checks-r12 views-check handoff-match``. Every step passed::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_changed 0
    GUARD PASS
    PASS  frozen       13 of 13 items passed, 208 s
    PASS  faults       4 of 4 items passed, 82 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS umon_r12: 32 passed; not applicable: antenna, levels
    targets: 14 of 14 met
    SCAN SHIFT PASS: 8 chains, 1134 shifts at 10.0 ns
    SCAN CAPTURE PASS: 4404 flops, 2 patterns at 10.0 ns
    SPARES PASS: 13 items
    GATESIM PASS: 111 checks on build/umon/8_final.v in 33 s
    PASS check_floorplan: 5469 checks
    VIEWS CHECK PASS
    MATCH umon.gds 54f3583f68cbd804c5e8933445f2a1eb8c39580969779ceae1d1eeb1bce1f93e
    MATCH umon.v 0af5d91a74b8d23fc2c309f57beb09853d2bdfdc55259b325db494eb0734bbf6
    MATCH umon.spef 6d75ecc5341835f2549834f2c3158572003e4d1447a6ca11bc87de5fd94d2dd9

The rebuilt m01 equals the committed hand-off set byte for byte, the small
views included. The target script gave the register clock leaf of the new
flip-flop 13 sinks from 408.7 to 410.7 ps, the new sink at 410.7 ps, and a
register clock skew over all sinks of 7.3 ps. The views check's worst
optimism was 0.3 ps.

2. b09
======

``make signoff SIGNOFF_ARGS=--release NUM_THREADS=8`` ran in a second
shallow clone of 57646c3 from an empty build folder. The machine was shut
down while it ran, and it left no result.

3. b10
======

The same command ran in a third shallow clone of 57646c3 (``git fetch
--depth 1`` of the full commit, no history) from an empty build folder
under /var/cache, on a new 15-core machine with 48 GiB, beside only a CI
run of seven minutes. It passed in one piece in 8,513 s (142 minutes)
and exited 0::

    BASE MATCH umon.gds bd6f33a7db141883363620fa5a899221193e2143df82ca0c4f64950743485793
    E01 MATCH umon.gds 1ccfd3b961811461a821634d34d978e2263e20fb12a78754f1dcec6d08124c06
    r12 patch: 18 spares used
    r12 route: 0 corner spacing misses against held wires
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_changed 0
    GUARD PASS
    PASS  frozen       13 of 13 items passed, 232 s
    SIGNOFF PASS umon_r12: 32 passed; not applicable: antenna, levels
    targets: 14 of 14 met
    SCAN SHIFT PASS: 8 chains, 1134 shifts at 10.0 ns
    SCAN CAPTURE PASS: 4404 flops, 2 patterns at 10.0 ns
    SPARES PASS: 13 items
    GATESIM PASS: 111 checks on build/umon/8_final.v in 52 s
    VIEWS CHECK PASS
    MATCH umon.gds 54f3583f68cbd804c5e8933445f2a1eb8c39580969779ceae1d1eeb1bce1f93e
    MATCH umon.v 0af5d91a74b8d23fc2c309f57beb09853d2bdfdc55259b325db494eb0734bbf6
    MATCH umon.spef 6d75ecc5341835f2549834f2c3158572003e4d1447a6ca11bc87de5fd94d2dd9

The netlist and SPEF of r15 and e01 matched as well (three lines each).
The figures of the sign-off run equal s12's and the targets m01's.
