.. ===========================================================================
.. interface.rst
.. Ports, registers and ordering rules of umon
.. ===========================================================================

======================================
Bussum-UMON ports and registers
======================================

1 Scope
=======

This document gives everything that can be seen at the ports of ``umon``:
the signals, their timing, the register map, the counts and way masks, and
the outcome wherever two requests can meet on one address or resource. A
testbench written from this document alone must be able to check the block.

1.1 Changes in release 1.1
--------------------------

Release 1.1 adds firmware-pinned way masks. The firmware of a server that
runs a latency-critical tenant must be able to fix the way partition while
the block goes on measuring the utility curves. CTRL gains the MASK_HOLD
bit, and the MASK registers can be written while it is set. The ports are
unchanged. The rules are given in sections 2.4, 3.1, 4.2, 4.3, 4.8, 6.2, 7.1
and 8.

The RTL freeze of release 1.0 is lifted for this change alone, with this
record as its reason. One existing test changed, because it asserted the
old register map. The table below gives it.

======  ==============================  ==============  ==================
Test    Check                           Release 1.0     Release 1.1
======  ==============================  ==============  ==================
axi     Read of CTRL after a write of   0x0000_0000     0x0000_0002
        0xFFFF_FFFE                     (CTRL read as   (bit 1 of the
                                        0)              write sets
                                                        MASK_HOLD)
======  ==============================  ==============  ==================

The new tests mask_hold, mask_write, mask_reset and mask_edges check every
rule of this release. They run after axi in the same bench run.

1.2 Changes in release 1.2
--------------------------

Release 1.2 reports ignored MASK writes and the layout revision. Firmware
that pins the masks must be able to see that a MASK write was ignored
because MASK_HOLD was 0, and every firmware must be able to tell one layout
revision from the next. STATUS gains the sticky flag MASK_IGN and the
read-only field REV, and CTRL gains IGN_CLR, which clears the flag. The
ports, the other registers and every rule of release 1.1 are unchanged. The
rules of this release are given in sections 3.1, 4.1, 4.2, 4.3, 4.6, 4.8,
7.1 and 8.

The change is made in metal alone on the release 1.1 layout. The RTL freeze
is lifted for this change alone, with this record as its reason. Checks
that asserted STATUS bits 15:4 as reserved no longer hold. The table below
gives the new values.

==================  ==============  ===================================
Check               Release 1.1     Release 1.2
==================  ==============  ===================================
STATUS bits 15:4,   0x000           REV = 1 in bits 15:12, MASK_IGN in
every read          (reserved)      bit 4, 0 in bits 11:5
==================  ==============  ===================================

The tests mask_hold, mask_write and mask_reset write masks with the hold
clear, so their STATUS reads after those writes now expect MASK_IGN set.
The new tests ignore_set, ignore_clear, ignore_bist and ignore_reset check
every rule of this release. They run in the existing bench runs, after
mask_edges, bist and core_reset.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below by interface. All inputs are sampled and all
outputs launched on the rising edge of the clock given in the table.

=================  =====  ======  ==========  ======================================
Port               Dir    Width   Clock       Function
=================  =====  ======  ==========  ======================================
``clk``            in     1       --          Core clock, 1.25 ns
``core_rst_n``     in     1       async       Core reset, active low
``reg_rst_n``      in     1       async       Register block reset, active low
``smp0_valid``     in     1       core        Sample valid, port 0
``smp0_ready``     out    1       core        Sample ready, port 0
``smp0_class``     in     4       core        Service class of the sample
``smp0_addr``      in     44      core        Line address of the sample
``smp1_*``         --     --      core        Port 1, same as port 0
``way_mask``       out    256     core        Way masks, class c in bits 16c+15..16c
``axi_awvalid``    in     1       reg         Write address valid
``axi_awready``    out    1       reg         Write address ready
``axi_awaddr``     in     12      reg         Write byte address
``axi_wvalid``     in     1       reg         Write data valid
``axi_wready``     out    1       reg         Write data ready
``axi_wdata``      in     32      reg         Write data
``axi_wstrb``      in     4       reg         Write byte strobes
``axi_bvalid``     out    1       reg         Write response valid
``axi_bready``     in     1       reg         Write response ready
``axi_bresp``      out    2       reg         Write response, always OKAY (00)
``axi_arvalid``    in     1       reg         Read address valid
``axi_arready``    out    1       reg         Read address ready
``axi_araddr``     in     12      reg         Read byte address
``axi_rvalid``     out    1       reg         Read data valid
``axi_rready``     in     1       reg         Read data ready
``axi_rdata``      out    32      reg         Read data
``axi_rresp``      out    2       reg         Read response, always OKAY (00)
``axi_phase``      out    1       core        High in the core cycle that ends with a
                                              rising edge of the register clock
