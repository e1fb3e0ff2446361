.. ===========================================================================
.. design_review.rst
.. Findings of the plan reviews and their tests
.. ===========================================================================

========================
Bussum-UMON plan review
========================

1 Findings
==========

The plan was reviewed twice by reading only, against the requirements, with
concrete cases worked through it. The first review hunted failures in
ordinary operation, in limits and mode changes, and in budgets. The second
added five cases (S1 to S5). Each finding below was fixed in the plan before
the RTL was written, and each names the testbench run or the run record that
covers it.

The findings are listed below.

=====  ==============================================  ========  ==============================================  ==========================================
ID     Failing case                                    Severity  Fix                                             Test or run
=====  ==============================================  ========  ==============================================  ==========================================
R1     Two engines at peak keep a bank's read port     High      A waiting reader reserves a cycle two cycles    test=bank_load
       busy every cycle. A reader that had waited                ahead and the bank blocks the issue slot of
       four cycles displaced an increment, and                   the engine whose result would land in it. The
       counts were lost                                          queue absorbs the delay
R2     The core reset stops the register clock. An     High      The core reset resets both domains. The         test=core_reset, test=reg_reset, xcheck
       AXI4-Lite handshake at the assertion was seen             register clock runs on until the register
       by the master only, and at power-up release               block has taken its reset. AXI4-Lite ready,
       the register outputs came from flip-flops that            valid and ``axi_phase`` are gated by the
       had never been clocked                                    registered synchronizer output
R3     A ready output stayed high until the next edge  Medium    Each ready output is gated by its domain's      test=core_reset, test=reg_reset
       after its reset was asserted, and a transfer              registered reset, so it falls at the first
       was accepted and dropped                                  edge after the assertion
R4     A memory test started during an allocation let  Medium    A test waits until the allocator is idle. The   test=bist
       the allocator read March data, and masks were             interval timer holds until the tag macros are
       computed from test data                                   initialized again
R5     4-entry queues gave 1.988 samples per cycle     Medium    8-entry queues, classes in successive random    test=workload, test=single_class
       against the goal of 1.99, and the plan had no             permutations per port, contiguous class
       class split for 5 to 7 engines                            ranges on alternating parities
R6     An increment in flight at the interval flip     Medium    The region is bound when the bank read issues,  test=flip
       was written to the wrong region, or raced the             forwarding compares the full address with the
       allocator's first read                                    region bit, and allocator reads start two
                                                                 cycles after the flip
R7     A sweep of the counts that crossed a flip       Medium    Counts are addressed by physical region, and    test=bank_load
       returned two intervals without any sign                   STATUS holds the region and a sequence count
R8     The clock insertion estimate left out the       Medium    Only the trunk is built by hand, with the       runs r06, r10, r14, s05
       trunk from the corner pin, and the divided                register clock tapped from it, and delay at
       clock came to 440 to 500 ps against 420                   each tree's root brings both into their
                                                                 windows: 344.8 and 407.0 ps (r14)
R9     The cell estimate left out the BIST collars     Medium    Collars and queues counted, the engine count    runs r05 (synthesis count)
       and undercounted the queues                               set from the first synthesis, the outline
                                                                 derived again
R10    The first limits bound only ``scan_*``, so      Medium    The limits bind ``test_*`` and ``bist_*``       sign-off sdc, early in CI
       other test pins had no budget, and                        too. The ``axi_phase`` flip-flop is placed at
       ``axi_phase`` has only about 210 ps inside                its pin
S1     One class hit at every position and the others  High      The allocator hands out at most 15 ways, and    test=traffic
       had none. The greedy gave all 16 ways away,               way 15 is always shared, so every class keeps
       leaving every other class an all-zero mask                at least one way
S2     A reset assertion reached the ready outputs     Medium    Assertion is moved onto clock edges too. The    test=core_reset, test=reg_reset
       and running registers between clock edges,                outputs and the logic take registered resets,
       which neither timing analysis nor zero-delay              and the divider stops only after the register
       simulation checks                                         block has taken its reset
