# ==============================================================================
# r12_timing.tcl
# Timing of one mode of the release 1.2 layout, without repair
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set mode $::env(R12_MODE)
stage_start r12_timing_$mode

load_corner_libraries
read_db $build_dir/8_final.odb
set ::clock_tree_built 1
read_sdc constraints/umon_$mode.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $build_dir/8_final.spef }

set reports $build_dir/reports
set spares [get_cells spare_*]
report_checks -path_delay max -through [get_pins -of_objects $spares] -group_path_count 5 \
  -format full_clock_expanded -digits 1 > $reports/r12_${mode}_spare_setup.rpt
report_checks -path_delay min -through [get_pins -of_objects $spares] -group_path_count 5 \
  -format full_clock_expanded -digits 1 > $reports/r12_${mode}_spare_hold.rpt
report_checks -path_delay min -to [get_pins -of_objects $spares -filter "direction == input"] -group_path_count 5 \
  -format full_clock_expanded -digits 1 >> $reports/r12_${mode}_spare_hold.rpt
foreach corner {slow fast} {
  puts "r12 timing $mode $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/r12_${mode}_drv.rpt
puts "stage $::stage_name finished in [expr {[clock seconds] - $::stage_clock}] s"
exit
