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

## Status: release 1.2

Release 1.2 lets firmware see an ignored MASK write and the layout revision
(*Bussum-UMON ports and registers*, section 1.2). STATUS bit 4,
`MASK_IGN`, is set at the register edge at which a MASK write is performed
while `MASK_HOLD` is 0, whatever its byte strobes. It stays set until a
CTRL write with byte strobe 0 and bit 2, `IGN_CLR`, set is performed, and
`IGN_CLR` reads as 0. Both resets clear the flag. STATUS bits 15:12, `REV`, read 1, where releases 1.0
and 1.1 read 0. The ports and the rest of the register map are unchanged.

The change is made in metal alone on the release 1.1 layout (run e01).
`make` rebuilds r15 and e01, and `make e01-match` compares the rebuilt e01
with the release 1.1 checksums in `base/manifest_1_1.txt` before the change
starts. The change (run m01) puts 18 spare cells to work: 11 of group 06,
which lies among the register block's flip-flops, for the `MASK_IGN`
flip-flop with its set, clear and reset logic and a scan multiplexer, and
7 of group 09, 9.0 um away, for the STATUS read terms. No cell was added,
removed, resized or moved, fill included. The new wires lie on M2 to M5
with vias V1 to V4, and V5 and every layer above are those of e01. Fourteen
existing nets are tapped, each keeping its wire and gaining its new pins
from its nearest old pin. They include the two nets with wire on M6 and the
register clock leaf, which the new flip-flop joins at the clock pin of
`u_regs.class_enable[12]_reg`. The other 23 nets are routed below M6 in a
scratch copy of the area, where every other net is fixed wiring, and
spliced back shape for shape. The metal guard found cells_added,
cells_removed, cells_resized and cells_moved 0 and no net changed on V5 to
V9 (162,270 shapes compared), and sign-off's `[frozen]` passed 13 of 13.
Four whole spare groups within 40 um of the register block stay unused.

Release 1.1 added firmware-pinned way masks (CTRL bit 1, `MASK_HOLD`, and
writable `MASK[c]`) as an ECO on the release 1.0 layout (run r15), which
`make base-match` checks against the release 1.0 checksums in
`base/manifest.txt`. It added 368 cells and 476 spare cells in 28 groups,
every point of the standard-cell area within 40 um of one, and moved no
start cell (s09, s10, b07).

**SIGNOFF PASS** on the release 1.2 layout in run s13, `signoff run
--release` on the release commit 57646c3 with nothing open (32 checks, in
func, shift, capture and bist at SS, TT and FF). Its configuration,
`signoff/umon_r12.toml`, starts `[frozen]` from the release 1.1 final
database and keeps base layers (every cell, fill included), pins, pin
order, outline and the layers V5 to V9, and proves the final netlist equal
to a synthesis of the release 1.2 RTL (`equiv`) and to that RTL (`rtl`).
The first sign-off of the change (s11) failed routing, drc and lvs on the
first route and faults on the release 1.1 fault patches. The run that
recorded the figures (s12, `--record`) passed 30 checks and failed faults
once more, because a fault patch applied with an offset left a backup
file that the source copy took for its own stray output; the copy now
drops such files, and faults passed 4 of 4 in s13. Each cause and fix is
in the records m01 and s11. The target script met 14 of 14 targets on
m01, one more than before for the register clock leaf that the new
flip-flop joined. `signoff/pending` has no row.

The rebuild of the release commit from a shallow clone without history
passed in one piece in b10: `make signoff SIGNOFF_ARGS=--release
NUM_THREADS=8` on 57646c3 from an empty build folder took 142 minutes on
a 15-core machine with 48 GiB. It gave BASE MATCH and E01 MATCH for the GDS,
netlist and SPEF, the metal guard's zeros, SIGNOFF PASS with 32 checks,
targets 14 of 14, every own check, the views check and MATCH with the
committed manifest. An earlier rebuild (b08) stopped on a full disk, and
b09 ended without a result when its machine was shut down.

Release 1.1 departs from the ECO rule of the requirements, which keeps a
released design as it is and puts a change in patches with a sign-off
configuration of its own. It changed `rtl/` and `tb/` in place, kept the
release 1.0 files under `base/`, and turned the one configuration into the
ECO's. Section 13 of the project plan asked for it that way, and release
1.1 stays as it landed, since its base files rebuild r15 byte for byte.
Release 1.2 follows the rule. Its RTL, model and bench changes are patches
in `eco/`, which `scripts/r12_sources.sh` applies to a copy in
`build/umon/r12/src`, it is signed off by `signoff/umon_r12.toml`, and
`signoff/umon.toml` stays release 1.1's. The hand-off comparison of
`signoff/umon.toml` (`[[rebuilt]]`) refers to the release 1.1 set, which is
committed at release 1.1's commit, because `handoff/` now holds the
release 1.2 set.