S3     A firmware read that met the first increment    Medium    The word written at an edge is forwarded to     test=bank_load, test=flip
       of an interval on one word could return the               every read that samples it on that edge, and
       count of two intervals before                             the specification gives the outcome
S4     At power-up release the core sampled register   Medium    The divider starts first and the core logic     test=core_reset, xcheck
       bits (a memory test start) that had not yet               leaves reset eight cycles later, after the
       been reset, because the core reset stops the              register block has taken a register edge with
       register clock                                            its reset asserted
S5     A memory test during a firmware sweep of the    Medium    A pending count read completes before the test  test=bist
       counts returned part test data and part zero,             takes the banks, later reads wait for its end,
       with an unchanged sequence count                          and the sequence count advances at the end of
                                                                 every test
=====  ==============================================  ========  ==============================================  ==========================================

2 Layout review
===============

The r14 layout and the plan for its closure and hand-off were read as they
had landed (records, constraints, floorplan, clock and view scripts, the
layout picture and the worst paths). Nothing was run for the reading. The
findings and what closed them are listed below.

=====  ==============================================  ========  ==============================================  ==========================================
ID     Failing case                                    Severity  Fix                                             Test or run
=====  ==============================================  ========  ==============================================  ==========================================
L1     The far tag macros came in at 375.2 ps, over    High      The cap binds every sink. Root delay is aimed   target script (fails on r14), r15
       the 350 ps cap, while the target script judged            at the latest sink, and only the port
       only the port registers' mean (344.8 ps)                  registers' leaves get delay to reach their
                                                                 window: 343.1 ps latest, 335.2 ps port
                                                                 registers (r15)
L2     The die came from the netlist's cell area and   High      Fixed die and core sizes, a committed pin       sign-off frozen and goals, check_floorplan
       the pin placer chose the AXI4-Lite, test and              table that the floorplan places from, and a
       reset pins, so a netlist change moved both                ``[frozen]`` section against a start with die,
                                                                 rows, macros and pins
L3     Scan capture was neither timed nor simulated    Medium    A capture mode in the constraints and the       sign-off slack (capture), scan check with
                                                                 flow's hold repair, and a capture cycle in the  a tied flop input (own-checks-bad)
                                                                 scan check against the synthesised netlist in
                                                                 the same mode
L4     The hand-off views were built only into the     Medium    Committed LEF, Liberty (func at three corners,  sign-off rebuilt, views check with a
       build folder, the SDC sourced the sign-off                shift and capture at two), stand-alone SDC,     moved pin and a driven view
       helper, and the Liberty covered functional                scan description and pin table, and a manifest
       mode only                                                 of the GDS, netlist and SPEF
L5     Hold read 10.1 ps in the ECO and 2.3 ps at      Low       The macro clock pins keep their hold            r15, s06
       sign-off, the sign-off clock skew figure was              uncertainty under the macro margin, and the
       unexplained, and three control mutants                    README explains the skew figure. Mutants 91
       survived                                                  and 109 are caught (mutA_1); 99 is redundant
                                                                 logic and stays listed
=====  ==============================================  ========  ==============================================  ==========================================

3 Release review
================

Release 1.0 was read as it had landed (the README, the release and
integration notes, the run records, the constraints, the hand-off views and
the layout picture), and ``make signoff SIGNOFF_ARGS=--release`` was run once
from a clean checkout of the release commit. The findings are listed below.

=====  ==============================================  ========  ==============================================  ==========================================
ID     Failing case                                    Severity  Fix                                             Test or run
=====  ==============================================  ========  ==============================================  ==========================================
L6     Each Liberty view gave one clock-to-output arc  High      An early and a late view of each mode and       views check on both sides: fails on the
       an output, the latest, which a top also reads             corner. The early view gives the earliest       release 1.0 views (v01), passes on the
       for hold. The earliest change came up to                  output change, the late view the latest, and    release 1.0.1 views (v02)
       132.5 ps sooner (``smp0_ready``), and the                 both the setup and hold requirement of every
       views stated no derates                                   input, all with the block's derates. The top
                                                                 reads them with ``read_liberty -min`` and
                                                                 ``-max`` and sets no derate on the block
