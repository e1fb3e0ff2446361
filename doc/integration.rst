.. ===========================================================================
.. integration.rst
.. Integration notes for the umon block
.. ===========================================================================

==============================
Bussum-UMON integration notes
==============================

1 Delivery
==========

Bussum-UMON is delivered as one flat hard macro, ``umon``, with a die of
313.20 x 211.68 um. The chip carries four instances, one for each core
cluster. This note describes release 1.3: the layout of run r16, laid out
from the release 1.3 RTL with the outline, the pins and the floorplan of
the earlier releases and with the spare cells of release 1.1. Releases 1.0
to 1.2 are the layouts r15, e01 (an ECO on r15) and m01 (a metal change on
e01). Every figure names the run that produced it. Sign-off runs s06 and
s08 were made on the r15 layout, s09 and s10 on e01, s12 and s13 on m01,
and s14 and s15 on r16. Sections 1.5 to 1.7 list what changed for the chip
in releases 1.1 to 1.3.

1.1 Views
---------

The committed folder ``handoff/`` holds the views that a chip top reads.
``make handoff`` generates every file in it from the final layout, and each
file says so in its header. The files are listed below.

===========================  ==================================================
File                         Contents
===========================  ==================================================
``umon.lef``                 Abstract. Signal pins in the frozen order of the
                             pin table, VDD and VSS on their M8 and M9 straps,
                             M1 to M7 obstructed over the whole block
``umon_func_ss_*.lib``,      Functional mode at SS, TT and FF, an early and a
``umon_func_tt_*.lib``,      late view each. The memory test runs in
``umon_func_ff_*.lib``       functional mode and uses these views
``umon_shift_ss_*.lib``,     Scan shift at SS and FF, early and late
``umon_shift_ff_*.lib``
``umon_capture_ss_*.lib``,   Scan capture at SS and FF, early and late
``umon_capture_ff_*.lib``
``umon_func.sdc``,           One file for each mode. Each stands alone, sources
``umon_shift.sdc``,          nothing and holds at every corner. Port budgets
``umon_capture.sdc``,        count from the mean clock arrival at the port
``umon_bist.sdc``            registers, named literally with ``-reference_pin``
``umon_scan.stil``           Scan description for ATPG: chains, cell polarity,
                             shift, capture and setup procedures
``umon_pins.csv``            Pin table: edge, layer, order, centre and size of
                             every signal pin
``umon_spares.csv``          Spare cells: name, cell, group and place of each,
                             and the use and function of each spare put to
                             work
``manifest.txt``             Run, commit and tree state of the set, and the
                             SHA-256 and size in bytes of every file of the
                             set, the three layout files included
===========================  ==================================================

The Liberty corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). Each view is written in a session with its corner alone
loaded, so a fast view never carries slow clock-to-output delays. The ports
have no driving cell in the views, and the top adds its own drivers.

1.2 Timing views at the top
---------------------------

Each mode and corner has two Liberty views of the same cell, ``umon``. The
late view (``_late.lib``) gives the latest change of every output and serves
setup analysis. The early view (``_early.lib``) gives the earliest change
and serves hold analysis. Both give the same setup and hold requirement at
every input, so either one alone times the inputs as flat timing does
(v02). They differ only in their clock-to-output arcs, which in the
early view come up to 290 ps sooner (``smp0_ready`` falling, func SS, at
10 fF, v02). A top built with OpenSTA or OpenROAD reads the pair of its
mode and corner as below, and its hold analysis then uses the early view.

.. code-block:: tcl

   read_liberty -max handoff/umon_func_ss_late.lib
   read_liberty -min handoff/umon_func_ss_early.lib

In a session with several corners the pair goes to its corner with
``read_liberty -corner NAME -max`` and ``-min``, a form that the views check
does not use, since it loads one corner a session. A top that reads one file
for both analyses gets the setup side or the hold side right, not both: the
late view alone is optimistic for hold at the outputs, as the single views
of release 1.0 were.

Every arc of the timed ports includes the block's 5% cell and net derate,
early or late as its side needs, and the macros' 10% on their delays and
setup checks. No arc includes clock uncertainty. The top therefore sets a
derate of 1.0 on the block's instances, for cell delays and for checks, and
keeps its own derate on its nets and cells and its own uncertainty:

