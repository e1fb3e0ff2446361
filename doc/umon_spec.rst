.. ===========================================================================
.. umon_spec.rst
.. Bussum-UMON block specification
.. ===========================================================================

=================================
Bussum-UMON block specification
=================================

1 Design
========

Bussum-UMON is the utility monitor of one core cluster. It receives sampled
last-level cache accesses from the 16 slices of the cluster, keeps a sampled
shadow tag directory for each of 16 service classes, counts hits by LRU
stack position, and at the end of each interval computes a way partition.
The partition is driven back to the slices as sixteen 16-bit way masks. The
chip carries four instances, one for each cluster. The block is implemented
flat in ASAP7 at 800 MHz with 16 tag macros and 4 counter macros. The level,
the top module and the sign-off configuration are all named ``umon``.

The method is the sampled auxiliary tag directory with LRU stack processing
of the thesis *Capacity Sharing and Stack Processing for Multi-core Caches*
(chapter 3, stack processing and cache partitioning). One stack per set gives
the hit count of every allocation from 1 to 16 ways at once. The partition
is the lookahead greedy of utility-based cache partitioning. The victim-spill
prediction of chapter 2 of the thesis is not built.

The ports, registers and all behaviour visible at the ports are specified in
the companion document *Bussum-UMON ports and registers*. This document gives
the structure that produces that behaviour, and the physical plan.

2 Units and pipeline
====================

2.1 Units
---------

The block is divided into the units below. ``NUM_ENGINES`` sets the number
of shadow-tag engines (4 to 8). The estimates are logic cells at 8 engines
and are replaced by the counts of the first synthesis in the run records.

=====================  =====================  ================================  ========
Unit                   Module                 Function                          Estimate
=====================  =====================  ================================  ========
Intake                 ``umon_intake``        Port registers with skid          1,200
                                              buffers, hash, class enable
Steering               ``umon_steer``         2-to-8 crossbar, one 8-entry      3,000
                                              queue per engine
Shadow-tag engine      ``umon_engine``        Read, compare, stack update and   4,700
                                              write-back, tag collars           each
Counter bank           ``umon_counter_bank``  Increment pipeline, regions,      1,100
                                              read arbitration, collar          each
Allocator              ``umon_alloc``         Lookahead greedy, way masks,      3,500
                                              core copy of the mask hold
Control                ``umon_ctrl``          Interval timer, region flip,      400
                                              sweep and test sequencing
Registers              ``umon_regs``          AXI4-Lite slave, registers,       2,500
                                              mask hold, count-read agent
Memory test            ``umon_bist``          March C- on all 20 macros         600
Clock and reset        ``umon_clk_div``,      Divider, reset synchronizers      100
                       ``umon_rst_sync``,     and sequencing, clock gates
                       ``umon_rst_ctrl``,
                       ``umon_clk_gate``
Macro wrappers         ``umon_tag_ram``,      Kit macros behind wrappers        --
                       ``umon_count_ram``
=====================  =====================  ================================  ========

A tag collar (256 write-data gates, 256 compare gates and a reduction tree)
is about 600 cells and is counted with its engine. The total is about 52,000
logic cells at 8 engines. The first synthesis sets ``NUM_ENGINES`` within 4
to 8 to come nearest 50,000 cells. The throughput is then
min(2, ``NUM_ENGINES`` / 2) samples per cycle.

Release 1.1 adds two flip-flops for firmware-pinned way masks. The register
block holds CTRL.MASK_HOLD in ``hold_reg`` on the register clock and
drives it to the core as ``mask_hold`` (section 14.1). The allocator keeps a copy of it in ``hold_core`` on the core clock and loads an
allocation result into the way mask registers only while the copy is 0. A
MASK write goes straight into the way mask registers of the allocator, which
remain the only store of the masks. The rules between the two are given in
section 11.

2.2 Class ownership
-------------------

Each engine owns a contiguous range of classes, larger ranges first. With
N engines, engine e owns 16/N + 1 classes if e < 16 mod N, and 16/N
otherwise. At 8 engines engine e owns classes 2e and 2e + 1. Bank b owns
classes 4b to 4b + 3. Engine e starts samples only in cycles whose phase bit
equals e mod 2. For every N from 4 to 8 the engines that feed one bank have
opposite parities, so a bank receives at most one result per cycle.