``test_mode``      in     1       core        Test mode, 0 in functional operation
``scan_en``        in     1       core        Scan shift enable
``scan_in``        in     8       core        Scan chain inputs
``scan_out``       out    8       core        Scan chain outputs
``bist_start``     in     1       core        A rising edge starts a memory test
``bist_done``      out    1       core        Memory test complete
``bist_pass``      out    1       core        Memory test complete and passed
=================  =====  ======  ==========  ======================================

The AXI4-Lite protection signals are not ports. The register interface
accepts every access as unprivileged and secure.

2.2 Clocks
----------

The block has one clock input. The register clock (``reg_clk``) is ``clk``
passed by a clock gate on every other rising edge inside the block, and is
high for the first half of that core cycle. Its rising edges coincide with
every other rising edge of ``clk``, so every register-clock edge is also a
core edge.
``axi_phase`` marks the core cycle that ends with a register-clock edge, so a
neighbour on the core clock can run the AXI4-Lite master with ``axi_phase``
as its clock enable. In the rest of this document a *core edge* is a rising
edge of ``clk`` and a *register edge* is a rising edge of ``reg_clk``.

In test mode (``test_mode`` = 1) the register block runs on ``clk`` itself.

2.3 Sample ports
----------------

A sample is transferred on a core edge at which both ``smpN_valid`` and
``smpN_ready`` are high. Each port transfers at most one sample per cycle.
``smpN_ready`` comes from a register and never depends on ``smpN_valid``,
``smpN_class`` or ``smpN_addr`` of the same cycle. A master may hold valid
high and wait, and may change the sample only after it has been transferred.

``smpN_ready`` is low while the core domain is in reset, during the
initialization sweep that follows every core reset, and from the edge after
a memory test is started until the test has finished. It is also low while
the port's skid buffer is full.

2.4 Way masks
-------------

``way_mask`` holds one 16-bit mask for each class. Bit w of class c's mask
allows class c to allocate in way w of every slice. All masks change
together on one core edge when an allocation completes, unless firmware
holds them and writes them itself (section 6.2). They reset to all ones at
a core reset, and keep their values through a memory test and a register
reset.

2.5 Test pins
-------------

``test_mode`` and ``scan_en`` are 0 in functional operation. In scan shift
(both 1) the eight chains run from ``scan_in[i]`` to ``scan_out[i]`` at up to
100 MHz. ``bist_start``, ``bist_done`` and ``bist_pass`` are described in
section 6.

2.6 Pin placement
-----------------

The outline and the pins are frozen. The die is 313.20 x 211.68 um and the
core 304.56 x 203.04 um, centred on it. Every signal pin is a single shape on
the die edge, on M4 on the west and east edges and on M5 on the south and
north edges. The pin table ``flow/umon_pins.csv`` gives each pin's edge,
layer, order, centre and size, and the floorplan places every pin from it.
The abstract carries the same order.

The order below counts along each edge, south to north on the west and east
edges and west to east on the south and north edges. Positions are pin
centres, y on the west and east edges and x on the south and north edges.
Sample pins are 0.500 x 0.024 um, way mask pins the same, the clock pin
0.024 x 0.500 um, and the south edge pins 0.024 x 0.084 um.