.. code-block:: tcl

   set blocks [get_cells -filter "ref_name == umon" *]
   foreach type {-cell_delay -cell_check} {
     set_timing_derate -early 1.0 $type $blocks
     set_timing_derate -late  1.0 $type $blocks
   }

Each arc counts from ``clk`` at the block's pin, so the top's clock tree to
that pin is timed and derated by the top. The clock and reset pins keep the
arcs that ``write_timing_model`` gives them, without derates: the clock
pins' clock tree path arcs in the test-mode views, and a setup arc on each
reset, whose release the block bounds to one core period from its pin.
``test_mode`` and ``scan_en`` have no arcs, because each mode holds them.

The output tables are indexed by the load outside the block. The net inside
is part of every measured delay, so the output pins carry no capacitance,
which a top would otherwise add to the index.

1.3 Layout files
----------------

``make handoff`` also writes the GDS, the final netlist and its extraction
to ``build/umon/handoff/`` as ``umon.gds``, ``umon.v`` and ``umon.spef``.
They are not committed, and a copy is checked against the manifest with
``sha256sum``. The netlist includes the scan chains and the clock tree. The
SPEF comes from the kit's one set of RC rules and serves every corner. The
kit has no layout for the two macro types, so the GDS holds them as empty
cells.

1.4 Views check
---------------

``make views-check`` reads the committed LEF and each pair of Liberty views
as a chip top would, by the rule of section 1.2, and instantiates four
copies of the block. It checks the edge, layer, position, size and order of
every signal pin against the pin table and the supply pins' layers. It then
compares, port by port and for rising and falling ports apart, the earliest
and the latest output change and the input setup and hold requirement of
every view with the flat timing of the final netlist and SPEF of the build
folder in the same mode and corner, with the block's derates. A view may be
pessimistic by any amount and optimistic by at most 2 ps or 1%, whichever
is larger. It prints a table a view, with the flat and the view figures and
a verdict for each port.

1.5 Changes in release 1.1
--------------------------

The changes that a chip team sees are listed below.

=========================  ==================================================
Item                       Change
=========================  ==================================================
Register map               CTRL bit 1 is ``MASK_HOLD``, and ``MASK[c]`` is
                           writable while it is set (*Bussum-UMON ports and
                           registers*, sections 1.1, 4.3 and 4.8). A memory
                           test started with the hold kept writes 0x3 to
                           CTRL. Firmware that pins the masks sets the hold
                           again after every reset
Pins and outline           Unchanged. ``umon.lef`` and ``umon_pins.csv``
                           equal release 1.0.1's byte for byte
Liberty views              Rewritten from e01 by the method of section 1.2.
                           The views check passes on both sides in all 7
                           views, worst optimism 0.3 ps (e01)
Constraints                The register clock's port budgets count from
                           ``u_reg_rst_sync.u_first/CLK``, now the register
                           nearest the mean register clock arrival, in place
                           of ``u_regs.interval_limit[16]_reg/CLK``
Scan description           The two new registers are on chains 4 and 5, which
                           now hold 551 flip-flops each. The 140 spare
                           flip-flops stay outside the chains, listed with
                           the reset synchronizers
Timing at the block pins   Setup +33.8 ps, hold +8.7 ps (s09), against
                           +36.9 ps and +8.7 ps in release 1.0.1
Power and IR drop          121.37 mW and 1.69% (s09), as before
=========================  ==================================================

1.6 Changes in release 1.2
--------------------------

Release 1.2 is a metal-only change. The changes that a chip team sees are
listed below.

=========================  ==================================================
Item                       Change
=========================  ==================================================
Register map               STATUS bit 4 is ``MASK_IGN``, set when a MASK
                           write is ignored because ``MASK_HOLD`` is 0, and
                           CTRL bit 2 is ``IGN_CLR``, which clears it when
                           written as 1 with byte strobe 0 and reads as 0.
                           Both resets clear the flag. STATUS bits 15:12,
                           ``REV``, read 1, so firmware can tell this layout
                           from releases 1.0 and 1.1, which read 0
                           (*Bussum-UMON ports and registers*, sections 1.2,
                           4.3 and 4.6). A check that expects STATUS bits
                           15:4 to read 0 no longer holds
Pins and outline           Unchanged. ``umon.lef`` and ``umon_pins.csv``
                           equal release 1.1's byte for byte