2.3 Sample pipeline
-------------------

The sample path is a fixed pipeline. The stages are given below by the core
edge that ends them.

=====  ====================================================  ===============
Edge   Stage                                                 Location
=====  ====================================================  ===============
E0     Handshake, sample captured in the port register       West strip
E1     Hash, sample written into its engine's queue          Engine channel
E2     Engine reads the set (waits at most one cycle for     Engine channel
       its slot)
E3     Tag compare and stack update in one cycle, set        Engine channel
       written back, result registered
E4     Result reaches its counter bank, count word read      East strip
E5     Count incremented and written                         East strip
=====  ====================================================  ===============

Each engine alternates read and write edges on its macros and completes one
sample every two cycles. The datapath from the macro read data to the macro
write data is combinational within one cycle, which makes the macro-to-macro
path the critical one (section 6). Without contention a sample is counted
five or six edges after the edge that accepted it, against the limit of ten.

2.4 Steering and ordering
-------------------------

Samples accepted on the same edge are written to the queues port 0 first,
two writes per queue per cycle. A queue of 8 entries per engine keeps the
sustained rate at 1.99 samples per cycle or more down to 6 engines, with the
classes sent in successive random permutations on each port. A port register
whose queue is full keeps its sample, the skid buffer takes the next one,
and ready falls. Samples of one class always pass through one queue and one
engine, so they are processed in acceptance order.

3 Memories
==========

3.1 Macros
----------

The block holds 20 macros of two kit types. Both have only a typical timing
view, so they carry a 10% derate, and their Liberty and LEF are abstract.
Every figure that rests on them is an estimate.

=========================  ======================  =====  =============  ======================================
Use                        Macro                   Count  Size (um)      Organisation
=========================  ======================  =====  =============  ======================================
Tag store, one per class   ``fakeram7_64x256``     16     33.25 x 46.80  64 sets, each word 16 partial tags of
                                                                         12 bits and 16 stack positions of 4 bits
Counter bank, four         ``fakeregfile_128x64``  4      8.36 x 33.60   Two regions of 64 words, each word two
classes each                                                             32-bit counts
=========================  ======================  =====  =============  ======================================

3.2 Tag words
-------------

Way w of a set occupies bits 16w + 15 to 16w of the word, with its partial
tag in the upper 12 bits and its stack position in the lower 4. Partial tag
0 marks an empty way. After a core reset, and at the end of the tag
macros' part of each memory test, an initialization sweep writes every set
of every tag macro (empty tags, way w at position w), taking 64 cycles with
all macros in parallel. The design never relies on the power-up contents of
a macro.

3.3 Count words
---------------

Each class has 17 counts (stack positions 0 to 15 and the miss count), held
as 9 words. The word address is {region, local class, position / 2}, and the
even position sits in the low half. The current region flips at an interval
end in one cycle. Each bank keeps a valid flag for every used word of each
region. The flags of the new current region are cleared at the flip, and a
word whose flag is clear reads as zero, so no clearing sweep is needed and
power-up contents do not matter.

An increment reads the word at E4, adds one to its half and writes the whole
word at E5. The word written at an edge, with its full address including the
region bit, is forwarded to every read that samples the same word on that
edge, an increment or a firmware or allocator read, because the macro's
read-during-write data is undefined.

3.4 Read arbitration
--------------------

The read port of a bank serves the increments first. The allocator and
firmware reads take the free cycles in turn. Where both wait for the same
free cycle, it goes to the requester that the bank did not serve last. The
increment pipeline cannot stall, so a requester that has waited four cycles
reserves the cycle two cycles ahead, and that cycle goes to it whatever the
turn. The bank then blocks the issue slot of every engine whose result would
land in that cycle, and the engine's queue absorbs the delay. No increment
is ever displaced. Allocator reads of the last region start two cycles after
the flip, when every increment bound to it has been written.

In a bank that receives no increments, a firmware read therefore waits for
at most one allocator read and samples the bank at most one core cycle later
than in an idle bank. A count read made during an allocation then takes at
most one register cycle longer than in an idle block.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The block has one clock input and two clocks. The names below are used in
the constraints and in the sign-off limits.