L7     The layout has no spare cells, so no            Medium    Release 1.1 places 28 groups of spare cells     own spare check on the release 1.1
       functional change after release can be made               in the same ECO, within 40 um of every point    layout (e01), seen failing on a removed
       in metal alone                                            of the standard-cell area                       group, a driven output and a clocked
                                                                                                                 spare flip-flop
=====  ==============================================  ========  ==============================================  ==========================================

4 Release 1.1 plan review
=========================

The plan of release 1.1 (firmware-pinned way masks, made as an ECO on the
r15 layout with spare cells) was read against the specification and the
released design before any RTL was written. The findings are listed below,
and each fix is in release 1.1.

=====  ==============================================  ========  ==============================================  ==========================================
ID     Failing case                                    Severity  Fix                                             Test or run
=====  ==============================================  ========  ==============================================  ==========================================
E1     The plan kept MASK_HOLD through a core reset,   High      Both resets clear MASK_HOLD, and the masks      bench test mask_reset: core reset and
       which resets both domains, and a memory test              return to all ones at a core reset. A test      memory tests (0x1, 0x3, pin) with the
       started by writing 0x1 to CTRL also clears                start that keeps the hold writes 0x3            hold set, masks and CTRL checked after;
       the hold                                                                                                  gate-level run on the final netlist
E2     MASK writes that arrive in the 64-cycle         High      MASK writes are performed whenever the slave    bench test mask_reset: CTRL and MASK
       initialization sweep after a core reset were              takes them, the sweep included, because the     writes on the first edges the slave
       dropped with an OKAY response                             mask registers take no part in the sweep        allows after each reset, mask checked
                                                                                                                 at the pins
E3     The frozen start was a routed database          High      The ECO reads the rebuilt final database of     ``[frozen]`` with placement, pins, pin
       without fill, which the release flow never                r15, removes only the fill and writes that as   order and outline in s09 and s10:
       writes                                                    the start. Fill is placed again after the new   cells_moved 0, cells_removed 0
                                                                 cells
E4     Base and change shared one set of files, so     High      ``rtl/`` holds release 1.1. The changed files   ``make base-match`` in b06, from a clean
       no clean checkout could rebuild r15 or compare            of release 1.0 are kept under ``base/rtl``      checkout: GDS, netlist and SPEF equal
       it with release 1.0                                       with the sha256 of every release 1.0 source     the release 1.0 checksums
                                                                 and the release 1.0 layout checksums, and the
                                                                 flow of release 1.0 is unchanged
E5     Spare flip-flops broke the scan checks and the  Medium    Spare flip-flops are the second stated          own scan shift, capture and floorplan
       scan description, which stopped on any                    exception to full scan, beside the reset        checks and the scan description pass on
       flip-flop outside the chains                              synchronizers, in the specification, every      the release 1.1 layout and fail on a
                                                                 scan check and the scan description             functional flip-flop left off a chain
=====  ==============================================  ========  ==============================================  ==========================================

5 Release 1.2 plan review
=========================

Release 1.1 was read as it had landed, and the plan of release 1.2
(MASK_IGN, IGN_CLR and REV, made in metal alone on the release 1.1 layout)
was read against the requirements and the released design before the
change was made. Findings L8 to L12 concern release 1.1, and M1 to M3 the
plan. The findings are listed below, and each fix is in release 1.2.

