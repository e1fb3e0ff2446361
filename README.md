# Bussum-UMON

Bussum-UMON is the cache-partitioning utility monitor of one core cluster.
It takes sampled last-level cache accesses from the cluster's 16 slices on
two sample ports, keeps a sampled shadow tag directory with LRU stack
positions for each of 16 service classes, counts hits by stack position,
and at each interval end runs a lookahead greedy allocation that drives
sixteen 16-bit way masks back to the slices. Firmware sets the interval and
the counted classes and reads the curves over AXI4-Lite. The block is flat
in ASAP7 at 800 MHz, with 16 `fakeram7_64x256` tag macros, 4
`fakeregfile_128x64` counter macros and about 49,000 logic cells at 8
engines.

![Routed layout](runs/umon_route.png)

## Status: release 1.1

Release 1.1 adds firmware-pinned way masks (*Bussum-UMON ports and
registers*, section 1.1). CTRL bit 1, `MASK_HOLD`, keeps every allocation
off the way masks while the block goes on counting and allocating, and
`MASK[c]` can be written while it is set. Both resets clear the hold, and
writes during the initialization sweep are performed. The ports and the
rest of the register map are unchanged.

The change is an ECO on the released layout (run r15). `make` first
rebuilds r15 from the release 1.0 sources, of which the three changed RTL
files are kept under `base/rtl`, and `make base-match` compares the
rebuilt GDS, netlist and SPEF with the release 1.0 checksums in
`base/manifest.txt`. The change (run e01) starts from the base's final
database with only its fill removed, which is also the start of the
command's frozen check. It adds 368 cells at their loads, joins the two new
registers to the nearest scan chains on existing clock leaves, and places
476 spare cells in 28 groups, every point of the standard-cell area within
40 um of one (37.37 um at worst). No start cell moved, changed size or was
removed (s09: cells_moved 0, cells_resized 0, cells_removed 0). The final
netlist is proved equal to a synthesis of the release 1.1 RTL (`equiv`)
and to the RTL (`rtl`), and a gate-level run on it pins, writes and holds a
mask through an interval end (82 checks).

**SIGNOFF PASS** on the release 1.1 layout in run s09 (31 checks, in func,
shift, capture and bist at SS, TT and FF), with `[frozen]` keeping
placement, pins, pin order and outline, and the figures recorded.
`signoff run --release` passed on the release files with nothing open
(s10), and `make signoff SIGNOFF_ARGS=--release` from a clean checkout of
the release commit, base rebuild included, passed in one piece (b07). The project's target
script met 13 of 13 targets on e01. `signoff/pending` has no row.

The table gives release 1.1 against release 1.0.1. Both were measured by
the same command and the same target script.