============  ==========================================  ===============  ===========================
Clock         Source                                      Period           Use
============  ==========================================  ===============  ===========================
``core_clk``  Port ``clk``                                1.25 ns (10 ns   Everything except the
                                                          in shift mode)   register block
``reg_clk``   ``clk`` through the clock gate in           2.5 ns           AXI4-Lite slave and
              ``umon_clk_div``, open on every other                        registers
              edge, defined on the buffer after the gate
============  ==========================================  ===============  ===========================

The register clock is synchronous with the core clock, so transfers between
the two domains are ordinary timed paths and need no synchronizer. A level
that the core domain must see is held for a whole register cycle, and a
one-cycle event of the core domain reaches the register domain as a held
level. In test mode a clock mux in ``umon_clk_div`` feeds ``clk`` to the
register domain.

4.2 Resets
----------

Each domain has its own reset input. The two synchronizers
(``umon_rst_sync``) are the only flip-flops of the design with an
asynchronous clear, and with the spare flip-flops (section 10.1) the only
ones outside the scan chains. Every other flip-flop takes a
registered reset synchronously, because the kit's scan flip-flops have no
asynchronous reset. Assertion and release are both moved onto clock edges,
so that no output and no running logic sees a reset edge between clock
edges.

The core reset sequencer ``umon_rst_ctrl`` runs on ``clk``, which never
stops. The sequence is given below.

1. ``core_rst_n`` falls. The core synchronizer output falls at once.
2. At the next core edge the core logic reset (a flip-flop) is asserted, and
   the sample ready outputs fall with it.
3. The divider runs on for six core cycles. The register synchronizer, which
   takes either reset, has been cleared, so the register block takes its
   reset on the following register edges and its AXI4-Lite outputs fall.
4. The divider's clock gate is then held closed, and the register clock stops
   low.
5. ``core_rst_n`` rises. The core synchronizer releases two edges later, and
   the divider starts at once.
6. The core logic leaves reset eight core cycles after the synchronizer,
   when the register block has taken at least one register edge with its
   reset asserted. The registers that control the core therefore hold their
   defaults before the core first samples them.
7. The initialization sweep runs, and the sample ports become ready.

A register reset alone returns the registers to their defaults at the next
register edge and leaves the core domain running. Every AXI4-Lite ready and
valid output and ``axi_phase`` are gated by the registered output of the
register synchronizer, and the sample ready outputs by the core logic reset
flip-flop.

4.3 Modes
---------

The four modes below are timed separately, each with its own SDC.

========  ==========================================  =========================
Mode      Settings                                    Clocks
========  ==========================================  =========================
func      ``test_mode`` 0, ``scan_en`` 0              ``core_clk`` 1.25 ns,
                                                      ``reg_clk`` 2.5 ns
shift     ``test_mode`` 1, ``scan_en`` 1              ``core_clk`` 10 ns on
                                                      every flip-flop
bist      ``test_mode`` 0, ``scan_en`` 0, collars in  ``core_clk`` 1.25 ns,
          test position                               ``reg_clk`` 2.5 ns
capture   ``test_mode`` 1, ``scan_en`` 0              ``core_clk`` 10 ns on
                                                      every flip-flop
========  ==========================================  =========================

Capture is for stuck-at patterns only. With ``test_mode`` high the clock
gate in the divider passes every edge of ``clk`` to the register domain and
the clock gates are held open, so at speed the register block would run
undivided. At-speed
capture is therefore not offered.

5 Ports
=======

The ports are grouped by interface, and the prefix of each group binds its
timing budget. The list of ports and their function is in *Bussum-UMON ports
and registers*, section 2. The table below gives the placement and budget of
each group.

=============  ========================  ======================  ===============  =========================
Group          Ports                     Edge                    Clock            Budget outside
=============  ========================  ======================  ===============  =========================
Samples        ``smp0_*``, ``smp1_*``    West                    ``core_clk``     625 ps, in and out
Way masks      ``way_mask``              East                    ``core_clk``     560 ps
AXI4-Lite      ``axi_*``                 South, east part        ``reg_clk``      1.0 ns of 2.5 ns
                                                                 (``axi_phase``
                                                                 on
                                                                 ``core_clk``)
Test           ``test_mode``,            South, middle part      ``core_clk``     40% of the period
               ``scan_*``, ``bist_*``
