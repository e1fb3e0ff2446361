# ============================================================================
# umon_r12.toml
# Sign-off configuration of the release 1.2 metal change
# ============================================================================
include = "signoff/umon.limits.toml"
design  = "eco/r12_design.json"
patience = 3

[vars]
build = "build/umon"

# Release 1.2 is a metal change on the release 1.1 layout, so sign-off reads
# the changed layout and compares it with a synthesis of the release 1.2 RTL.
[files]
synth = "$build/r12/1_synth.v"
odb   = "$build/8_final.odb"
gds   = "$build/8_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/umon_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/umon_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/umon_bist.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/umon_capture.sdc"]

# ----------------------------------------------------------------------------
# Frozen base layout
# ----------------------------------------------------------------------------
# The start is the release 1.1 final database, fill included, rebuilt and
# matched against the release 1.1 checksums. Every cell stays as it is, and
# the wires and vias from V5 up are the start's.
[frozen]
start  = "$build/7_final.odb"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "release 1.2 is made in metal alone: every cell of the release 1.1 layout stays, and the masks from V5 up are reused"

# ----------------------------------------------------------------------------
# Targets of the metal change
# ----------------------------------------------------------------------------
# No cell may be added, removed, resized or moved, fill included.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and the eight chains are added after global placement"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# make handoff writes them from the final layout, with an early and a late
# Liberty view of each mode and corner; the manifest carries the commit, so
# it is not compared.
[[rebuilt]]
committed = "handoff/umon.lef"
built     = "$build/handoff/umon.lef"

[[rebuilt]]
committed = "handoff/umon_pins.csv"
built     = "$build/handoff/umon_pins.csv"

[[rebuilt]]
committed = "handoff/umon_scan.stil"
built     = "$build/handoff/umon_scan.stil"

[[rebuilt]]
committed = "handoff/umon_spares.csv"
built     = "$build/handoff/umon_spares.csv"

[[rebuilt]]
committed = "handoff/umon_func.sdc"
built     = "$build/handoff/umon_func.sdc"

[[rebuilt]]
committed = "handoff/umon_shift.sdc"
built     = "$build/handoff/umon_shift.sdc"

[[rebuilt]]
committed = "handoff/umon_capture.sdc"
built     = "$build/handoff/umon_capture.sdc"

[[rebuilt]]
committed = "handoff/umon_bist.sdc"
built     = "$build/handoff/umon_bist.sdc"

[[rebuilt]]
committed = "handoff/umon_func_ss_early.lib"
built     = "$build/handoff/umon_func_ss_early.lib"

[[rebuilt]]
committed = "handoff/umon_func_ss_late.lib"
built     = "$build/handoff/umon_func_ss_late.lib"

[[rebuilt]]
committed = "handoff/umon_func_tt_early.lib"
built     = "$build/handoff/umon_func_tt_early.lib"

[[rebuilt]]
committed = "handoff/umon_func_tt_late.lib"
built     = "$build/handoff/umon_func_tt_late.lib"

[[rebuilt]]
committed = "handoff/umon_func_ff_early.lib"
built     = "$build/handoff/umon_func_ff_early.lib"

[[rebuilt]]
committed = "handoff/umon_func_ff_late.lib"
built     = "$build/handoff/umon_func_ff_late.lib"

[[rebuilt]]
committed = "handoff/umon_shift_ss_early.lib"
built     = "$build/handoff/umon_shift_ss_early.lib"

[[rebuilt]]
committed = "handoff/umon_shift_ss_late.lib"
built     = "$build/handoff/umon_shift_ss_late.lib"

[[rebuilt]]
committed = "handoff/umon_shift_ff_early.lib"
built     = "$build/handoff/umon_shift_ff_early.lib"

[[rebuilt]]
committed = "handoff/umon_shift_ff_late.lib"
built     = "$build/handoff/umon_shift_ff_late.lib"

[[rebuilt]]
committed = "handoff/umon_capture_ss_early.lib"
built     = "$build/handoff/umon_capture_ss_early.lib"

[[rebuilt]]
committed = "handoff/umon_capture_ss_late.lib"
built     = "$build/handoff/umon_capture_ss_late.lib"

[[rebuilt]]
committed = "handoff/umon_capture_ff_early.lib"
built     = "$build/handoff/umon_capture_ff_early.lib"

[[rebuilt]]
committed = "handoff/umon_capture_ff_late.lib"
built     = "$build/handoff/umon_capture_ff_late.lib"

# ----------------------------------------------------------------------------
# Ports the specification leaves out
# ----------------------------------------------------------------------------
# The clock and the asynchronous resets come from the same kind of driver as
# every other port.
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

# In scan shift and capture the functional ports are held to the test pins'
# rule, 40% of the 10 ns test period outside the block.
[[timing.port]]
name       = "smp*"
modes      = ["shift", "capture"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name       = "way_mask*"
modes      = ["shift", "capture"]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name       = "axi_*"
modes      = ["shift", "capture"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses between the core and register clock trees"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are word aligned, so the two low address bits are ignored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.u_first", "u_core_rst_sync.u_second", "u_reg_rst_sync.u_first", "u_reg_rst_sync.u_second"]
reason = "asynchronous core reset, asserted at once and released through two-stage synchronizers; it resets both domains"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_rst_sync.u_first", "u_reg_rst_sync.u_second"]
reason = "asynchronous register block reset, asserted at once and released through a two-stage synchronizer on the register clock"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The release 1.2 RTL and bench are copies made by scripts/r12_sources.sh,
# so each fault remakes them after its patch.
[[fault]]
patch = "tests/faults/alloc_14_ways.patch"
build = "scripts/r12_sources.sh"
fails = "bench"

[[fault]]
patch = "tests/faults/no_count_forwarding.patch"
build = "scripts/r12_sources.sh"
fails = "bench"

[[fault]]
patch = "tests/faults/skid_overrun.patch"
build = "scripts/r12_sources.sh"
fails = "bench"

# No mutant of the default draw falls in the release 1.2 logic, so a fault
# there shows the bench catching it.
[[fault]]
patch = "tests/faults/ign_clear_strobe.patch"
build = "scripts/r12_sources.sh"
fails = "bench"