========  =====  =========  ================  ==========================
Edge      Layer  Order      Position (um)     Pins
========  =====  =========  ================  ==========================
west      M4     0-43       5.340-92.652      ``smp0_addr[0:43]``
west      M4     44-47      94.668-100.764    ``smp0_class[0:3]``
west      M4     48         102.780           ``smp0_ready``
west      M4     49         104.844           ``smp0_valid``
west      M4     50-93      106.860-194.172   ``smp1_addr[0:43]``
west      M4     94-97      196.188-202.284   ``smp1_class[0:3]``
west      M4     98         204.300           ``smp1_ready``
west      M4     99         206.364           ``smp1_valid``
east      M4     0-255      4.716-206.940     ``way_mask[0:255]``
north     M5     0          307.884           ``clk``
south     M5     0-7        89.628-91.308     ``scan_in[0:7]``
south     M5     8          154.908           ``bist_done``
south     M5     9          155.148           ``test_mode``
south     M5     10-11      155.388-155.628   ``scan_out[6:7]``
south     M5     12         155.868           ``scan_out[3]``
south     M5     13         156.108           ``reg_rst_n``
south     M5     14         156.348           ``scan_out[2]``
south     M5     15         156.588           ``scan_out[4]``
south     M5     16         156.828           ``core_rst_n``
south     M5     17         157.068           ``scan_en``
south     M5     18         157.308           ``scan_out[1]``
south     M5     19         157.548           ``bist_pass``
south     M5     20         157.788           ``scan_out[0]``
south     M5     21         158.028           ``bist_start``
south     M5     22         158.268           ``scan_out[5]``
south     M5     23         235.068           ``axi_wdata[27]``
south     M5     24         235.308           ``axi_wdata[14]``
south     M5     25         235.548           ``axi_wdata[21]``
south     M5     26         235.788           ``axi_bready``
south     M5     27         236.028           ``axi_wdata[7]``
south     M5     28         236.268           ``axi_wdata[29]``
south     M5     29-30      236.508-236.748   ``axi_wdata[10:9]``
south     M5     31         236.988           ``axi_wdata[23]``
south     M5     32         237.228           ``axi_rdata[16]``
south     M5     33         237.468           ``axi_araddr[6]``
south     M5     34         237.708           ``axi_rdata[27]``
south     M5     35         237.948           ``axi_rdata[21]``
south     M5     36         238.188           ``axi_bvalid``
south     M5     37         238.428           ``axi_wdata[18]``
south     M5     38         238.668           ``axi_awaddr[10]``
south     M5     39         238.908           ``axi_awvalid``
south     M5     40         239.148           ``axi_rdata[15]``
south     M5     41         239.388           ``axi_wstrb[0]``
south     M5     42         239.628           ``axi_rdata[19]``
south     M5     43         239.868           ``axi_rdata[13]``
south     M5     44         240.108           ``axi_wdata[16]``
south     M5     45         240.348           ``axi_rdata[24]``
south     M5     46         240.588           ``axi_rdata[26]``
south     M5     47         240.828           ``axi_awaddr[6]``
south     M5     48         241.068           ``axi_rdata[2]``
south     M5     49         241.308           ``axi_rdata[31]``
south     M5     50         241.548           ``axi_wdata[5]``
south     M5     51         241.788           ``axi_rdata[6]``
south     M5     52         242.028           ``axi_rdata[8]``
south     M5     53         242.268           ``axi_wvalid``
south     M5     54         242.508           ``axi_rresp[1]``
south     M5     55         242.748           ``axi_rdata[20]``
south     M5     56         242.988           ``axi_awaddr[3]``
south     M5     57         243.228           ``axi_wdata[13]``
south     M5     58         243.468           ``axi_awaddr[2]``
south     M5     59         243.708           ``axi_rdata[9]``
south     M5     60         243.948           ``axi_awaddr[8]``
south     M5     61         244.188           ``axi_wdata[20]``
south     M5     62         244.428           ``axi_bresp[1]``
south     M5     63         244.668           ``axi_wdata[24]``
south     M5     64         244.908           ``axi_rdata[12]``
south     M5     65         245.148           ``axi_wdata[28]``
south     M5     66         245.388           ``axi_wdata[17]``
south     M5     67         245.628           ``axi_wdata[0]``
south     M5     68         245.868           ``axi_wdata[25]``
south     M5     69         246.108           ``axi_wdata[12]``
south     M5     70         246.348           ``axi_rdata[29]``
south     M5     71         246.588           ``axi_wready``
south     M5     72         246.828           ``axi_rdata[5]``
south     M5     73         247.068           ``axi_wstrb[3]``
south     M5     74         247.308           ``axi_rresp[0]``
south     M5     75         247.548           ``axi_araddr[4]``
south     M5     76         247.788           ``axi_araddr[7]``
south     M5     77         248.028           ``axi_arready``
south     M5     78         248.268           ``axi_wdata[1]``
south     M5     79         248.508           ``axi_awaddr[4]``
south     M5     80         248.748           ``axi_awaddr[7]``
south     M5     81         248.988           ``axi_awready``
south     M5     82         249.228           ``axi_wdata[31]``
south     M5     83         249.468           ``axi_phase``
south     M5     84         249.708           ``axi_rdata[11]``
south     M5     85         249.948           ``axi_wstrb[2]``
south     M5     86         250.188           ``axi_wdata[6]``
south     M5     87         250.428           ``axi_rdata[1]``
south     M5     88         250.668           ``axi_rdata[22]``
south     M5     89         250.908           ``axi_rdata[25]``
south     M5     90         251.148           ``axi_araddr[3]``
south     M5     91         251.388           ``axi_rdata[30]``
south     M5     92         251.628           ``axi_rdata[4]``
south     M5     93         251.868           ``axi_rdata[7]``
south     M5     94         252.108           ``axi_rready``
south     M5     95         252.348           ``axi_rvalid``
south     M5     96         252.588           ``axi_wdata[11]``
south     M5     97         252.828           ``axi_wdata[15]``
south     M5     98         253.068           ``axi_wdata[19]``
south     M5     99         253.308           ``axi_wdata[22]``
south     M5     100        253.548           ``axi_wdata[26]``
south     M5     101        253.788           ``axi_wdata[2]``
south     M5     102        254.028           ``axi_wdata[4]``
south     M5     103        254.268           ``axi_wdata[8]``
south     M5     104        254.508           ``axi_wstrb[1]``
south     M5     105        254.748           ``axi_araddr[11]``
south     M5     106        254.988           ``axi_araddr[5]``
south     M5     107        255.228           ``axi_araddr[9]``
south     M5     108        255.468           ``axi_arvalid``
south     M5     109        255.708           ``axi_awaddr[5]``
south     M5     110        255.948           ``axi_awaddr[11]``
south     M5     111        256.188           ``axi_bresp[0]``
south     M5     112        256.428           ``axi_rdata[10]``
south     M5     113        256.668           ``axi_rdata[14]``
south     M5     114        256.908           ``axi_rdata[18]``
south     M5     115        257.148           ``axi_rdata[23]``
south     M5     116        257.388           ``axi_wdata[30]``
south     M5     117        257.628           ``axi_araddr[8]``
south     M5     118        257.868           ``axi_awaddr[9]``
south     M5     119        258.108           ``axi_rdata[0]``
south     M5     120        258.348           ``axi_rdata[17]``
south     M5     121        258.588           ``axi_rdata[3]``
south     M5     122        258.828           ``axi_araddr[2]``
south     M5     123        259.068           ``axi_rdata[28]``
south     M5     124        259.308           ``axi_wdata[3]``
south     M5     125        259.548           ``axi_araddr[10]``
south     M5     126-127    259.788-260.028   ``axi_araddr[0:1]``
south     M5     128-129    260.268-260.508   ``axi_awaddr[0:1]``
========  =====  =========  ================  ==========================