Liberty views              Rewritten from m01 by the method of section 1.2.
                           The views check passes on both sides in all 7
                           views, worst optimism 0.3 ps (views check
                           of m01)
Constraints                The register clock's port budgets count from
                           ``u_regs.write_data[17]_reg/CLK``, now the
                           register nearest the mean register clock
                           arrival, in place of
                           ``u_reg_rst_sync.u_first/CLK``
Scan description           The ``MASK_IGN`` flip-flop, ``spare_06_dff4``, is
                           a spare DFFHQNx1 without a scan input. It sits on
                           chain 3 between ``u_regs.class_enable[15]_reg``
                           and ``u_regs.class_enable[12]_reg`` behind a scan
                           multiplexer of spare gates, and the hop through
                           it does not invert. Chain 3 holds 551 flip-flops
                           and still delivers its pattern true. The STIL
                           gives the cell and the new polarity of the cells
                           after it, and lists the other 139 spare
                           flip-flops outside the chains
Spare cell table           Two more columns, the use (``release 1.2``) and
                           the function of each of the 18 spares put to
                           work
Timing at the block pins   Setup +36.7 ps, hold
                           +8.7 ps (s12), against +33.8 ps
                           and +8.7 ps in release 1.1
Power and IR drop          121.37 mW and 1.69% (s12)
=========================  ==================================================

1.7 Changes in release 1.3
--------------------------

Release 1.3 mends three faults where the register block meets the core
domain (a write performed at the edge of a register reset, a count read
dropped by a register reset, and a memory test request written at the edge
at which a test ends), and is laid out anew. The items that change for the
chip are listed below.

=========================  ==================================================
Item                       Change
=========================  ==================================================
Register map and rules     Unchanged. The block now meets *Bussum-UMON ports
                           and registers*, sections 3.1, 4.5, 5.3 and 7.1,
                           in the three cases. STATUS.REV still reads 1
Register clock             ``clk`` through a clock gate on every other edge,
                           high for the first half of that core cycle. The
                           generated clock ``reg_clk`` is defined with edges
                           1, 2 and 5 of ``clk``, period 2.5 ns
Pins and outline           Unchanged. ``umon.lef`` and ``umon_pins.csv``
                           equal release 1.2's byte for byte
Liberty views              Rewritten from r16 by the method of section 1.2.
                           The views check passes on both sides in all 7
                           views, worst optimism 0.2 ps (views check
                           of r16)
Scan description           Rewritten from r16. Chain 3 starts on
                           ``g_engine[4].u_engine.res_pos[1]_reg``, with the
                           divider's flip-flop second
Spare cell table           The 476 spares of r16 in 28 groups, none in use,
                           with name, cell, group and place
Timing at the block pins   Setup +33.2 ps, hold +7.1 ps (s15), against
                           +36.7 ps and +8.7 ps in release 1.2
Power and IR drop          121.60 mW and 1.69% (s15)
=========================  ==================================================

2 Placement
===========

2.1 Pin edges and orientation
-----------------------------

The block has pins on all four edges (*Bussum-UMON ports and registers*,
section 2.6). The sample ports are on the west edge, the way masks on the
east edge, and the AXI4-Lite, test and reset pins on the south edge. ``clk``
is on the north edge at the north-east corner (x = 307.884 um). The supply
pins are the M9 straps, 14 for each net, 1.6 um wide on a 21.6 um pitch and
running from y = 4.311 um to 207.369 um. In R0 the VSS strap of each pair
lies 3.2 um west of its VDD strap, and the first strap is VSS at 7.52 um
from the west edge.

The views are characterised as placed. They are valid for any orientation,
because timing does not depend on orientation, but the pin edges do. The
table below gives the edges for each orientation that the abstract allows
(``SYMMETRY X Y``).

===========  =======  =========  ==========  ===============  ===================
Orientation  Samples  Way masks  ``clk``     AXI4-Lite, test  M9 straps
                                             and resets
===========  =======  =========  ==========  ===============  ===================
R0           west     east       north-east  south            as in the LEF
MY           east     west       north-west  south            pairs reversed
MX           west     east       south-east  north            as in the LEF
R180         east     west       south-west  north            pairs reversed
===========  =======  =========  ==========  ===============  ===================

Each mirror also reverses the pin order along the edges that it flips. The
rotations by 90 degrees are not allowed, because they would turn the M4
edge pins and the M9 straps across their layers' directions.

