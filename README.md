# Bussum-UMON

Bussum-UMON is the cache-partitioning utility monitor of one core cluster.
It takes sampled last-level cache accesses from the cluster's 16 slices on
two sample ports, keeps a sampled shadow tag directory with LRU stack
positions for each of 16 service classes, counts hits by stack position,
and at each interval end runs a lookahead greedy allocation that drives
sixteen 16-bit way masks back to the slices. Firmware sets the interval and
the counted classes and reads the curves over AXI4-Lite. The block is flat
in ASAP7 at 800 MHz, with 16 `fakeram7_64x256` tag macros, 4
`fakeregfile_128x64` counter macros and about 49,600 logic cells at 8
engines.

![Routed layout](runs/umon_route.png)

## Status: release 1.3

Release 1.3 mends three faults where the register block meets the core
domain and is laid out anew from its RTL (run r16). The ports, the register
map and the rules of *Bussum-UMON ports and registers* are those of release
1.2, with the rules that the faults broke now met in the RTL and in the
netlist. STATUS.REV still reads 1.

- A register reset reached the registers one register edge after the
  AXI4-Lite ready and valid outputs fell, so a MASK, CTRL or INTERVAL write
  performed at that edge still acted in the core for one register cycle,
  and the core kept the old CLASS_EN and MASK_HOLD for that cycle.
  Everything the register block drives into the core (INTERVAL, CLASS_EN,
  MASK_HOLD, the memory test request, the mask write and the count
  request) is now gated by `reg_live`, so the core sees the default values
  and no write from the edge at which the outputs fall.
- The count-read agent in the core domain is reset by the core reset alone,
  so it finished a count read that a register reset had dropped, and the
  next count read took that answer as its own. A new count read now waits
  until the agent is idle and its acknowledge is low.
- The register clock was the divider flip-flop's output, so in zero-delay
  simulation the register flip-flops sampled core values from after a
  shared edge, one register edge ahead of the netlist. The register clock
  is now `clk` through a kit clock gate that opens on every other edge,
  with the gate's test enable as the test-mode bypass, and it is high for
  the first half of that core cycle. Both clocks rise in the same
  simulation step, so the RTL crosses between them as the netlist and the
  silicon do. The memory test request of the register block is one
  register cycle long, and the core takes it at its rising edge and judges
  it there against its own busy flag, so a CTRL.BIST_START write performed
  at the edge at which `bist_done` rises starts the next test.

Three bench tests check the mends. Each fails on the release 1.2 RTL and
passes on the release 1.3 RTL, and sign-off's gate-level check runs them on
the synthesised and the final netlist (24 of 24 items in s15).

| Test (bench run) | Rule | On the release 1.2 RTL |
|---|---|---|
| `reg_reset_write` (reg_reset) | A MASK, CTRL or INTERVAL write performed at the edge of a register reset has no effect in the core, samples transferred after it are judged by the default CLASS_EN, and an allocation two core edges later loads its masks | 11 errors, for example "MASK write dropped by the register reset ... changed way_mask ... class 6 0x9234 (expected 0xffff)" |
| `count_reset` (reg_reset) | The first count read after a register reset that dropped a waiting count read returns its own count | all six one-cycle trials fail, for example "returned 87, expected 0" |
| `bist_boundary` (bist) | A request taken at or before the edge at which `bist_done` rises is ignored and one taken later starts a test, and BIST_STAT and STATUS reads captured at that edge show the values from before it | the read checks fail, for example "BIST_STAT read captured at edge 36799, bist_done rising at edge 36799, returned 0x00500000, expected 0x00200000" |

Each mend also has a fault patch that undoes it (`reg_reset_ungated`,
`count_wait_ack_only`, `reg_clk_from_flop` in `tests/faults/`), and
sign-off's faults check saw the bench fail on each (7 of 7 faults in s15).
One existing check changed: the allocation-time memory test request of
the bist test reads STATUS once more when the first read that shows the new
SEQ still shows ALLOC_BUSY low, since ALLOC_BUSY rises three core edges
after the flip that moves SEQ.

The layout r16 is made by the flow of release 1.0 on the release 1.3 RTL,
with the same floorplan, pins, grid and hand-built clock trunk, and with
these additions:

- The divider's clock gate replaces its flip-flop and AO22 mux on the
  register clock path, so placement no longer splits data loads off that
  path, the tree stage upsizes the gate instead of the mux, and repair
  keeps only the gate's and its buffer's output nets.
- The 28 spare groups of release 1.1 (476 cells with their tie cells,
  1.1% of the logic cell area) are placed before the global route by
  `flow/eco_spares.tcl`, with their cells and tie nets kept from repair, so
  that the next change can again be made in metal alone.