3 Resets
========

3.1 Reset behaviour
-------------------

Each domain has its own reset input. Both are asserted asynchronously and
may be asserted between clock edges. Either reset may be as short as one
core cycle, with the same effect as a longer one. Inside the block,
assertion and release are both moved onto clock edges, so every output
changes only on an edge of its own clock.

The table below gives what each reset does. Cycles are core cycles.

=====================  ======================================================
Reset                  Effect
=====================  ======================================================
``core_rst_n`` low     Both domains are reset. ``smpN_ready`` falls at the
                       first core edge after the assertion. The register
                       clock keeps running for six core cycles, so that the
                       register block takes its reset and the AXI4-Lite ready
                       and valid outputs and ``axi_phase`` fall, and then
                       stops low. Samples in flight are lost, and all counts
                       read zero afterwards. The way masks are all ones
                       from the second core edge after the assertion. A
                       mask that a MASK write or an allocation loads on the
                       first is driven for that one cycle. MASK_HOLD
                       clears, so the allocator drives the masks again
                       until firmware sets the hold and writes them anew.
                       MASK_IGN clears.
``core_rst_n`` high    The register clock starts first. The core logic leaves
                       reset eight core cycles after the internal reset
                       synchronizer releases, after the register block has
                       taken at least one register edge with its reset
                       asserted. The initialization sweep (64 cycles) then
                       runs, and ``smpN_ready`` rises at its end, exactly 80
                       core edges after the release, counting from the
                       first edge after it.
``reg_rst_n`` low      The register block returns to its defaults. The
                       AXI4-Lite ready and valid outputs and ``axi_phase``
                       fall at the next register edge, and an outstanding
                       transfer is dropped. The core domain keeps running
                       and keeps its counts and masks, but sees the default
                       register values (section 4) from then on. MASK_HOLD
                       clears with the other registers, so the masks keep
                       their values until the next allocation completes
                       (section 6.2). MASK_IGN clears as well.
``reg_rst_n`` high     The register block leaves reset at the third register
                       edge after the release. Its outputs rise no earlier.
=====================  ======================================================

No port accepts a transfer while the logic behind it is in reset or
initializing. An access in the first cycle after the ready output of a port
rises is accepted and completed normally.

4 Registers
===========

4.1 Access rules
----------------