R0 and MY are recommended. Both keep the clock pin on the north edge, where
the cluster's clock spine ends, and the AXI4-Lite, test and reset pins on
the south edge, so the chip's register bus, test and reset nets reach every
instance from the same side. MY swaps only the two edges that face the
instance's own cluster, the samples and the way masks, and suits a cluster
laid out as the mirror image of another. MX and R180 are allowed but move
``clk`` to a south corner and the south pins to the north edge.

Under MY and R180 the M9 straps land at other x positions with the order of
each pair reversed, and the first strap is VDD at 20.08 um from the west
edge. A chip grid that crosses the straps on Pad and drops vias onto them
takes every orientation as it is. A grid that continues the straps on M9
must be drawn for each orientation.

2.2 Supply and IR drop
----------------------

The block's supply pins are its M9 straps. Its grid is sized for a static
drop within 3% per rail, with 3.0 mW for each of the 16 tag macros and
1.5 mW for each of the 4 counter macros. The figures of the sign-off run
are given below.

======================================  ==================  =====
Figure                                  Value               Run
======================================  ==================  =====
Power, workload run, func, TT           121.6 mW            s15
Static drop, VDD                        1.69% (11.9 mV)     s15
Static drop, VSS                        1.66% (11.6 mV)     s15
======================================  ==================  =====

The drop was computed with ideal supplies at the 14 M9 straps of each net.
On r15 (s06) it was worst at the counter macro of bank 2, and the place of
the worst drop on r16 was not read. The power and the drop are
estimates, because they rest on the macros' abstract power figures. The
chip grid must connect every M9 strap of both nets along its length and
hold the straps at the supply. The block's 3% is spent inside the block, so
the chip's own drop to the straps comes on top of it. Each instance draws
about 174 mA at TT (0.7 V, s15).

3 Clock
=======

The chip drives ``clk`` at the block's pin, at the end of the cluster's
clock spine. The register clock (``reg_clk``) is ``clk`` passed by a clock
gate on every other edge inside the block, high for the first half of that
core cycle. The insertion delays below are taken from the ``clk``
pin on the final extraction of r16 in functional mode
(``scripts/clock_report.tcl`` at each corner alone), as the mean of early
and late arrival at each sink. The port registers are those on the
functional port paths (469 core and 111 register clock flip-flops), and
the core clock's sinks include the macros.

======  ====================  ====================  ====================
Corner  ``core_clk``, port    ``core_clk``, all     ``reg_clk``, port
        registers (ps)        sinks (ps)            registers (ps)
======  ====================  ====================  ====================
SS      338.6                 316.1                 409.0
TT      267.4                 249.2                 303.3
FF      229.5                 214.0                 243.7
======  ====================  ====================  ====================

The neighbours balance their registers to the port registers' mean
arrival, 338.6 ps at SS for the core clock (window 330 to 350 ps) and
409.0 ps for the register clock (window 400 to 420 ps). The chip's clock
tree therefore treats the ``clk`` pin as a sink with that insertion. The
insertion is capped at every sink at SS (mean of early and late arrival,
without the analysis derate). No core clock sink, the macros included,
arrives later than 350 ps, and no register clock sink later than 420 ps.
On r16 the latest core sink, an intake port register, arrives at
347.6 ps and the latest register clock sink at 413.8 ps. The port registers arrive
about 20 ps after the mean of all core registers, because only their
leaves carry extra delay.

A master of the AXI4-Lite port on the core clock uses ``axi_phase`` as its
clock enable. ``axi_phase`` is high in the core cycle that ends with a
register-clock edge, so the master's transfers fall on register edges. The
views time the AXI4-Lite ports against ``clk`` at the register-clock edges,
and the chip's constraints give these paths two core cycles for setup, with
the hold check on the launching edge. In test mode ``axi_phase`` is held
high and the register block runs on ``clk`` itself.

4 Resets
========

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. Both are
synchronized inside the block, so they need no timing relation to ``clk``,
but ``clk`` must run through the whole sequence, because the reset
sequencer and the register block's reset depend on its edges. The core
reset sequence is given below (*Bussum-UMON ports and registers*, section 3,
and *Bussum-UMON block specification*, section 4.2). Cycles are core
cycles.

