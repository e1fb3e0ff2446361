# ==============================================================================
# eco_change.tcl
# Release 1.1 change, spares and incremental routing
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
stage_start eco_change

load_corner_libraries
read_db $build_dir/7_start.odb
set ::clock_tree_built 1
read_sdc constraints/umon_func.sdc
set_propagated_clock [all_clocks]
set_parasitic_layers
set_dont_use_cells

set reports $build_dir/reports

foreach {layer adjust} $route_layer_adjust {
  set_global_routing_layer_adjustment $layer $adjust
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers

# ------------------------------------------------------------------------------
# Change and spares
# ------------------------------------------------------------------------------

# Incremental global routing sees only what changes after it starts, so
# the patch and the spares are made inside it. The new nets stay below the
# clock trunks on M6 and M7: routed beside them, the first trial added 7 fF
# to the register clock root and 22 ps to its insertion.
global_route -start_incremental
source [file join [file dirname [info script]] eco_patch.tcl]
source [file join [file dirname [info script]] eco_spares.tcl]
set_routing_layers -signal $min_signal_layer-M5 -clock $trunk_layers
global_route -end_incremental -congestion_report_file $reports/eco_change_congestion.rpt
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set_thread_count $detail_route_threads
detailed_route -output_drc $reports/eco_change_drc.rpt -verbose 1
set_thread_count $num_threads

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr unrouted }
}
puts "eco change: $unrouted nets left without wires"
if {$unrouted} { error "eco change: $unrouted nets are not routed" }

stage_finish $build_dir/7_route.odb

# Extraction drops the router's patches, so it follows the database write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_route.spef
exit
