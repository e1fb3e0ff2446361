# ==============================================================================
# hold.tcl
# Hold repair after the tree for one test mode
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set mode $::env(HOLD_MODE)
stage_start hold_$mode

load_corner_libraries
read_db $::env(HOLD_INPUT)
set ::clock_tree_built 1
read_sdc constraints/umon_$mode.sdc
set_propagated_clock [all_clocks]
set_parasitic_layers
set_dont_use_cells

set block [ord::get_db_block]
set reports $build_dir/reports

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Only this mode's constraints are loaded, so repair keeps this mode's setup
# slack. The register clock nets behind the divider's clock gate stay
# untouched.
set_dont_touch [get_nets -of_objects [get_pins {u_clk_div.u_reg_clk_gate/GCLK u_clk_div.u_reg_clk_buf/Y}]]
estimate_parasitics -placement
report_mode_slack $mode before

set hold_before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin $hold_margin_ps
puts "hold $mode: [expr {[llength [get_cells -quiet hold*]] - $hold_before}] hold buffers added"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_mode_slack $mode after
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_${mode}_paths.rpt

stage_finish $::env(HOLD_OUTPUT)
exit