=====  ==============================================  ========  ==============================================  ==========================================
ID     Failing case                                    Severity  Fix                                             Test or run
=====  ==============================================  ========  ==============================================  ==========================================
L8     The spare stage's guard against moved start     Medium    A bad input on which a start cell is moved by   ``scripts/spare_guard_bad.sh``: the guard
       cells had never failed, so a guard that passed            the legalization before the guard, kept with    stops on the moved cell (SPARE GUARD PASS)
       everything would have gone unseen                         the other bad inputs. The stage must stop on    and stays quiet on the clean start
                                                                 it
L9     The spares' tie cells and tie nets were open    Medium    Every spare, its tie cell and its tie net are   spare check with a buffered tie net fails.
       to repair, so a later repair could buffer a               dont_touch in each stage after the spares,      ``flow/r12_final.tcl`` sets dont_touch on
       tie net                                                   except the pins that a change rewires           all 476 spares and their tie nets, and the
                                                                                                                 spare check passes on m01
L10    The spare flip-flops are DFFHQNx1, while the    Medium    A multiplexer of spare gates in front of the    scan shift and capture pass with
       scan cell is SDFHx1, so a spare put to use                used flop puts it on a chain. The spare mix of  ``spare_06_dff4`` on chain 3 (m01), and
       would be a flip-flop on no chain                          a later change that may place cells holds scan  fail on a cut multiplexer input and a
                                                                 flip-flops                                      broken multiplexer
L11    The gate-level mask run sent no samples, so it  Low       The release 1.2 gate-level run drives samples,  ``scripts/gatesim_r12.sh``: 111 checks
       saw the hold against an all-ones allocation               so that one allocation of other values          pass on m01, and the run fails on a
       only, which a missing hold gives as well                  completes with the hold set and one without     netlist with the hold term cut
L12    Release 1.1 changed ``rtl/`` and ``tb/`` in     Medium    Release 1.1 stays as it landed, since its base  b08: the release 1.2 layout rebuilt from a
       place, kept the release 1.0 files under                   files rebuild r15 byte for byte. Release 1.2    clean checkout, with ``rtl/`` and ``tb/``
       ``base/`` and turned the one sign-off                     keeps its changes as patches in ``eco/`` with   unchanged from release 1.1
       configuration into the ECO's, against the ECO             a configuration of its own, and
       rule of the requirements                                  ``signoff/umon.toml`` stays release 1.1's
M1     The new flip-flop's clock could not join a      High      The clock pin joins by a short stub below M6    m01, with ``spare_06_dff4/CLK`` tapped
       register clock leaf by routing the leaf again,            from the pin of a sink on the same leaf, and    from ``u_regs.class_enable[12]_reg/CLK``.
       since the leaf's wire on M6 and M7 is kept                the leaf wire is kept. Every other touched net  ``[frozen]`` with V5 to V9 passes (13 of
                                                                 with wire on M6 or M7 is tapped the same way    13). Target script: leaf 410.7 ps,
                                                                                                                 register clock 411.2 ps at the latest sink
                                                                                                                 and 408.8 ps at the port registers
M2     A CTRL write that set MASK_HOLD also cleared    Medium    CTRL bit 2, IGN_CLR, is the only clear of the   bench test ignore_clear and the gate-level
       MASK_IGN, so firmware that set the hold after             flag besides the resets                         run: an ignored MASK write, CTRL = 0x2,
       an ignored write lost the flag                                                                            STATUS read expecting 1, CTRL = 0x6,
                                                                                                                 STATUS read expecting 0
M3     The plan left REV without terms for later       Medium    REV reads 1, and a later change adds a spare    REV bit 12 from group 09. The spare table
       changes and took spares near the register                 term for each bit that turns to 1. Spare use    after m01 leaves 4 whole groups in reserve
       block without a budget, so the next change                is planned group by group, and one whole group  (spare check with a 40 um reserve, seen
       could find none left there                                within 40 um of the register block stays        failing with none), and ``equiv`` passes
                                                                 unused                                          on m01 (s11)
=====  ==============================================  ========  ==============================================  ==========================================