Clock, resets  ``clk``, ``core_rst_n``,  ``clk`` at the north-   --               Resets are asynchronous
               ``reg_rst_n``             east corner, resets
                                         south
=============  ========================  ======================  ===============  =========================

The sample ready outputs come from registers and never depend on the same
cycle's valid or data, because the two 625 ps budgets leave no time for a
path from input to output. ``axi_phase`` has about 210 ps inside the block,
so its flip-flop is placed at its pin.

6 Timing budgets
================

Every path is timed at the slow corner (SS, 0.63 V, 100 C) with 38 ps of
setup uncertainty, a 5% derate on cells and nets and 10% on the macros. The
critical path is the engine loop from a tag macro's read data to its write
data. Its budget is derived below.

==================================================  =======
Item                                                ps
==================================================  =======
Clock period                                        1,250
Setup uncertainty                                   -38
Macro clock to read data, 218 ps with 10% derate    -240
Macro write data setup, 50 ps with 10% derate       -55
Required macro margin                               -60
Left for compare, stack update, collar mux, wires   857
==================================================  =======

The loop logic is about 13 gate levels plus the fan-out of the hit position
to 16 comparators. Paths into and out of every macro keep 60 ps of setup
slack. The counter loop (read data, forward mux, 32-bit increment, write
data) has the same budget with a shorter cone. Long paths are fixed in the
RTL before the first full layout, until placed timing with scan flip-flops,
clock gates, derates and uncertainty misses by no more than 62 ps (5% of
the period).

7 Floorplan
===========

7.1 Outline
-----------

The core is about 3:2, wide east-west, with its area set by the starting
utilization of 52% (cells and macros over the core). With about 7,000 um2
of cells and 26,020 um2 of macros the plan gave about 310 x 206 um. The
first synthesis gave about 6,100 um2 of cells, and the core is 304.56 x
203.04 um inside a die of 313.20 x 211.68 um (run r05). The macro field
needs at least 192 um of core height.

The outline is frozen at these dimensions. The floorplan takes the die and
core as fixed numbers, so a later netlist cannot move them, and the
starting utilization is a measured figure. The pins are frozen with it.
One table gives every pin's edge, layer, position and order, the floorplan
places each pin from it, and the abstract carries the same order (see
*Bussum-UMON ports and registers*, section 2.6).

7.2 Macro field
---------------

The tag macros stand in four columns of four, flush with the north and
south core edges. Columns 0 and 2 are mirrored (MY) so that their pins face
east, and columns 1 and 3 keep R0 with their pins facing west. Each facing
pair of columns encloses an engine channel of about 35 um holding four
engines, each level with its two macros. The gaps between macro rows are
hard placement blockages. The signals that cross the macro field use M5 to
M7 over the macros, which block M1 to M4 only.

7.3 Regions
-----------

The regions below run west to east, following the data flow. The strip
widths follow the first synthesis: the intake and steering logic needs
little room, while the allocator, at about 15,700 cells, fills the east
strip. The narrow west strip also keeps the sample port registers near the
clock root (runs r06 and r10).

===================================  ==========  ============================================
Region                               Width (um)  Contents
===================================  ==========  ============================================
West strip                           20          Intake, hash, steering crossbar
Columns 0 and 1 with channel 0       102         Tag macros of classes 0 to 7, engines 0 to 3
Gap                                  8           Routing
Columns 2 and 3 with channel 1       102         Tag macros of classes 8 to 15, engines 4 to 7
East strip                           75          Counter banks with their pins toward the
                                                 counter logic, allocator, way mask
                                                 registers, registers, memory test
===================================  ==========  ============================================

8 Clock tree
============