====  =======================================================================
Step  Event
====  =======================================================================
1     ``core_rst_n`` falls. The core synchronizer output falls at once.
2     At the next core edge the core logic reset is asserted, and
      ``smp0_ready`` and ``smp1_ready`` fall.
3     The register clock runs on for six core cycles. The register block
      takes its reset, and the AXI4-Lite ready and valid outputs and
      ``axi_phase`` fall.
4     The register clock stops low. Samples in flight are lost, all counts
      read zero afterwards, and the way masks return to all ones.
5     ``core_rst_n`` rises. The core synchronizer releases two core edges
      later, and the register clock starts at once.
6     The core logic leaves reset eight core cycles after the synchronizer
      releases, once the register block has taken at least one register
      edge with its reset asserted.
7     The initialization sweep runs for 64 cycles. ``smp0_ready`` and
      ``smp1_ready`` rise at its end, exactly 80 core edges after the
      release of ``core_rst_n``, counting from the first edge after it.
====  =======================================================================

A register reset alone returns the registers to their defaults at the next
register edge. The AXI4-Lite ready and valid outputs and ``axi_phase`` fall
at that edge, and an outstanding transfer is dropped. The core domain keeps
running with its counts and masks. After ``reg_rst_n`` rises the register
block leaves reset at the third register edge, and its outputs rise no
earlier.

5 Memory test
=============

A memory test runs March C- at speed on all 20 macros at once, with
``test_mode`` and ``scan_en`` low and ``clk`` at its functional period. It
is started by a rising edge of ``bist_start``, taken at the core edge where
the pin is first sampled high, or by writing 1 to CTRL.BIST_START, taken at
the core edge after the write is performed. A request during the
initialization sweep runs after the sweep, and a request during a test is
ignored.

The block waits for the allocator to finish, holds the sample ports not
ready from the edge after the request, and lets the samples in flight and a
pending count read complete. The test then takes the macros. The tag
macros are initialized again (64 cycles) as soon as their own 640
operations end, while the counter macros are still tested. Afterwards every
count of both regions is cleared and STATUS.SEQ increases. The way masks
keep their values, so the slices can keep running through a test. A count read made during the
test is held and returns zero after it (*Bussum-UMON ports and registers*,
section 7).

``bist_done`` and ``bist_pass`` fall when a test starts. ``bist_done`` rises
at its end, and ``bist_pass`` with it if no macro failed. A run from an idle
block takes under 1,500 core cycles by design, against a limit of 20,000.
The testbench measured 1,288 cycles (s06), and the same test passed on the
final netlist.

BIST_STAT gives the result by macro. The fail bits are cleared when a test
starts. The bits are listed below with the macro instances of the flat
netlist, where each name is an escaped identifier, and the place of each
macro from the floorplan report (row 0 is the southern row).

=====  ========  =========  ================================================  ================
Bit    Field     Classes    Macro instance                                    Place
=====  ========  =========  ================================================  ================
0      TAG_FAIL  0          ``g_engine[0].u_engine.g_tag[0].u_tag.u_macro``   column 0, row 0
1      TAG_FAIL  1          ``g_engine[0].u_engine.g_tag[1].u_tag.u_macro``   column 1, row 0
2      TAG_FAIL  2          ``g_engine[1].u_engine.g_tag[0].u_tag.u_macro``   column 0, row 1
3      TAG_FAIL  3          ``g_engine[1].u_engine.g_tag[1].u_tag.u_macro``   column 1, row 1
4      TAG_FAIL  4          ``g_engine[2].u_engine.g_tag[0].u_tag.u_macro``   column 0, row 2
5      TAG_FAIL  5          ``g_engine[2].u_engine.g_tag[1].u_tag.u_macro``   column 1, row 2
6      TAG_FAIL  6          ``g_engine[3].u_engine.g_tag[0].u_tag.u_macro``   column 0, row 3
7      TAG_FAIL  7          ``g_engine[3].u_engine.g_tag[1].u_tag.u_macro``   column 1, row 3
8      TAG_FAIL  8          ``g_engine[4].u_engine.g_tag[0].u_tag.u_macro``   column 2, row 0
9      TAG_FAIL  9          ``g_engine[4].u_engine.g_tag[1].u_tag.u_macro``   column 3, row 0
10     TAG_FAIL  10         ``g_engine[5].u_engine.g_tag[0].u_tag.u_macro``   column 2, row 1
11     TAG_FAIL  11         ``g_engine[5].u_engine.g_tag[1].u_tag.u_macro``   column 3, row 1
12     TAG_FAIL  12         ``g_engine[6].u_engine.g_tag[0].u_tag.u_macro``   column 2, row 2
13     TAG_FAIL  13         ``g_engine[6].u_engine.g_tag[1].u_tag.u_macro``   column 3, row 2
14     TAG_FAIL  14         ``g_engine[7].u_engine.g_tag[0].u_tag.u_macro``   column 2, row 3
15     TAG_FAIL  15         ``g_engine[7].u_engine.g_tag[1].u_tag.u_macro``   column 3, row 3
16     CNT_FAIL  0 to 3     ``g_bank[0].u_bank.u_count.u_macro``              east, row 0
17     CNT_FAIL  4 to 7     ``g_bank[1].u_bank.u_count.u_macro``              east, row 2
18     CNT_FAIL  8 to 11    ``g_bank[2].u_bank.u_count.u_macro``              east, row 1
19     CNT_FAIL  12 to 15   ``g_bank[3].u_bank.u_count.u_macro``              east, row 3
20     DONE      --         A test has completed since the core reset         --
21     BUSY      --         A test is requested or running                    --
22     PASS      --         DONE, and no fail bit set                         --
=====  ========  =========  ================================================  ================