- `flow/scan_ends.tcl` moves the divider's flip-flop, which takes its
  clock from the first trunk tap, off the head of scan chain 3, where the
  stitching had put it. A chain end is a port register of the scan ports,
  and sign-off held its clock against the mean of the port registers.
- The ECO rounds of the test modes free the SE pins of the clock gates, as
  the release 1.1 timing rounds did, so that the registers behind the
  gates, now the whole register clock domain among them, are timed and
  repaired for hold in shift and capture.
- `flow/clock_trim.tcl` sets the clock insertion on the extraction after
  the ECO rounds. The tree stage's estimate of the register clock, tuned
  on the flip-flop divider, left its port registers at 423.2 ps, and an
  intake port register behind a port leaf delay was the latest core sink at
  350.5 ps. The stage moved the first register root delay buffer to the
  L flavour (408.9 ps) and replaced that port leaf delay buffer by a
  BUFx4f (347.6 ps), inside an incremental route of its two nets.

**SIGNOFF PASS** on the release 1.3 layout in run s16, `signoff run
--release` on the release commit, with nothing open (31 checks, in
func, shift, capture and bist at SS, TT and FF). Its configuration,
`signoff/umon.toml`, signs off `6_final` against a synthesis of the
release 1.3 RTL (`equiv`) and that RTL (`rtl`), with the faults check of
the three mends. The first sign-off of r16 (s14, on the bench of release
1.2) failed the clocks check on the divider's flip-flop at the head of
scan chain 3 and hold in shift and capture on the AXI4-Lite inputs; the
record r16 gives each cause and fix. The figures were recorded by s15
(`--record`). The target script met 13 of 13 targets on r16.
`signoff/pending` has no row.

The rebuild of the release commit from a clean checkout passed in one
piece in b11: `make signoff SIGNOFF_ARGS=--release NUM_THREADS=8` on a
shallow clone of 9b7c67f from an empty build folder took 159 minutes on a
15-core machine with 48 GiB, partly beside other runs. It gave SIGNOFF PASS
with 31 checks, targets 13 of 13, every own check, the views check and
MATCH with the committed manifest for the GDS, netlist and SPEF.

The table gives release 1.3 against release 1.2. Both were measured by the
same command and the same target script.