The clock pin sits at the north-east corner, and the farthest sinks are the
sample port registers at the south-west, about 495 um of Manhattan distance
away. The stock tree cannot meet the 350 ps insertion cap from there. Only
the trunk is built by hand, on M6 and M7 at the minimum width with double
spacing (the kit's width table allows no double width there), from the pin
to a root at the centre of the macro field (about 70 ps). Below the
root the tree builder builds and balances the rest, with the gated nets
listed, and the macro clock pins are hung on the register tree so that
macros and flip-flops are balanced. The register
clock divider sits in the east strip and is tapped from the trunk about
120 ps ahead of the core leaves.

The cap binds every sink. No core sink, the far tag macros included, may
arrive later than 350 ps, and no register clock sink later than 420 ps, at
the slow corner (the mean of early and late arrival, so without the
analysis derate). The neighbours balance to the mean arrival at the port
registers, which lands at 330 to 350 ps for the core tree and 400 to 420 ps
for the register clock. Skew across the core domain, macros included, stays
within 80 ps. The project's own target script measures the latest sink and
the port registers' mean of each tree, and the skew over all sinks, on the
extraction.

The core tree has no delay at its root, because root delay moves every
sink and the far engines come out about 30 ps after the port registers.
Instead, leaves that carry port registers get delay buffers ahead of their
drivers until the port registers reach the middle of the window, while each
such leaf stays under the cap. The macro clock pins hang on the input net
of their nearest leaf driver and keep their place, so no macro is clocked
ahead of the stage registers that drive it. Where the latest sink is still
over its aim, the tree buffers above it are upsized, which moves its whole
branch. The register tree is compact, so it is brought to the middle of its
window by delay buffers right after the divider's output buffer, with the
last buffer sized to the aim.

9 Power grid
============

The grid uses M1 and M2 rails, M5 and M6 straps, sparse M7 straps, and M8
and M9 straps as the only power layers above signal routing. The block's
supply pins are its M9 straps, where the chip grid connects. The M5 straps
cross every macro's M4 supply pins. Static drop stays within 3% per rail
with 3.0 mW for each tag macro and 1.5 mW for each counter macro.

10 Test
=======

10.1 Scan
---------

Full scan uses eight chains of equal length (within 5%), stitched by
placement after global placement. Flip-flops are mapped to scannable types
and swapped to ``SDFH`` cells. In shift mode the register domain shifts on
``clk``, and a chain crosses between the two clock trees only through a
lockup latch.

Two groups of flip-flops are left outside the chains. The first is the pair
of reset synchronizers. The second is the spare flip-flops (cells named
``spare_*``), which the route stage places for later metal-only fixes, as
the release 1.1 layout change did. Their clocks and inputs are tied off and their outputs are
open, so they carry no function until a metal-only fix connects them.

Capture (``test_mode`` high, ``scan_en`` low) is stuck-at only and runs at
the shift period, because the register domain then takes ``clk`` undivided
and would run at twice its functional rate. The project's scan check runs a
capture test on the final netlist beside the shift test. A pseudo-random
state is shifted into all eight chains, one ``clk`` edge is given in
capture mode with both resets released, and the chains are unloaded. The
unloaded bits must equal the state that the synthesised netlist reaches
from the same state in one edge of the same mode, with the same primary
inputs and the same macro read data. The primary outputs before the edge
and the inputs of all 20 macros at the edge are compared as well. The macro
contents, the reset synchronizers and the lockup latches are not compared,
and the test is a zero-delay simulation, so it checks function, not timing.

10.2 Memory test
----------------

One controller runs March C- at speed on all 20 macros at once. It drives
address, data background and control to a collar at each macro, and each
collar compares the read data against the solid background and keeps a
sticky fail flag. The tag macros finish after 640 operations and the counter
macros after 1,280, so a run takes under 1,500 cycles against the limit of
20,000. The tag macros are initialized again (64 cycles, STATUS.INIT_BUSY
high) as soon as their own 640 operations end, while the counter macros are
still tested. The collars add a mux level and no cycle to the engine and
counter loops. The sequence around a run is given in *Bussum-UMON ports and
registers*, section 7.

11 Rules between units
======================

The rules below hold between the units.

1. The minimum interval is 4,096 cycles. An interval end that falls due
   while the allocator is still running waits for it.
2. The allocator hands out at most 15 ways. The ways that no class gains
   from, and always way 15, are shared and set in every mask, so every class
   keeps at least one way.
3. A memory test request while traffic runs stalls the sample ports, drains
   the pipeline and a pending count read, and then takes the macros. Count
   reads that arrive during the test wait for its end.
4. Counts are addressed by physical region. STATUS gives the current region
   and an interval sequence count that advances at every flip and at the end
   of every memory test, so firmware can tell whether a sweep crossed either.
5. No port accepts a transfer while the logic behind it is in reset or
   initializing.
6. The allocator takes ``mask_hold`` into ``hold_core`` at every core edge.
   A MASK write performed while ``mask_hold`` is 1 is offered to the core
   domain for the one register cycle between the edge that performs it and
   the edge on which ``axi_bvalid`` rises (the slave's written flag set and
   its response not yet valid). The way mask registers load the written
   bytes on both core edges of that cycle, and a written byte wins over an
   allocation result on the same edge. Both paths are register-to-core
   crossings and are timed as every synchronous crossing between the two
   clocks is, with no exception.

12 RTL freeze
=============

The RTL is frozen at commit b541d83. At that point every bench run passed
in sign-off, the runs covered 98.4% of the RTL's lines and 97.6% of its
branches, and the mutant check passed (run s01). A later change of the RTL
needs a reason from a report, a review or a failing test, and is recorded
with it.

The freeze is lifted for one change alone, the release 1.1 RTL, which adds
firmware-pinned way masks. Its reason is the change record in *Bussum-UMON
ports and registers*, section 1.1. The change is confined to ``umon_regs``,
``umon_alloc`` and the wiring between them in ``umon``, and every other unit
stays as frozen. The figures above belong to the frozen RTL.

It is lifted once more for the release 1.2 RTL alone, which reports ignored
MASK writes and the layout revision. Its reason is the change record in
*Bussum-UMON ports and registers*, section 1.2. The change is confined to
``umon_regs`` and is kept as a patch on the release 1.1 RTL (section 13).

It is lifted a third time for the release 1.3 RTL, whose reason is three
tests that the release 1.2 RTL fails against rules already stated in
*Bussum-UMON ports and registers* (sections 3.1, 4.5, 5.3 and 7.1). The
change is confined to ``umon_regs``, ``umon_ctrl`` and ``umon_clk_div``
(section 14).

13 Release 1.2
==============

13.1 Function
-------------

Release 1.2 adds one flip-flop and a constant field to the register block.
``mask_ign`` in ``umon_regs`` holds STATUS.MASK_IGN on the register clock.
It is kept in the same process as ``hold_reg`` and clears with it on
``reg_rst``, which either reset asserts. It sets at the register edge at
which a MASK write is performed while ``hold_reg`` is 0, whatever the
write's byte strobes, and clears at the edge at which a CTRL write with byte
strobe 0 set and bit 2 (IGN_CLR) set is performed. A set takes priority over
a clear, although the slave never performs both on one edge. The STATUS
read returns the flag in bit 4 and the constant 1 in bits 15:12 (REV).
CTRL bit 2 is not stored and reads as 0.

The flag is written and read in the register domain alone, so the change
adds no crossing between the clocks. The way masks, the allocator and the
core domain are unchanged, and so is every rule of section 11. The
behaviour at the ports is given in *Bussum-UMON ports and registers*,
section 1.2.

The change is made in metal alone on the release 1.1 layout. Every cell of
that layout stays in place, and the new logic is built from the spare cells
that release 1.1 placed (section 10.1). REV gives firmware the layout
revision. It is 0 on releases 1.0 and 1.1 and rises by one with each later
metal-only change.

13.2 Sources
------------

At the release 1.2 commit (57646c3), ``rtl/``, ``tb/``, the constraints
and the flow stages were those of releases 1.0 and 1.1. The release 1.2
changes to the RTL, the model and the bench are unified diffs in ``eco/``
(``r12_rtl.patch``, ``r12_model.patch`` and ``r12_bench.patch``).
``scripts/r12_sources.sh`` applies them in that order with ``patch -p1`` to
a copy of ``rtl/`` and ``tb/`` in ``build/umon/r12/src``, and the release
1.2 synthesis, bench and sign-off read that copy. The RTL patch changes
``umon_regs`` alone. Release 1.3 carries the three patches in ``rtl/`` and
``tb/`` (section 14).

13.3 Start and frozen layers
----------------------------

The change starts from the final database of the release 1.1 layout (e01),
fill included, rebuilt and checked against the release 1.1 checksums of
its GDS, netlist and SPEF. Every cell of that database stays as it is, and
no cell is added, removed, resized or moved. The wires and vias from V5 up
(V5, M6, V6, M7, V7, M8, V8, M9 and V9) stay as they are, so the masks of
those layers are reused. New wires use M2 to M5 and the vias between them.
The metal guard compares the final database with the start, cell for cell
and shape for shape on the kept layers, and the sign-off configuration's
``[frozen]`` section keeps placement, pins, pin order, outline and the same
nine layers.

13.4 Spare budget
-----------------

The spares are taken group by group near the logic that they join, and one
whole group within 40 um of the register block must stay unused for the
next change. The distance is taken from the mean place of a group's cells
to the box of the register block's flip-flops (236.3 to 262.8 um in x, 4.6
to 102.6 um in y). The groups within that distance are listed below, with
the spares that release 1.2 takes from each.

