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

## Status: release 1.0.1

Release 1.0.1 is the layout of run r15, unchanged from release 1.0 (flow
of commit e3a71ac), with new timing views. Each mode and corner now has an
early and a late Liberty view: the early view gives the earliest change of
every output for hold at the chip top, the late view the latest for setup,
and both give every input's setup and hold requirement. Their arcs carry
the block's derates, and the top sets none on the block. Release 1.0 gave
one clock-to-output arc, the latest, which a top also read for hold. The
views check now judges both sides of every port against flat timing: it
fails on the release 1.0 views (v01, by up to 254.8 ps at `smp0_ready`)
and passes on the new ones (v02, worst optimism 0.3 ps against a
tolerance of 2 ps or 1%). The RTL, constraints and flow are release 1.0's,
and the rebuilt GDS, netlist and SPEF equal the release 1.0 manifest.
The view figures come from the views that commit a94eded wrote from a
rebuild of r15 (runs v01 and v02). The release commit is 090ac8f.
`signoff run --release` passed on its files with nothing open and the
figures of s06 (s08), and `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of it passed in one piece (b05).

Release 1.0 reached **SIGNOFF PASS** in run s06 (31 checks passed, in the
four modes func, shift, capture and bist at SS, TT and FF), with the outline
and pins frozen and judged by the command, and every committed hand-off view
equal to the one rebuilt. The release run `signoff run --release` on the
same files (s07) passed as well, with nothing open (32 checks, the record
included). The project's own target script met all 13 of its targets on
r15, every sink of both clock trees under its cap included, and the own
scan shift and capture, four-state, floorplan, constraint and views checks
passed (c03). `signoff/pending` has no row. The table below gives each
target of the specification against the measured figure and the run that
gave it. Figures that rest on the abstract macro views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, every mode, SS, TT and FF, 5% OCV, 38 ps uncertainty | >= 0 at 1.25 ns | +36.9 ps (func and bist, SS) | s06 |
| Hold slack, every mode and corner, 10 ps uncertainty | >= 0 | +8.7 ps (shift and capture, FF), +9.4 ps (func, FF) | s06 |
| Setup slack into and out of every macro | >= 60 ps | 69.9 ps in, 105.2 ps out | r15 |
| Die area (frozen outline, 313.20 x 211.68 um) | 66,290 to 66,310 um2 | 66,298 um2 | s06 |
| Starting utilization (measured, outline frozen) | about 52% | 52.0% | r15 |
| SLVT share of cells | <= 32% | 2.3% | r15 |
| Core clock, latest sink, SS (mean of early and late) | <= 350 ps | 343.1 ps (a tag macro of engine 3) | r15 |
| Core clock at the port registers, SS (the neighbours balance to it) | 330 to 350 ps | 335.2 ps | r15 |
| Register clock, latest sink, SS | <= 420 ps | 409.2 ps | r15 |
| Register clock at the port registers, SS | 400 to 420 ps | 406.9 ps | r15 |
| Core clock skew over all sinks, macros included | <= 80 ps | 47.9 ps | r15 |
| Hold buffers | < 10% of cell area | 3.9% | r15 |
| Signal routing layers | M1 to M7 | M2 to M7 | s06, r15 |
| Static IR drop per rail | <= 3% | 1.69% (estimate) | s06 |
| DRC | no class of error beyond a stock block's | pass (141 of 704 windows) | s06 |
| LVS | every pin on its net | pass (metal traced, no device extraction) | s06 |
| Samples per cycle, classes evenly loaded | >= 1.99 | 2.00 | s06 bench |
| One class alone | >= 0.495 | 0.50 | s06 bench |
| Sample to count, no contention | <= 10 cycles | 6 | s06 bench |
| Memory test, complete run, on the netlist | <= 20,000 cycles | 1,288 | s06 bench, gatesim |
| Scan chains | 8, lengths within 5% | 7 of 550, 1 of 551 | c03 (final netlist) |
| Coverage, lines and branches | >= 90% | 98.4%, 97.6% | s06 |
| Mutants caught, all and control | >= 85%, >= 70% | 100%, 95.0% | s06 |
| Logic cells | about 50,000 (estimate) | 48,977 | s06 |
| Liberty views against flat timing, both sides, every port | optimistic by at most 2 ps or 1% | 0.3 ps at worst | v02 |

The hand-off set is committed in `handoff/` (abstract LEF, early and late
Liberty views, stand-alone SDC a mode, scan description, pin table and
manifest), made by `make handoff` from the r15 layout. The GDS, netlist and SPEF are not
committed; the manifest holds their checksums. The chip team's note is
*Bussum-UMON integration notes*, and the release note lists the
deliverables, the runs and the checks run and not run.

The flow's last hold figure and the command's now agree in functional
mode: `flow/final.tcl` read +10.1 ps at FF on r15 and s06 +9.4 ps. On r14
the ECO had read 10.1 ps against the command's 2.3 ps, because the macro
margin's setup uncertainty on the macro clock pins replaced their hold
uncertainty. In shift and capture mode the flow read +10.2 ps and s06
+8.7 ps; see the weaknesses.

The command's `clock_skew_ns` (313.1 ps in s06, 349.3 ps in s05) is the
widest spread of register clock latency within one clock at one corner,
each latency midway between early and late arrival, with macro pins left
out and the divider's flip-flop counted. It is set by the divider's
flip-flop beside the clock pin (29.3 ps at SS) against the latest core
register (342.4 ps, a way mask register), from the `sink` lines of the
run's functional SS timing, so it measures the divider's place and not the
tree's balance. The target script's skew over every core sink, macros
included and the divider left out, is 47.9 ps.

Known weaknesses, none of them a failed check:

- Control mutant 99 (`!bist_mode` stuck at 1 in the port arbitration of
  counter bank 2) survives because the term is redundant. The control unit
  holds the count-read agent from the edge that takes a memory test request
  until the test ends, and the allocator is idle before a test starts and
  cannot start during one, so no bank sees a read request while its collar
  is in test position. The bist run reads a count on every bank during a
  test and checks that the read is held and returns zero.
- In shift and capture mode OpenSTA in the flow passes no clock edge
  through the clock gates, whose SE pin is then held high, so the 1,216
  registers behind them are untimed in the flow's test-mode hold repair.
  The command times them: +8.7 ps against the flow's +10.2 ps.
- The Liberty views carry one clock-to-output arc for each output, the
  latest, which a top also reads for hold. The earliest change comes a
  median 11.0 ps sooner, and up to 132.5 ps sooner at `smp0_ready` (views
  check on r15). The views carry no derates, and the AXI4-Lite ports are
  timed against `clk` with two core cycles for setup.
- The port registers arrive 20.3 ps after the mean of all core registers
  (r15), because only their leaves are delayed. Sign-off's port budgets
  count from the register nearest that mean, so the `axi_phase` output,
  whose flip-flop now launches later, is the worst setup path (+36.9 ps).
- The tree stage aims through the estimate's offset from the extraction,
  measured at 40.1 to 50.9 ps on earlier trees. The far-branch upsizing in
  the tree stage had nothing to do on r15 and is untried on a layout.
- The bench's fault runs assume 8 engines.
- RTL simulation derives the register clock from a flip-flop, so
  cross-domain latencies differ from the delayed netlist by one register
  cycle; the handshakes hold.
- DRC ran on 141 of the 704 windows, as the command samples them. The kit
  has no LVS deck and no antenna rules (metal traced to the pins only).
- The capture test is a zero-delay simulation of one edge against the
  synthesised netlist. No ATPG tool has read the scan description, and
  capture is not offered at speed.

The RTL is frozen at commit b541d83 (block specification, section 12).
Coverage (98.4% of lines, 97.6% of branches) and mutants run in CI.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off function checks, the flow through global placement with its own checks, and the early sign-off on the placed database |
| `make cts` | Synthesis, floorplan, grid, placement with scan, clock tree |
| `make gds` | The rest of the flow to GDS, with the ECO stage |
| `make handoff` | The hand-off set of the final layout under `build/umon/handoff`, with an early and a late Liberty view of each mode and corner; `make handoff-update` copies the small views into `handoff/` |
| `make targets`, `make own-checks`, `make views-check` | The target script, the scan shift and capture and four-state checks, and the views check (both sides of every port, a table a view) |
| `make signoff` | Every stage from a clean build to GDS and the hand-off set, then `signoff run` (`SIGNOFF_ARGS=--release` for a release), the target script, the own checks, the views check, and `make handoff-match`, which compares the rebuilt GDS, netlist and SPEF with the committed manifest |

A release is rebuilt from a clean checkout by
`make signoff SIGNOFF_ARGS=--release NUM_THREADS=8`. Release 1.0.1's
rebuild took 144 minutes at eight threads on a 15-core machine with 48 GiB
(b05, partly beside other runs), of which 97 minutes went to the flow to
GDS. Release 1.0's took 222 minutes on the same kind of machine.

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
| `doc/release_notes.rst` | Releases 1.0 and 1.0.1: deliverables, runs, checks run and not run |
| `runs/README.rst` | The table of runs and the record of each decisive run |