Registers are 32 bits wide and word aligned. The two low address bits are
ignored on reads and writes. A write updates only the bytes whose strobes
are set. Reads of unmapped addresses return zero, writes to them and
to read-only registers are ignored, and every response is OKAY. Such writes
leave STATUS.MASK_IGN unchanged. Only a MASK write that is ignored because
MASK_HOLD is 0 sets it (section 4.8).

The slave takes one write and one read at a time. ``axi_awready`` and
``axi_wready`` are high together when the slave is idle, and the write is
performed when both the address and the data have been transferred. The
address and data may be transferred in either order or on the same edge.
``axi_bvalid`` rises on the register edge after the write is performed.
The write is performed at the register edge after the later of the two
transfers. ``axi_arready`` is high when no read is in progress. A register
read samples the register at the register edge after the address transfer
and returns ``axi_rvalid`` from that edge, so a read and a write transferred
on the same edge return the value before the write. Count reads take longer
(section 5.3).

4.2 Register map
----------------

The registers are listed below.

==============  ==========  ======  ================  ============================
Address         Name        Access  Reset             Function
==============  ==========  ======  ================  ============================
0x000           CTRL        RW      0x0000_0000       Control
0x004           INTERVAL    RW      0x0001_0000       Interval length in core
                                                      cycles
0x008           CLASS_EN    RW      0x0000_FFFF       Classes that are counted
0x00C           STATUS      RO      --                Region, busy flags,
                                                      ignored MASK write,
                                                      revision, interval
                                                      sequence count
0x010           BIST_STAT   RO      0x0000_0000 at    Memory test results
                                    a core reset. A
                                    register reset
                                    keeps it
0x100 + 4c      MASK[c]     RW      0x0000_FFFF       Way mask of class c,
                                                      c = 0 to 15, writable
                                                      while MASK_HOLD is 1
0x400 + 0x40r   MISS[r][c]  RO      --                Miss count of class c in
+ 4c                                                  region r
0x800 + 0x400r  HIT[r][c]   RO      --                Hit count of class c at
+ 0x40c + 4p    [p]                                   stack position p in
                                                      region r, p = 0 to 15
==============  ==========  ======  ================  ============================

4.3 CTRL
--------

The bits of CTRL are given below.

=====  ============  ========================================================
Bit    Name          Function
=====  ============  ========================================================
0      BIST_START    Writing 1 requests a memory test. Reads as 0.
1      MASK_HOLD     Holds the way masks for firmware. While it is 1 the
                     MASK registers can be written and allocations leave
                     the masks unchanged (section 6.2). Reads the stored
                     value, reset 0.
2      IGN_CLR       Writing 1 clears STATUS.MASK_IGN. Reads as 0.
31:3   --            Reserved, read as 0.
=====  ============  ========================================================

A write with byte strobe 0 set writes all three bits at the register edge
at which it is performed. A write without byte strobe 0 changes nothing,
whatever its other strobes and its data. The effect of each value of bits
2:0 is given below. Bits 31:3 of the written data are ignored.

=====  ==================================================================
Value  Effect
=====  ==================================================================
0x0    Clears MASK_HOLD
0x1    Requests a memory test and clears MASK_HOLD
0x2    Sets MASK_HOLD
0x3    Requests a memory test and sets MASK_HOLD
0x4    Clears MASK_HOLD and MASK_IGN
0x5    Requests a memory test, clears MASK_HOLD and clears MASK_IGN
0x6    Sets MASK_HOLD and clears MASK_IGN
0x7    Requests a memory test, sets MASK_HOLD and clears MASK_IGN
=====  ==================================================================

Values 0x0 to 0x3 leave MASK_IGN as it is. Because every write with byte
strobe 0 also writes MASK_HOLD, firmware that clears the flag writes the
hold it wants to keep, for example 0x6 while the masks are pinned.

4.4 INTERVAL
------------

INTERVAL holds the interval length in core cycles. A value below 4,096 is
stored as 4,096, and reads return the stored value. A new value applies to
the interval that is running, from the next core cycle. If the running
interval is already longer than the new value, it ends at once. While a
memory test holds the timer, such an interval ends on the first edge at
which the timer runs again.

4.5 CLASS_EN
------------

Bit c (c = 0 to 15) enables class c. A sample of a disabled class is
transferred at its port and discarded at intake, so it changes no count. A
write performed at register edge r, or a register reset that takes effect
there, applies to every sample transferred at core edge r + 1 or later, and
to an earlier one still held in its port after core edge r + 1. Bits 31:16
are reserved and read as 0.

4.6 STATUS
----------

The fields of STATUS are given below.