=====  ==============  ========  =======================================  ==============================
Group  Place (um)      Distance  Spares taken and their use               Spares left
=====  ==============  ========  =======================================  ==============================
06     239.3, 38.7     inside    nand1 and nor1 (write performed with     buf1, dff1, dff2, dff3, dff5,
                                 the hold clear), nand2 and nor2 (MASK    tie
                                 word 0x040 to 0x04F), oai22_1 wired as
                                 a NAND and inv1 (set), aoi21_1 (kept
                                 unless IGN_CLR), oai21_1 (next state
                                 and register reset), inv2 (scan enable
                                 inverted), aoi22_1 (scan multiplexer),
                                 dff4 (the MASK_IGN flip-flop)
09     271.9, 50.7     9.0 um    nor1 (register read state out of         nand2, oai21_1, oai22_1, buf1,
                                 reset), aoi21_1 and inv1 (STATUS bit     dff1 to dff5, tie
                                 12, REV), nand1, nor2, aoi22_1 wired as
                                 a NOR and inv2 (STATUS bit 4, MASK_IGN)
17     239.3, 106.6    4.0 um    none                                     all 16 and the tie
07     279.3, 18.7     16.5 um   none                                     all 16 and the tie
08     295.3, 30.6     32.5 um   none                                     all 16 and the tie
10     295.4, 98.7     32.5 um   none                                     all 16 and the tie
=====  ==============  ========  =======================================  ==============================