| Figure | 1.2 (m01) | 1.3 (r16) | Runs |
|---|---|---|---|
| Logic cells (the command's count) | 49,455 | 49,573 | s12, s15 |
| Spare cells (in use) | 476 (18) | 476 (0) | m01, r16 |
| Utilization, cells and macros over the core | 54.1% | 54.3% | s12, s15 |
| Setup slack, worst | +36.7 ps | +33.2 ps (func and bist, SS) | s12, s15 |
| Hold slack, worst | +8.7 ps | +7.1 ps (func and bist, FF), +10.1 ps (shift and capture, FF) | s12, s15 |
| Setup slack into and out of the macros | 69.9 ps, 105.2 ps | 70.3 ps in, 112.4 ps out | m01, r16 |
| Core clock, latest sink and port registers, SS | 344.0 ps, 335.7 ps | 347.6 ps, 338.6 ps | m01, r16 |
| Register clock, latest sink and port registers, SS | 411.2 ps, 408.8 ps | 413.8 ps, 409.0 ps | m01, r16 |
| Core skew over all sinks | 48.3 ps | 47.2 ps | m01, r16 |
| Power, workload | 121.37 mW | 121.60 mW | s12, s15 |
| Static IR drop, worst rail | 1.69% | 1.69% | s12, s15 |

Each target of the specification is given below with the measured figure
and the run that gave it. Figures that rest on the abstract macro views are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, every mode, SS, TT and FF, 5% OCV, 38 ps uncertainty | >= 0 at 1.25 ns | +33.2 ps (func and bist, SS) | s15 |
| Hold slack, every mode and corner, 10 ps uncertainty | >= 0 | +7.1 ps (func and bist, FF), +10.1 ps (shift and capture, FF) | s15 |
| Setup slack into and out of every macro | >= 60 ps | 70.3 ps in, 112.4 ps out | r16 |
| Die area (frozen outline, 313.20 x 211.68 um) | 66,290 to 66,310 um2 | 66,298 um2 | s15 |
| Starting utilization (measured, outline frozen) | about 52% | 52.1% | r16 |
| SLVT share of cells | <= 32% | 2.4% | r16 |
| Core clock, latest sink, SS (mean of early and late) | <= 350 ps | 347.6 ps | r16 |
| Core clock at the port registers, SS (the neighbours balance to it) | 330 to 350 ps | 338.6 ps | r16 |
| Register clock, latest sink, SS | <= 420 ps | 413.8 ps | r16 |
| Register clock at the port registers, SS | 400 to 420 ps | 409.0 ps | r16 |
| Core clock skew over all sinks, macros included | <= 80 ps | 47.2 ps | r16 |
| Hold buffers | < 10% of cell area | 4.0% | r16 |
| Signal routing layers | M1 to M7 | M2 to M7 | s15 |
| Static IR drop per rail | <= 3% | 1.69% (estimate) | s15 |
| DRC | no class of error beyond a stock block's | pass (141 of 704 windows) | s15 |
| LVS | every pin on its net | pass (metal traced, no device extraction) | s15 |
| Samples per cycle, classes evenly loaded | >= 1.99 | 2.00 | s15 bench |
| One class alone | >= 0.495 | 0.50 | s15 bench |
| Sample to count, no contention | <= 10 cycles | 6 | s15 bench |
| Memory test, complete run, on the netlist | <= 20,000 cycles | 1,288 | s15 bench, gatesim |
| Scan chains | 8, lengths within 5% | 4 of 550, 4 of 551 | r16 (final netlist) |
| Coverage, lines and branches | >= 90% | 99.2% of lines, 98.7% of branches | s15 |
| Mutants caught, all and control | >= 85%, >= 70% | 100%, 95.0% | s15 |
| Logic cells | about 50,000 (estimate) | 49,573 | s15 |
| Liberty views against flat timing, both sides, every port | optimistic by at most 2 ps or 1% | pass, 0.2 ps at worst | r16 views check |

The releases and their commits are listed below. Each rebuilds from its
own commit with `make signoff SIGNOFF_ARGS=--release NUM_THREADS=8`.

| Release | Commit | Layout | Rebuild from a clean checkout |
|---|---|---|---|
| 1.0 | e3a71ac | r15 | b04 (the hand-off step needs the script fix of 4cbe8b2) |
| 1.0.1 | 090ac8f | r15, new timing views | b05, 144 minutes |
| 1.1 | b91d2c0 | e01, the change on r15 | b07, 129 minutes |
| 1.2 | 57646c3 | m01, the metal change on e01 | b10, 142 minutes (b08 stopped on a full disk, b09 was cut off) |
| 1.3 | 9b7c67f | r16, laid out from the release 1.3 RTL | b11, 159 minutes |

The hand-off set is committed in `handoff/` (abstract LEF, early and late
Liberty views, stand-alone SDC a mode, scan description, pin table, spare
cell table and manifest), made by `make handoff` from r16. The LEF and the
pin table equal release 1.2's byte for byte, since the outline, the pins
and the floorplan script are unchanged. The spare cell table lists the 476
spares of r16, none in use. The GDS, netlist and SPEF are not committed;
the manifest holds their checksums. The chip team's note is *Bussum-UMON
integration notes*, and the release note lists the deliverables, the runs
and the checks run and not run.

The command's `clock_skew_ns` (384.1 ps in s15) is the widest spread of
register clock latency within one clock at one corner, with macro pins left
out and the divider's flip-flop counted, so it measures the divider's place
beside the clock pin and not the tree's balance. The target script's skew
over every core sink, macros included and the divider left out, is 47.2 ps.

Known weaknesses, none of them a failed check:

- Control mutant 100 (`!bist_mode` stuck at 1 in the port arbitration of
  counter bank 2) survives because the term is redundant. The control unit
  holds the count-read agent from the edge that takes a memory test request
  until the test ends, and the allocator is idle before a test starts and
  cannot start during one, so no bank sees a read request while its collar
  is in test position. Mutant 99 (`count_request` inverted in its gate by `reg_live`) is the one of the draw that falls in the logic of release 1.3, and it is caught (s15).
- The command allows 12 bench runs, all used by release 1.0, so the tests
  of releases 1.1 to 1.3 run inside existing runs and share their verdicts.
- `count_reset` catches the release 1.2 fault with one-cycle reset pulses
  only; at its load the two-cycle trials pass on release 1.2 as well. On
  release 1.2, `bist_boundary` fails on its read checks alone, because that
  RTL starts the second test in simulation and loses it only in the
  netlist. Case (d) of `reg_reset_write` assumes that the allocation timing
  repeats, as `mask_edges` does. On the release 1.2 RTL the reg_reset run
  reaches 17 of the bench's 20 allowed errors.
- STATUS.REV reads 1 in releases 1.2 and 1.3, so firmware cannot tell the
  two apart by it.
- The tree stage's estimate offset for the register clock was measured on
  the flip-flop divider, and `flow/clock_trim.tcl` corrects the insertion
  on the extraction instead. The tree stage's own test-mode hold rounds
  (`flow/hold.tcl`) still leave the registers behind clock gates untimed;
  the ECO rounds time and repair them after routing.
- The gate-level runs of the project are zero-delay but for a 10 ps
  clock-to-output delay on every flip-flop, and the release 1.2 run leaves
  out an ignored write without strobes, a CTRL write without strobe 0, CTRL
  values 0x4, 0x5 and 0x7, a memory test and same-edge cases, which the RTL
  bench covers.
- `flow/views.tcl` and `flow/views_bounds.tcl` default `FINAL_STEM` to the
  release 1.1 layout when it is unset; `scripts/handoff.sh` always sets it.
- The port registers arrive after the mean of all core registers, because
  only their leaves are delayed. Sign-off's port budgets count from the
  register nearest that mean.
- The bench's fault runs assume 8 engines.
- DRC ran on 141 of the 704 windows, as the command samples them. The kit
  has no LVS deck and no antenna rules (metal traced to the pins only).
- The capture test is a zero-delay simulation of one edge against the
  synthesised netlist. No ATPG tool has read the scan description, and
  capture is not offered at speed.
- The views check judges one outside load (10 fF) and ideal input edges,
  and does not judge the clock, reset, `test_mode` and `scan_en` pins.

The RTL was frozen at commit b541d83 (block specification, section 12).
The freeze was lifted for the release 1.1 and 1.2 changes, each with its
change record in *Bussum-UMON ports and registers* as its reason, and for
release 1.3, whose three mends bring the RTL to rules that document
already stated. Coverage (99.2% of lines, 98.7% of branches) and mutants run in CI on `rtl/` and
`tb/`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off function checks (lock, design, bench, coverage, mutants), the flow through global placement with its own checks, and the early sign-off on the placed database |
| `make cts`, `make gds` | Synthesis of `rtl/`, floorplan, grid, placement with scan, clock tree, routing with the spare groups, chain ends (`6_scan`), the timing ECO (`6_eco`), the clock trim (`6_trim`), the final database and the GDS (`6_final`) |
| `make handoff` | The hand-off set under `build/umon/handoff`, with an early and a late Liberty view of each mode and corner; `make handoff-update` copies the small views into `handoff/` |
| `make targets`, `make own-checks`, `make views-check` | The target script, the own checks (scan shift and capture, four-state, spare cells, the gate-level runs of the mask hold and MASK_IGN with cell delays, floorplan), and the views check (both sides of every port, a table a view) |
| `make own-checks-bad`, `make views-check-bad`, `make targets-bad`, `make check-floorplan-bad` | Each own check on a bad input, which must fail |
| `make signoff` | Every stage from a clean build folder and the hand-off set, then `signoff run signoff/umon.toml` (`SIGNOFF_ARGS=--release` for a release), the target script, the own checks, the views check, and `make handoff-match`, which compares the rebuilt GDS, netlist and SPEF with the committed manifest |

A release is rebuilt from a clean checkout by
`make signoff SIGNOFF_ARGS=--release NUM_THREADS=8`. Release 1.3's rebuild took 159 minutes at eight threads on a 15-core machine with 48 GiB (b11), and release 1.2's, with its base and the release 1.1 change, 142 minutes (b10).

The files of the earlier changes are kept in the tree but are outside the
build and CI, since the release 1.3 layout is made from its RTL. Each runs
at the commit given below.

| Files | What they made | Commit at which they run |
|---|---|---|
| `base/` (release 1.0 RTL files and checksums), `scripts/base_sources.sh` | The rebuild of the release 1.0 layout r15 and `make base-match` | b91d2c0 (release 1.1), 57646c3 (release 1.2) |
| `flow/eco_start.tcl`, `flow/eco_change.tcl`, `flow/eco_patch.tcl`, `flow/eco_timing.tcl`, `flow/eco_final.tcl`, `scripts/spare_guard_bad.sh` | The release 1.1 change e01 on r15 | b91d2c0, 57646c3 |
| `eco/r12_*.patch`, `eco/r12_design.json`, `scripts/r12_sources.sh`, `flow/r12_patch.tcl`, `flow/r12_route.py`, `flow/r12_route.tcl`, `flow/r12_final.tcl`, `flow/r12_timing.tcl`, `scripts/metal_guard.tcl`, `signoff/umon_r12.toml`, `base/manifest_1_1.txt` | The release 1.2 metal change m01 on e01, its sources and its sign-off | 57646c3 |

The patches in `eco/` are already applied in `rtl/` and `tb/`, so they no
longer apply there. `flow/eco_spares.tcl` places the spare groups of the
new layout, and `scripts/gatesim_r12.sh` with `tests/r12_gate_tb.sv` runs
on its final netlist.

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
| `doc/release_notes.rst` | Releases 1.0, 1.0.1, 1.1, 1.2 and 1.3: deliverables, runs, checks run and not run |
| `runs/README.rst` | The table of runs and the record of each decisive run |