| Figure | 1.0.1 (r15) | 1.1 (e01) | Runs |
|---|---|---|---|
| Logic cells (the command's count) | 48,977 | 49,470 | s08, s09 |
| Cells added to r15 (change, its buffers, spares) | | 858 | s09 |
| Spare cells | 0 | 476 (78.0 um2, 1.1% of the logic cell area) | e01 |
| Utilization, cells and macros over the core | 53.9% | 54.1% | s08, s09 |
| Setup slack, worst (func and bist, SS) | +36.9 ps | +33.8 ps | s08, s09 |
| Hold slack, worst (shift and capture, FF) | +8.7 ps | +8.7 ps | s08, s09 |
| Setup slack into and out of the macros | 69.9 ps, 105.2 ps | 69.9 ps, 105.2 ps | r15, e01 |
| Core clock, latest sink and port registers, SS | 343.1 ps, 335.2 ps | 344.0 ps, 335.7 ps | r15, e01 |
| Register clock, latest sink and port registers, SS | 409.2 ps, 406.9 ps | 411.4 ps, 409.0 ps | r15, e01 |
| Core skew over all sinks | 47.9 ps | 48.3 ps | r15, e01 |
| Power, workload | 121.36 mW | 121.37 mW | s08, s09 |
| Static IR drop, worst rail | 1.69% | 1.69% | s08, s09 |

Utilization stays above the starting 52.0% because the clock tree, the
scan repair and the hold buffers of the base add 1.9 points after
synthesis, and the change and the spares add 0.2 points more in the frozen
outline. The worst setup path is the `axi_phase` output, as in release
1.0. It lost 3.1 ps because its budget counts from the core register
nearest the mean clock arrival, which the change moved from
`u_steer.g_queue[5].entries[109]_reg` to `g_bank[3].u_bank.flags[0][21]_reg`
(s08 and s09 constraints as read by the command).

Each target of the specification is given below with the measured figure
and the run that gave it. Figures that rest on the abstract macro views are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, every mode, SS, TT and FF, 5% OCV, 38 ps uncertainty | >= 0 at 1.25 ns | +33.8 ps (func and bist, SS) | s09 |
| Hold slack, every mode and corner, 10 ps uncertainty | >= 0 | +8.7 ps (shift and capture, FF), +9.4 ps (func, FF) | s09 |
| Setup slack into and out of every macro | >= 60 ps | 69.9 ps in, 105.2 ps out | e01 |
| Die area (frozen outline, 313.20 x 211.68 um) | 66,290 to 66,310 um2 | 66,298 um2 | s09 |
| Starting utilization (measured, outline frozen) | about 52% | 52.0% | r15 |
| SLVT share of cells | <= 32% | 2.3% | e01 |
| Core clock, latest sink, SS (mean of early and late) | <= 350 ps | 344.0 ps | e01 |
| Core clock at the port registers, SS (the neighbours balance to it) | 330 to 350 ps | 335.7 ps | e01 |
| Register clock, latest sink, SS | <= 420 ps | 411.4 ps | e01 |
| Register clock at the port registers, SS | 400 to 420 ps | 409.0 ps | e01 |
| Core clock skew over all sinks, macros included | <= 80 ps | 48.3 ps | e01 |
| Hold buffers | < 10% of cell area | 3.9% | e01 |
| Signal routing layers | M1 to M7 | M2 to M7 | s09, e01 |
| Static IR drop per rail | <= 3% | 1.69% (estimate) | s09 |
| DRC | no class of error beyond a stock block's | pass (141 of 704 windows) | s09 |
| LVS | every pin on its net | pass (metal traced, no device extraction) | s09 |
| Samples per cycle, classes evenly loaded | >= 1.99 | 2.00 | s09 bench |
| One class alone | >= 0.495 | 0.50 | s09 bench |
| Sample to count, no contention | <= 10 cycles | 6 | s09 bench |
| Memory test, complete run, on the netlist | <= 20,000 cycles | 1,288 | s09 bench, gatesim |
| Scan chains | 8, lengths within 5% | 5 of 550, 3 of 551 | e01 (final netlist) |
| Coverage, lines and branches | >= 90% | 98.5%, 97.7% | s09 |
| Mutants caught, all and control | >= 85%, >= 70% | 100%, 95.0% | s09 |
| Logic cells | about 50,000 (estimate) | 49,470 | s09 |
| Liberty views against flat timing, both sides, every port | optimistic by at most 2 ps or 1% | 0.3 ps at worst | e01 views check |

The releases and their commits are listed below. Each rebuilds from its
own commit with `make signoff SIGNOFF_ARGS=--release NUM_THREADS=8`.

| Release | Commit | Layout | Rebuild from a clean checkout |
|---|---|---|---|
| 1.0 | e3a71ac | r15 | b04 (the hand-off step needs the script fix of 4cbe8b2) |
| 1.0.1 | 090ac8f | r15, new timing views | b05, 144 minutes |
| 1.1 | b91d2c0 | e01, the change on r15 | b07, 129 minutes |

The hand-off set is committed in `handoff/` (abstract LEF, early and late
Liberty views, stand-alone SDC a mode, scan description, pin table, spare
cell table and manifest), made by `make handoff` from the e01 layout. The
LEF and the pin table equal release 1.0.1's byte for byte. The GDS,
netlist and SPEF are not committed; the manifest holds their checksums, and
`base/manifest.txt` those of release 1.0. The chip team's note is
*Bussum-UMON integration notes*, and the release note lists the
deliverables, the runs and the checks run and not run.

In shift and capture mode OpenSTA passes no clock edge through a clock gate
whose test enable is held high, so the flow's test-mode hold repair of
release 1.0 left the 1,216 registers behind the gates untimed. The ECO's
timing rounds hold `test_mode` on every load but the gates' SE pins, which
are then free, and time all of them (e01: 1,219 untimed scan flip-flops
with the mode's constraints, 0 in the repair session). The base flow keeps
the release 1.0 stages unchanged, since its rebuild must equal release 1.0.

The command's `clock_skew_ns` (314.7 ps in s09, 313.1 ps in s06) is the
widest spread of register clock latency within one clock at one corner,
with macro pins left out and the divider's flip-flop counted, so it
measures the divider's place beside the clock pin and not the tree's
balance. The target script's skew over every core sink, macros included
and the divider left out, is 48.3 ps.

Known weaknesses, none of them a failed check:

- Control mutant 99 (`!bist_mode` stuck at 1 in the port arbitration of
  counter bank 2) survives because the term is redundant. The control unit
  holds the count-read agent from the edge that takes a memory test request
  until the test ends, and the allocator is idle before a test starts and
  cannot start during one, so no bank sees a read request while its collar
  is in test position. No mutant of the default draw falls in the release
  1.1 logic; a draw with seed 2 placed one there and it was caught.
- The command allows 12 bench runs, all used by release 1.0, so the four
  tests of release 1.1 run after `axi` in its run and share its verdict.
- A core reset asserted between a MASK write's register edge and the core
  edge that loads it shows the written mask for one core cycle before the
  masks turn to all ones. The bench accepts that.
- The gate-level mask run is a zero-delay simulation with no samples, so
  the hold is seen against an all-ones allocation only. The exact edge of a
  written mask is checked exactly in the RTL bench and within its window on
  the netlist.
- The new nets of the change are routed on M2 to M5, below the clock
  trunks, which would otherwise gain coupling (22 ps of register clock
  insertion in a trial).
- The spare stage's own "no start cell moved" guard has not been seen
  failing; the command's frozen check covers it. The spares' tie nets are
  not dont_touch, so a later repair could buffer them, which the spare
  check would fail.
- The port registers arrive after the mean of all core registers, because
  only their leaves are delayed. Sign-off's port budgets count from the
  register nearest that mean, so the `axi_phase` output is the worst setup
  path (+33.8 ps).
- The bench's fault runs assume 8 engines.
- RTL simulation derives the register clock from a flip-flop, so
  cross-domain latencies differ from the delayed netlist by one register
  cycle; the handshakes hold.
- DRC ran on 141 of the 704 windows, as the command samples them. The kit
  has no LVS deck and no antenna rules (metal traced to the pins only).
- The capture test is a zero-delay simulation of one edge against the
  synthesised netlist. No ATPG tool has read the scan description, and
  capture is not offered at speed.
- The views check judges one outside load (10 fF) and ideal input edges,
  and does not judge the clock, reset, `test_mode` and `scan_en` pins.

The RTL was frozen at commit b541d83 (block specification, section 12).
The freeze was lifted for the release 1.1 change alone, with the change
record of *Bussum-UMON ports and registers* as its reason. Coverage (98.5%
of lines, 97.7% of branches) and mutants run in CI.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off function checks, the flow through global placement with its own checks, and the early sign-off on the placed database |
| `make cts`, `make gds` | The base: synthesis of the release 1.0 sources, floorplan, grid, placement with scan, clock tree, routing, the timing ECO and the GDS of r15 (`6_final`) |
| `make base-match` | The base's GDS, netlist and SPEF against the release 1.0 checksums in `base/manifest.txt` |
| `make eco-gds` | The release 1.1 change on the base: fill-free start (`7_start`), patch, spares and incremental routing (`7_route`), one timing round a mode (`7_eco`), fill and GDS (`7_final`) |
| `make eco-synth` | Synthesis of the release 1.1 RTL, which the equivalence check compares the final netlist with |
| `make handoff` | The hand-off set of the release 1.1 layout under `build/umon/handoff`, with an early and a late Liberty view of each mode and corner; `make handoff-update` copies the small views into `handoff/` |
| `make targets`, `make own-checks`, `make views-check` | The target script, the scan shift and capture, four-state, spare cell, floorplan and gate-level mask checks, and the views check (both sides of every port, a table a view) |
| `make own-checks-bad`, `make views-check-bad`, `make targets-bad`, `make check-floorplan-bad` | Each own check on a bad input, which must fail |
| `make signoff` | Every stage from a clean build: the base, `make base-match`, the change, its synthesis and the hand-off set, then `signoff run` (`SIGNOFF_ARGS=--release` for a release), the target script, the own checks, the views check, and `make handoff-match`, which compares the rebuilt GDS, netlist and SPEF with the committed manifest |

A release is rebuilt from a clean checkout by
`make signoff SIGNOFF_ARGS=--release NUM_THREADS=8`. Release 1.1's
rebuild, base included, took 129 minutes at eight threads on a 15-core
machine with 48 GiB (b07, partly beside other runs). Release 1.0.1's took
144 minutes (b05) and release 1.0's 222 minutes on the same kind of
machine.

Required tools: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, GNU make, Python 3, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and `signoff`, the project's sign-off
command, which judges every result. Only its verdict SIGNOFF PASS counts as
signed off.

## Documents

| Document | Contents |
|---|---|
| `doc/umon_spec.rst` | Block specification: units, pipeline, memories, clocks, resets, budgets, floorplan, clock tree, grid, test |
| `doc/interface.rst` | Ports, registers, counting, allocation and memory test as seen at the ports |
| `doc/design_review.rst` | Findings of the plan reviews, their fixes and tests |
| `doc/integration.rst` | Integration notes: hand-off set, placement, clock, resets, BIST and scan use |
| `doc/release_notes.rst` | Releases 1.0, 1.0.1 and 1.1: deliverables, runs, checks run and not run |
| `runs/README.rst` | The table of runs and the record of each decisive run |