Four whole groups stay within 40 um of the register block. The spare
check measures from the centre of a group's cell box and finds group 17 at
3.65 um. Apart from the spares, the new logic reads only existing nets of
the release 1.1 layout. The STATUS read select, the decode of
``read_word == 3`` that bits 3:0 read through, already exists, so only the
decode of the ignored write is built from spares. REV takes one term, on
bit 12. A later change that turns another REV bit to 1 adds a spare term
for that bit.

13.5 Taps and routing
---------------------

A net that the change touches is either routed whole or tapped. A net is
routed whole only if it has no wire from V5 up, which holds for the new
nets, the two tie nets, the two old read data nets in front of
``axi_rdata[4]`` and ``axi_rdata[12]``, and the old scan net into
``u_regs.class_enable[12]_reg``. Every other touched net is tapped: it
keeps its wire and gains each new pin from its nearest old pin. Two tapped
nets have wire on M6 with V5 vias (``u_regs.ctrl_write_Y`` and the scan
enable net), and the register clock leaf ``clknet_4_3__leaf_reg_clk`` is
tapped at the clock pin of ``u_regs.class_enable[12]_reg``, with the leaf
wire kept.

The detailed router moves the wires of neighbouring nets whatever their
type or dont_touch, so the changed nets are routed in a scratch copy of the
area around their pins. In that copy every other net is fixed special
wiring with its patches, and a tapped net's old wire is special wiring of
a net of its own, so the new wires keep their spacing from both. Routing
is limited to M2 to M5. The router does not hold new wires to the convex
corner spacing of fixed wiring (20 nm on M2 and M3, 40 nm on M4 and M5),
so each route is followed by a check of that rule against the held wires,
and each corner that it finds gets a keep-out box for the next route, up
to four rounds. The new wires are then copied into the changed database
and checked shape for shape to be the old wire plus the new one.

13.6 Scan multiplexer
---------------------

The spare flip-flops are DFFHQNx1, which has no scan input. The MASK_IGN
flip-flop takes the chain place before the nearest register domain
flip-flop whose scan input net feeds nothing else, so that no functional
net is routed again. An AOI22 and an inverter of spare gates drive its D
pin with the inverted scan input while ``scan_en`` is high and with the
inverted next state otherwise. The flip-flop's QN then gives the scan input
in shift, so the hop does not invert, and the next state in function. The
flop takes the clock leaf and scan enable of the flip-flop after it, and no
lockup latch is needed. Chain 3 grows to 551 flip-flops, and the chains
stay within 5% of each other.