=======  ============  ======================================================
Bits     Name          Function
=======  ============  ======================================================
0        REGION        The current region, to which samples are counted
1        INIT_BUSY     The initialization sweep is running
2        BIST_BUSY     A memory test is requested or running
3        ALLOC_BUSY    The allocator is running
4        MASK_IGN      A MASK write has been ignored since the flag was last
                       cleared (section 4.8). Sticky, reset 0
11:5     --            Reserved, 0
15:12    REV           Layout revision, 1 in releases 1.2 and 1.3
31:16    SEQ           Interval sequence count
=======  ============  ======================================================

MASK_IGN sets at the register edge at which an ignored MASK write is
performed. It then stays set until a CTRL write with byte strobe 0 set and
IGN_CLR at 1 is performed, or until either reset (section 3.1). It tells
firmware that at least one MASK write was lost, not which one or how many.

REV is fixed in the layout. Bits 15:12 read 0 in releases 1.0 and 1.1, where
they are reserved, and each later metal-only change raises REV by one.
Release 1.3, laid out anew from its RTL, keeps REV at 1.

SEQ resets to 0 and increases by one (modulo 65,536) at every interval end
and at the end of every memory test, because a test clears the counts.
Firmware that reads SEQ before and after a sweep of the counts knows that
the sweep saw one interval if both reads are equal.

4.7 BIST_STAT
-------------

The fields of BIST_STAT are given below.

=======  ============  ======================================================
Bits     Name          Function
=======  ============  ======================================================
15:0     TAG_FAIL      Bit c set: the tag macro of class c failed
19:16    CNT_FAIL      Bit b set: the counter macro of bank b failed
20       DONE          A test has completed since the core reset
21       BUSY          A test is requested or running
22       PASS          DONE, and no macro failed
31:23    --            Reserved, 0
=======  ============  ======================================================

The fail bits are cleared when a test starts.

4.8 MASK
--------

MASK[c] holds the way mask of class c, which is driven on
``way_mask[16c+15:16c]``. Its fields are given below.

=======  ============  ======================================================
Bits     Name          Function
=======  ============  ======================================================
14:0     MASK          Bit w set: class c may allocate in way w. Writable
                       while MASK_HOLD is 1
15       --            Way 15, always 1, so way 15 is shared by every class
31:16    --            Reserved, 0
=======  ============  ======================================================

A MASK write takes effect only if MASK_HOLD is 1 at the register edge on
which the write is performed. Byte strobe 0 then writes bits 7:0 from
``axi_wdata[7:0]``, and byte strobe 1 writes bits 14:8 from
``axi_wdata[14:8]``. Bit 15 stays 1 whatever ``axi_wdata[15]`` is, and byte
strobes 2 and 3 and ``axi_wdata[31:16]`` are ignored. The time at which a
written mask reaches ``way_mask`` is given in section 6.2.

A MASK write while MASK_HOLD is 0 is ignored as a whole, with an OKAY
response, and changes no mask bit. It sets STATUS.MASK_IGN at the register
edge at which it is performed, whatever its byte strobes, so a write with no
strobe set sets the flag as well. A MASK write while MASK_HOLD is 1 leaves
the flag as it is, also when no strobe is set.

5 Counting
==========

5.1 Shadow tags
---------------

Intake turns each sample into a set index and a partial tag:

