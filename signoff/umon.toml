# ============================================================================
# umon.toml
# Sign-off configuration of the umon block
# ============================================================================
include = "signoff/umon.limits.toml"
design  = "design.json"
patience = 3

[vars]
build = "build/umon"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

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
[[fault]]
patch = "tests/faults/alloc_14_ways.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_count_forwarding.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/skid_overrun.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ign_clear_strobe.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reg_reset_ungated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/count_wait_ack_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reg_clk_from_flop.patch"
fails = "bench"
