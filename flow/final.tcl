# ==============================================================================
# final.tcl
# Final database, DEF, netlist and parasitics
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
stage_start final

load_corner_libraries
read_db $build_dir/6_trim.odb
set ::clock_tree_built 1
set_parasitic_layers

# ------------------------------------------------------------------------------
# Database and views
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
rename_clock_nets $block

# Extraction drops the router's patches from the database, so the database
# and the DEF are written before it.
global_connect
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [list TAPCELL* FILLER*] $build_dir/6_final.v

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/6_final.spef }

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read, so they follow the
# extraction, which is read again after them as sign-off does.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $build_dir/6_final.spef }

set reports $build_dir/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}

puts "stage final finished in [expr {[clock seconds] - $::stage_clock}] s"
exit