6 Scan
======

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
Every flip-flop is on a chain except the two reset synchronizers
(``u_core_rst_sync`` and ``u_reg_rst_sync``, two flip-flops each) and the
140 spare flip-flops, whose clocks are tied off. The two
test modes below both run ``clk`` at up to 100 MHz on every flip-flop, the
register block included.

========  =============  ===========  ===================================
Mode      ``test_mode``  ``scan_en``  Use
========  =============  ===========  ===================================
shift     1              1            Load and unload the chains
capture   1              0            One ``clk`` edge, stuck-at patterns
========  =============  ===========  ===================================

Capture is not at speed. With ``test_mode`` high the register domain takes
``clk`` undivided and the clock gates are held open, so at the functional
period the register block would run at twice its rate. The scan
description's setup procedure pulses both resets low with ``test_mode``
high and then runs ``clk`` for 16 cycles, so the synchronizers and the
reset sequencer have released before the first load.

The chains of layout r16 are listed below, from the scan chain report of
the placement stage. A lockup latch (``scan_lockup_<chain>``, a
``DLLx1_ASAP7_75t_L``) stands where a chain crosses between the core and
the register clock trees, three in all.

=====  ======  ==========  ==============  ========================
Chain  Length  Core cells  Register cells  Lockup latch
=====  ======  ==========  ==============  ========================
0      550     550         0               --
1      551     551         0               --
2      550     550         0               --
3      551     510         41              ``scan_lockup_3``
4      551     443         108             ``scan_lockup_4``
5      550     537         13              ``scan_lockup_5``
6      551     551         0               --
7      551     551         0               --
=====  ======  ==========  ==============  ========================

The kit's scan flip-flops (``SDFH``) have an inverting output only, so the
chains invert from cell to cell. The scan description gives the polarity of
every cell and of every chain, and on r16 chains 1, 3, 4, 6 and 7
deliver their patterns inverted.

7 Estimates and known weaknesses
================================

The macros' Liberty, LEF and power views are abstract, so every figure that
rests on them is an estimate: the power and IR drop of section 2.2, the
timing of every path into and out of a macro (69.9 ps of setup slack into
the macros and 105.2 ps out of them at SS, r15), and the macro arcs inside
the Liberty views.

The weaknesses below matter to an integrator. None of them is a failed
check.

* Hold is thin at the fast corner, +8.7 ps in shift and capture mode and
  +9.4 ps in functional mode, with 10 ps of hold uncertainty in the
  analysis (s06). A top that reads
  the views should keep its own hold margin.
* DRC ran on 141 of the die's 704 windows (s06), as the sign-off command
  samples them.
* The kit has no LVS deck. The metal and vias of the GDS were traced to the
  cells' pins and no device was extracted (s06).
* The macros have a typical timing view only, timed at every corner with a
  10% derate.
* Scan capture is not at speed (section 6).
* The views' setup and hold requirements are single values, measured with
  an ideal edge at each input pin. A top that drives an input with a slow
  edge delays the block's first buffer, which the setup requirement does
  not include.