The table gives release 1.2 against release 1.1. Both were measured by the
same command and the same target script.

| Figure | 1.1 (e01) | 1.2 (m01) | Runs |
|---|---|---|---|
| Logic cells (the command's count) | 49,470 | 49,455 | s09, s12 |
| Spare cells in use | 0 of 476 | 18 of 476 | e01, m01 |
| Cells added, removed, resized, moved (against the start) | 858, 0, 0, 0 | 0, 0, 0, 0 | s09, m01 |
| Utilization, cells and macros over the core | 54.1% | 54.1% | s09, s12 |
| Setup slack, worst (func and bist, SS) | +33.8 ps | +36.7 ps | s09, s12 |
| Hold slack, worst (shift and capture, FF) | +8.7 ps | +8.7 ps | s09, s12 |
| Setup slack into and out of the macros | 69.9 ps, 105.2 ps | 69.9 ps, 105.2 ps | e01, m01 |
| Core clock, latest sink and port registers, SS | 344.0 ps, 335.7 ps | 344.0 ps, 335.7 ps | e01, m01 |
| Register clock, latest sink and port registers, SS | 411.4 ps, 409.0 ps | 411.2 ps, 408.8 ps | e01, m01 |
| Core skew over all sinks | 48.3 ps | 48.3 ps | e01, m01 |
| Power, workload | 121.37 mW | 121.37 mW | s09, s12 |
| Static IR drop, worst rail | 1.69% | 1.69% | s09, s12 |

The register clock arrives 0.2 ps earlier at its latest sink and at the
port registers than on e01, by the same script on both databases. The
wire of `reg_clk` is the same on both, but the new wire of
`u_regs.mask_data_2_Y` runs on M2 to M4 for about 30 um under its M6
segment at y = 47.568 um, and the extraction gives that segment 0.06 fF
less capacitance (1.745 to 1.715 fF at each of its two nodes). The root
of the register tree is then 0.22 ps earlier, and every leaf but the
changed one follows (`scripts/clock_arrivals.tcl` on the b10 build's
7_final and 8_final, compared by `scripts/clock_arrivals.py`).

Each target of the specification is given below with the measured figure
and the run that gave it. Figures that rest on the abstract macro views are
estimates. The bench figures come from s11, whose bench, RTL and synthesis
are those of s12.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, every mode, SS, TT and FF, 5% OCV, 38 ps uncertainty | >= 0 at 1.25 ns | +36.7 ps (func and bist, SS) | s12 |
| Hold slack, every mode and corner, 10 ps uncertainty | >= 0 | +8.7 ps (shift and capture, FF), +9.4 ps (func, FF) | s12 |
| Setup slack into and out of every macro | >= 60 ps | 69.9 ps in, 105.2 ps out | m01 |
| Die area (frozen outline, 313.20 x 211.68 um) | 66,290 to 66,310 um2 | 66,298 um2 | m01 |
| Starting utilization (measured, outline frozen) | about 52% | 52.0% | r15 |
| SLVT share of cells | <= 32% | 2.3% | m01 |
| Core clock, latest sink, SS (mean of early and late) | <= 350 ps | 344.0 ps | m01 |
| Core clock at the port registers, SS (the neighbours balance to it) | 330 to 350 ps | 335.7 ps | m01 |
| Register clock, latest sink, SS | <= 420 ps | 411.2 ps | m01 |
| Register clock, latest sink of the leaf the change joined, SS | <= 420 ps | 410.7 ps (the new flip-flop) | m01 |
| Register clock at the port registers, SS | 400 to 420 ps | 408.8 ps | m01 |
| Core clock skew over all sinks, macros included | <= 80 ps | 48.3 ps | m01 |
| Hold buffers | < 10% of cell area | 3.9% | m01 |
| Signal routing layers | M1 to M7 | M2 to M7, the change M2 to M5 | m01 |
| Static IR drop per rail | <= 3% | 1.69% (estimate) | s12 |
| DRC | no class of error beyond a stock block's | pass (141 of 704 windows) | s12 |
| LVS | every pin on its net | pass (metal traced, no device extraction) | s12 |
| Samples per cycle, classes evenly loaded | >= 1.99 | 2.00 | s11 bench |
| One class alone | >= 0.495 | 0.50 | s11 bench |
| Sample to count, no contention | <= 10 cycles | 6 | s11 bench |
| Memory test, complete run, on the netlist | <= 20,000 cycles | 1,288 | s11 bench, gatesim |
| Scan chains | 8, lengths within 5% | 4 of 550, 4 of 551 | m01 (final netlist) |
| Coverage, lines and branches | >= 90% | 98.5%, 97.7% | s11 |
| Mutants caught, all and control | >= 85%, >= 70% | 100%, 95.0% | s11 |
| Logic cells | about 50,000 (estimate) | 49,455 | s12 |
| Liberty views against flat timing, both sides, every port | optimistic by at most 2 ps or 1% | 0.3 ps at worst | m01 views check |

The releases and their commits are listed below. Each rebuilds from its
own commit with `make signoff SIGNOFF_ARGS=--release NUM_THREADS=8`.

| Release | Commit | Layout | Rebuild from a clean checkout |
|---|---|---|---|
| 1.0 | e3a71ac | r15 | b04 (the hand-off step needs the script fix of 4cbe8b2) |
| 1.0.1 | 090ac8f | r15, new timing views | b05, 144 minutes |
| 1.1 | b91d2c0 | e01, the change on r15 | b07, 129 minutes |
| 1.2 | 57646c3 | m01, the metal change on e01 | b10, 142 minutes (b08 stopped on a full disk, b09 was cut off) |

The hand-off set is committed in `handoff/` (abstract LEF, early and late
Liberty views, stand-alone SDC a mode, scan description, pin table, spare
cell table and manifest), made by `make handoff` from the m01 layout
(`FINAL_STEM=7_final` writes the release 1.1 set). The spare cell table
gains two columns, the use and function of each spare put to work. The LEF
and the pin table equal release 1.1's byte for byte. The GDS, netlist and
SPEF are not committed; the manifest holds their checksums,
`base/manifest_1_1.txt` those of release 1.1 and `base/manifest.txt` those
of release 1.0. The chip team's note is *Bussum-UMON integration notes*,
and the release note lists the deliverables, the runs and the checks run
and not run.

In shift and capture mode OpenSTA passes no clock edge through a clock gate
whose test enable is held high, so the release 1.0 flow's test-mode hold
repair left the registers behind the gates untimed. The release 1.1 timing
rounds freed the gates' SE pins and timed all of them. The release 1.2
change has no repair round, and its new flip-flop is timed in shift mode
(m01).

The command's `clock_skew_ns` (314.7 ps in s09) is the widest spread of
register clock latency within one clock at one corner, with macro pins left
out and the divider's flip-flop counted, so it measures the divider's place
beside the clock pin and not the tree's balance. The target script's skew
over every core sink, macros included and the divider left out, is 48.3 ps.

Known weaknesses, none of them a failed check:

- Control mutant 99 (`!bist_mode` stuck at 1 in the port arbitration of
  counter bank 2) survives because the term is redundant. The control unit
  holds the count-read agent from the edge that takes a memory test request
  until the test ends, and the allocator is idle before a test starts and
  cannot start during one, so no bank sees a read request while its collar
  is in test position. No mutant of the default draw falls in the logic of
  releases 1.1 and 1.2. The planted fault
  `tests/faults/ign_clear_strobe.patch` stands in for one in release 1.2.
- The command allows 12 bench runs, all used by release 1.0, so the tests
  of releases 1.1 and 1.2 run inside existing runs and share their verdicts.
- The gate-level runs are zero-delay. The release 1.2 run leaves out an
  ignored write without strobes, a CTRL write without strobe 0, CTRL values
  0x4, 0x5 and 0x7, a memory test and same-edge cases, which the RTL bench
  covers.
- The new nets of the release 1.1 change are routed on M2 to M5, below the
  clock trunks, which would otherwise gain coupling (22 ps of register
  clock insertion in a trial).
- The release 1.1 change was not held below M6 in full. Against 6_final,
  21 nets of 7_final changed on V5 and up (new V5 vias with M6 pads), and
  13 M6 shapes of `clknet_3_3__leaf_clock_gates` went. Its new nets' wires
  lie on M2 to M5, their vias do not.
- The metal guard matches nets by name and shapes by box, not by merged
  polygons.
- The router of the scratch copy holds the new wires to the width, spacing
  and end rules of the fixed wiring but not to its convex corner spacing.
  The change's own corner check (M2 to M5, boxes and via enclosures) and
  its keep-outs stand in for it; it found the six corners of s11 and none
  after the second round, and sign-off's routing and DRC passed (s13).
- The scan capture check tells the multiplexed spare flip-flop from its
  chain input with its default seed and pattern count, and other draws may
  not. The multiplexer is recognized by its wiring in three scripts, each
  with a copy of the rule.
- `flow/views.tcl` and `flow/views_bounds.tcl` gained a `FINAL_STEM`
  setting with the release 1.1 layout as its default, so they behave as
  before when it is unset.
- The port registers arrive after the mean of all core registers, because
  only their leaves are delayed. Sign-off's port budgets count from the
  register nearest that mean, so the `axi_phase` output is the worst setup
  path.
- The bench's fault runs assume 8 engines.
- DRC ran on 141 of the 704 windows, as the command samples them. The kit
  has no LVS deck and no antenna rules (metal traced to the pins only).
- The capture test is a zero-delay simulation of one edge against the
  synthesised netlist. No ATPG tool has read the scan description, and
  capture is not offered at speed.
- The views check judges one outside load (10 fF) and ideal input edges,
  and does not judge the clock, reset, `test_mode` and `scan_en` pins.

The RTL was frozen at commit b541d83 (block specification, section 12).
The freeze was lifted for the release 1.1 change and again for the release
1.2 change, each with its change record in *Bussum-UMON ports and
registers* as its reason. Coverage (98.5% of lines, 97.7% of branches) and
mutants run in CI on the release 1.2 sources.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off function checks of the release 1.2 configuration, the flow through global placement with its own checks, and the early sign-off on the placed database |
| `make cts`, `make gds` | The base: synthesis of the release 1.0 sources, floorplan, grid, placement with scan, clock tree, routing, the timing ECO and the GDS of r15 (`6_final`) |
| `make base-match` | The base's GDS, netlist and SPEF against the release 1.0 checksums in `base/manifest.txt` |
| `make eco-gds` | The release 1.1 change on the base: fill-free start (`7_start`), patch, spares and incremental routing (`7_route`), one timing round a mode (`7_eco`), fill and GDS (`7_final`) |
| `make eco-synth` | Synthesis of the release 1.1 RTL, which the release 1.1 equivalence check compares the final netlist with |
| `make e01-match` | The rebuilt e01's GDS, netlist and SPEF against the release 1.1 checksums in `base/manifest_1_1.txt` |
| `make r12-sources`, `make r12-synth` | The release 1.2 sources, a copy of `rtl/` and `tb/` with the patches of `eco/` applied, and the synthesis of the release 1.2 RTL, which the equivalence check compares the final netlist with |
| `make r12-gds` | The release 1.2 change on e01: spare rewiring and routing plan (`8_patch`), routing below M6 in a scratch copy and splice (`8_route`), final database with the metal guard (`8_final`) and GDS |
| `make handoff` | The hand-off set of the release 1.2 layout under `build/umon/handoff`, with an early and a late Liberty view of each mode and corner (`FINAL_STEM=7_final` writes the release 1.1 set); `make handoff-update` copies the small views into `handoff/` |
| `make targets`, `make own-checks-r12`, `make views-check` | The target script on the release 1.2 layout, the release 1.2 own checks (scan shift and capture, four-state, spare cells with the reserve, gate-level run, floorplan, metal guard), and the views check (both sides of every port, a table a view) |
| `make own-checks` | The release 1.1 own checks on e01 |
| `make own-checks-r12-bad`, `make own-checks-bad`, `make views-check-bad`, `make targets-bad`, `make check-floorplan-bad` | Each own check on a bad input, which must fail |
| `make signoff` | Every stage from a clean build: the base, `make base-match`, the release 1.1 change and its synthesis, `make e01-match`, the release 1.2 change, its synthesis and sources, and the hand-off set, then `signoff run signoff/umon_r12.toml` (`SIGNOFF_ARGS=--release` for a release), the target script, the release 1.2 own checks, the views check, and `make handoff-match`, which compares the rebuilt GDS, netlist and SPEF with the committed manifest |

A release is rebuilt from a clean checkout by
`make signoff SIGNOFF_ARGS=--release NUM_THREADS=8`. Release 1.1's rebuild, base included, took 129 minutes at eight threads on a 15-core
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
| `doc/release_notes.rst` | Releases 1.0, 1.0.1, 1.1 and 1.2: deliverables, runs, checks run and not run |
| `runs/README.rst` | The table of runs and the record of each decisive run |