* set index ``s = addr[5:0] ^ addr[11:6]``
* partial tag ``t = addr[23:12] ^ addr[35:24] ^ {4'b0, addr[43:36]}``,
  replaced by 1 where it comes out as 0

Each class keeps 64 sets of 16 ways. Each way holds a partial tag, where 0
marks an empty way, and a stack position from 0 (most recently used) to 15
(least recently used). The positions of a set are always a permutation of 0
to 15. After the initialization sweep every way is empty and way w holds
position w.

A sample of class c to set s with tag t is processed as follows:

* Hit: a way holds t. Its position p is the hit position. Ways with a
  position below p move down by one, and the hit way takes position 0.
* Miss: no way holds t. The way at position 15 takes tag t and position 0,
  and every other way moves down by one. The hit position is 16.

The count of class c at position p (0 to 16, where 16 is the miss count) is
then increased by one. A hit at position p is a hit in a cache that gives
the class at least p + 1 ways. Counts are 32 bits and wrap.

Samples of one class are processed in the order of their transfer. Two
samples transferred on the same edge are ordered port 0 first, so a sample
on port 1 to the same class, set and tag as the sample on port 0 hits at
position 0.

5.2 Regions and intervals
-------------------------

Each count exists twice, in region 0 and region 1. The current region
(STATUS.REGION) receives the counts, and the other region holds those of
the last interval. The interval timer counts core cycles. When it reaches
INTERVAL the interval ends: the current region flips, every count of the new
current region reads zero from then on, SEQ increases, and the allocator
starts on the region that was current. A sample is counted in the region
that is current when its count is read for the increment, so samples in
flight at an interval end are counted in whichever interval the pipeline
reaches them in. The timer starts after the initialization sweep, with
region 0 current and both regions zero. It holds from the edge after the one
that takes a memory test request, and runs again from the edge after
``bist_done`` rises. An interval that ends on the edge that takes the
request still ends there, and the test waits for its allocation.

An interval end that falls due while the allocator is still running waits
until the allocator has finished. The minimum interval of 4,096 cycles is
longer than any allocation.

5.3 Count reads
---------------

Firmware reads counts by physical region at the HIT and MISS addresses. A
count read returns every increment written up to and including the core
edge on which the read samples the counter bank. Where a read and an
increment of the same count meet on that edge, the read returns the new
count. A count read takes at most 24 register cycles from the address
transfer to ``axi_rvalid`` when no memory test or initialization sweep is
running. A count read transferred during the sweep completes within 24
register cycles of the sweep's end. Without contention, a count read
transferred at register edge a samples the bank at core edge a + 2 (two
core edges after a). It then observes every sample that was transferred at
core edge a - 4 or earlier. Increments take the read port
first, so a read whose cycle is taken by an increment samples the bank one or
more cycles later, and observes every increment written up to then. Where a
firmware read and an allocator read wait for the same free cycle of a bank,
the one that the bank did not serve last takes it, so a firmware read waits
for at most one allocator read. A count read made while an allocation runs
therefore takes at most one register cycle longer than the same read in an
idle block, and every bank keeps serving the allocator in turn.

A count read that is pending when a memory test is started completes before
the test takes the macros. A count read transferred while a test is running
is held and completes after the test, and returns zero, because the test
clears the counts.

5.4 Throughput and latency
--------------------------

With the classes evenly loaded, the block takes two samples per cycle. One
class alone is processed at one sample every two cycles. Without contention
a sample transferred at core edge t has its count written at core edge
t + 5, or at t + 6 where it waits one cycle for its engine's issue slot,
because each engine starts a sample only every other cycle.

6 Allocation
============

6.1 Lookahead
-------------

At each interval end the allocator reads the hit counts of the region that
was current (positions 0 to 15 of every class) and hands out up to 15 of the
16 ways. Let h(c, p) be the hit count of class c at position p, and a(c) the
number of ways given to class c so far (initially 0). While ways remain
(R > 0):

1. For every class c and every k from 1 to R, the gain is
   g(c, k) = h(c, a(c)) + ... + h(c, a(c) + k - 1), and the utility per way
   is g(c, k) / k. Each class's best k is the one with the highest utility
   per way, the smallest such k on a tie.
2. The class with the highest utility per way is chosen, the lowest class
   index on a tie. If that utility is 0, allocation stops.
3. The chosen class receives its k ways: a(c) increases by k and R
   decreases by k.

Utilities are compared exactly, by cross products of gains and way counts.

6.2 Masks
---------

Ways are given out in class order: class 0 receives ways 0 to a(0) - 1,
class 1 the next a(1) ways, and so on. The ways left over, always including
way 15, are shared: their bits are set in every class's mask. A class with
no hits therefore keeps the shared ways only, and every class has at least
one way. The new masks take effect together on one core edge at the end of
the allocation. An allocation reads at most 480 words from each counter
bank. It ends within 4,000 core cycles of the interval end under any load,
and within 700 when the banks are otherwise idle.

Firmware pins the masks by setting CTRL.MASK_HOLD and writing the MASK
registers (section 4.8). While the hold is set, an allocation leaves the
masks unchanged. Allocations still run at every interval end, and the
counts, the region flip, SEQ and ALLOC_BUSY behave as without the hold.

The allocator uses a copy of MASK_HOLD that takes its value at every core
edge and is 0 during a core reset. When MASK_HOLD changes at register edge
r, the copy changes at core edge r + 1. An allocation whose masks would load
at core edge r + 2 or later therefore obeys the new value, and one that
completes at r + 1 or earlier obeys the old one. After MASK_HOLD is cleared
the masks keep their written values until the next allocation that
completes with the copy at 0, and that allocation changes all masks
together.

A MASK write performed at register edge r drives all of its written bits
onto ``way_mask`` together at core edge r + 1. This is one core cycle before
``axi_bvalid`` rises at register edge r + 2, and never later. Masks written
one after another change one class at a time.

7 Memory test
=============

7.1 Operation
-------------

A memory test runs March C- at speed on all 20 macros at once. It is
requested by writing CTRL.BIST_START or by a rising edge on ``bist_start``.
A request is taken at the core edge after it is seen. The block then waits
until the allocator is idle, holds the sample ports not ready, and lets the
samples in flight and a pending count read complete. The test then takes the
macros. The tag macros need 640 operations and the counter macros 1,280.
The tag macros are initialized again (64 cycles, STATUS.INIT_BUSY high) as
soon as their own 640 operations end, while the counter macros are still
tested. After the test every count of both regions is cleared, SEQ
increases, and ``bist_done`` rises. The way masks keep their values through
a test, and STATUS.REGION is left as it is. Because a CTRL write with byte
strobe 0 set also writes MASK_HOLD, a test started by writing CTRL = 0x1
clears MASK_HOLD, and one started by writing 0x3 keeps it. Neither changes
MASK_IGN, and a test started by writing 0x5 or 0x7 also clears the flag. A
run from an idle block finishes in under 1,500 core cycles.

The mask registers take no part in the initialization sweep, so MASK and
CTRL writes are performed whenever the slave takes them, also during a test
and during the sweep after a core reset. No accepted write is lost.
MASK_IGN therefore sets and clears during a test and a sweep as at any other
time.

A rising edge on ``bist_start`` is taken at the core edge where the pin is
first sampled high. A write of CTRL.BIST_START is taken at the core edge
after the write is performed. The sample ports are not ready from the
following edge. A request taken during the initialization sweep is held
and runs after the sweep, and keeps the sample ports not ready from the
sweep into the test. A request taken while another is pending or a test
runs, up to and including the core edge at which ``bist_done`` rises, is
ignored, and one taken after that edge starts a test.

``bist_done`` and ``bist_pass`` fall when a test starts. ``bist_done`` rises
at its end, and ``bist_pass`` rises with it if no macro failed. Both then
hold until the next test or a core reset. BIST_STAT.DONE stays set from the
first completed test until a core reset, and BIST_STAT.PASS is DONE with no
fail bit set. In test mode ``axi_phase`` is held high.

8 Meeting requests
==================

The outcome where two requests can meet on one address or resource is given
below.

==========================================  =================================
Case                                        Outcome
==========================================  =================================
Both sample ports, same class or set, on    Port 0's sample is processed
one edge                                    first
A sample and a memory test request on one   The sample is processed and
edge                                        counted, then cleared by the test
AXI4-Lite write and read to one register,   The read returns the value before
performed on one register edge              the write
Firmware count read and an increment of     The read returns the count with
the same count on one edge                  the increment (section 5.3)
Firmware count read and the allocator on    Both complete, in turn. The
one bank                                    read waits for at most one
                                            allocator read (section 5.3)
Interval end while the allocator runs       The interval end waits for the
                                            allocator (section 5.2)
Memory test request while the allocator     The test waits for the allocator
runs
Count read during a memory test             Held until the test ends, returns
                                            zero (section 5.3)
MASK write and an allocation completing on  The write applies. MASK_HOLD is
one core edge                               set, so the allocation leaves the
                                            masks (section 6.2)
CTRL write and an allocation completing     Decided by the edge at which the
                                            allocator's copy of MASK_HOLD
                                            changes (section 6.2)
MASK or CTRL write at the start or end of   Performed as usual. The test does
a memory test                               not touch the masks
CTRL write and MASK write on one edge       Never on one edge, because the
                                            slave takes one write at a time.
                                            A MASK write sees MASK_HOLD as
                                            left by the CTRL writes performed
                                            before it
MASK write and a core reset on one core     The written mask is driven for
edge                                        one cycle. The masks are all ones
                                            from the second core edge after
                                            the assertion (section 3.1)
Ignored MASK write and a CTRL write with    Never on one edge, because the
IGN_CLR set                                 slave takes one write at a time.
                                            MASK_IGN shows the later of the
                                            two
STATUS read that samples at the edge at     The read returns MASK_IGN as it
which a write sets or clears MASK_IGN       was before the write (section
                                            4.1)
Either reset and a MASK or CTRL write on    The reset wins, and the write is
one register edge                           not performed. MASK_IGN is 0
                                            after either reset, whatever
                                            write was performed before the
                                            reset took effect
Ignored MASK write or CTRL write with       Performed as usual, so MASK_IGN
IGN_CLR set, during the initialization      sets or clears (section 7.1)
sweep or a memory test
Core reset alone                            Section 3
Register reset alone                        Section 3
==========================================  =================================
