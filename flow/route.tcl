# ==============================================================================
# route.tcl
# Global and detailed routing, antennas and fill
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
stage_start route

load_corner_libraries
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitic_layers
set_dont_use_cells

set block   [ord::get_db_block]
set reports $build_dir/reports

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The spare groups go into free sites after the tree, so that the next
# change can be made in metal alone. Their cells and tie nets are kept from
# repair, which would otherwise buffer the tie nets.
source [file join [file dirname [info script]] eco_spares.tcl]
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 1 }
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

foreach {layer adjust} $route_layer_adjust {
  set_global_routing_layer_adjustment $layer $adjust
}

# Every clock net stays on M6 and M7, the trunk with its double width and
# spacing rule. The range is kept for the incremental routes after repair
# too: with M2 to M7 there, the nets of moved flops came back on M2 and M3,
# and the branch nets of engines 2 and 3 arrived 40 ps later than estimated.
set trunk_nets {}
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
  } else {
    lappend tree_nets $net
  }
}
puts "clock nets: [llength $trunk_nets] trunk, [llength $tree_nets] tree"
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Overflow stops the stage here, before detailed routing, with the
# congestion map written.
if {[catch {global_route -congestion_iterations 100 -verbose \
              -congestion_report_file $reports/route_congestion.rpt} message]} {
  write_db $build_dir/6_groute_failed.odb
  error "global route: $message"
}

# Guide length by layer on each trunk net; the short pieces below M6 are
# the via stacks down to the buffer pins.
set dbu [$block getDefUnits]
foreach net $trunk_nets {
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  set line "trunk [$net getName]:"
  foreach layer [lsort [dict keys $lengths]] {
    append line [format " %s %.1f um" $layer [expr {[dict get $lengths $layer] / double($dbu)}]]
  }
  puts $line
}

# ------------------------------------------------------------------------------
# Timing at global route
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/groute_setup_paths.rpt

# Repair on the routed estimates, with only the changed nets routed again
global_route -start_incremental
set_macro_margin
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 6
repair_timing -hold -hold_margin 5 -allow_setup_violations
unset_macro_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The technology LEF states no antenna rules, so this reports zero nets. It
# stays in the flow in case the rules are added.
check_antennas -report_file $reports/route_antenna_global.rpt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set_thread_count $detail_route_threads
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1
set_thread_count $num_threads

check_antennas -report_file $reports/route_antenna.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] reports.tcl]
write_stage_reports route

stage_finish $build_dir/6_route.odb

# ------------------------------------------------------------------------------
# Parasitics for the ECO
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the database write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_route.spef
exit