13.7 Timing
-----------

The change has no repair round, and none was needed. A repair could only
have rewired spare buffers, since no cell may be added or resized. The new
paths lie in the register domain, on gates placed among the registers that
they join. On m01 the change's timing script found +33.2 ps of setup at SS
in functional mode on the core clock and +174.6 ps on the register clock,
and +23.7 ps of shift hold into the new flip-flop and +34.0 ps out of it.
The register clock leaf that the new flip-flop joins keeps the cap of
420 ps at every sink, the new one included.

13.8 Proof
----------

The final netlist is proved equal to a synthesis of the release 1.2 RTL
and to the RTL in functional mode. A gate-level run on it sets, reads and
clears the flag with samples flowing, and the scan checks shift and
capture through the multiplexer. The metal guard and ``[frozen]`` show
that no cell and nothing from V5 up changed. The spare check reads the
spare table after the change, in which every spare put to work carries its
use and function, and it requires a whole unused group within 40 um of the
register block.

14 Release 1.3
==============

14.1 Register block outputs
---------------------------

The register block takes a register reset one register edge after
``reg_live`` falls, and ``reg_live`` drops the AXI4-Lite handshake outputs
at once. Every signal that the register block drives into the core domain
is therefore gated by ``reg_live``, so that from the edge at which the
outputs fall the core sees the default values and no request. The gated
signals are listed below.

=====================  ======================  ==============================
Signal                 Register                Value while ``reg_live`` is 0
=====================  ======================  ==============================
``interval_limit``     ``interval_last``       0x0000_FFFF (INTERVAL 65,536)
``class_enable``       ``enable_reg``          0xFFFF
``mask_hold``          ``hold_reg``            0
``bist_request``       ``bist_write``          0
``mask_write``         (decode of the write)   0
``count_issue``        ``count_request``       0
=====================  ======================  ==============================

The count-read agent in the core domain is reset by the core reset alone,
so it may still finish a read that a register reset dropped. The read
state machine therefore leaves READ_IDLE for READ_COUNT_WAIT while the
agent is busy or its acknowledge is high, and issues the new request only
when both are low.

``bist_write`` is high for the one register cycle after the edge that
performs a CTRL write with byte strobe 0 and BIST_START set. The control
unit keeps its value of the previous core edge and takes the request at
its rising edge alone, the core edge after the write, where it is ignored
if ``bist_busy`` is high. STATUS.BIST_BUSY and BIST_STAT.BUSY read
``bist_busy`` or ``bist_write``.

14.2 Register clock
-------------------

``umon_clk_div`` drives the register clock from the kit clock gate
``u_reg_clk_gate`` (``ICGx2`` after the tree stage) and the buffer
``u_reg_clk_buf``, on which ``reg_clk`` is defined. The divider flip-flop
``divided`` toggles at every core edge and is cleared with ``div_clear``.
The gate's enable is ``~divided & ~div_clear``, latched while ``clk`` is
low, so the gate passes the core edges at which a flip-flop divider would
have risen, and the register clock is high for the first half of those
core cycles (edges 1, 2 and 5 of ``clk``). In test mode the gate's SE pin
passes every edge. Every register clock edge is a core clock edge in
simulation as in silicon, so the flip-flops of both clocks sample the
values from before a shared edge. The divider's flip-flop is a data
flip-flop, on a scan chain but never at a chain end.

14.3 Layout
-----------

Release 1.3 is laid out from its RTL by the stages of release 1.0 (run
r16), with the outline, the pins and the floorplan unchanged. The 28 spare
groups of section 10.1 are placed before the global route, and three
stages follow the route. ``flow/scan_ends.tcl`` moves the divider's
flip-flop off a chain end. The ECO rounds repair setup and hold in every
mode, with the SE pins of the clock gates free in shift and capture.
``flow/clock_trim.tcl`` brings the register clock's port registers within
3 ps of 410 ps by the threshold flavour of its root delay buffers, and a
core sink over 349 ps under it by a faster port leaf delay buffer.
