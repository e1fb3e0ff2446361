# ==============================================================================
# scan_ends.tcl
# Chain ends moved off the early clock tap
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
stage_start scan_ends

load_corner_libraries
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers

set block   [ord::get_db_block]
set reports $build_dir/reports

# The first and last flop of a chain are port registers of scan_in and
# scan_out, whose budgets count from the mean clock arrival. The divider's
# flop takes its clock from the first trunk tap, about 290 ps ahead of that
# mean, so where the stitching put it at a chain end it changes places with
# its neighbour in the chain. Its scan input and output nets are routed
# again.

# The scan input reached from a net, through port and hold buffers, and the
# net that drives it
proc si_reach {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return [list $iterm $net] }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend pending [[$inst findITerm Y] getNet] }
    }
  }
  return ""
}

remove_fillers
global_route -start_incremental
set changed_nets [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set link_in [si_reach [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {$link_in eq ""} { error "scan_in\[$chain\] reaches no scan input" }
  lassign $link_in head_si in_end
  set head [$head_si getInst]
  set tail [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  while {[regexp {^(BUF|HB)} [[$tail getMaster] getName]]} {
    set tail [[[[$tail findITerm A] getNet] getFirstOutput] getInst]
  }
  if {[string match u_clk_div.* [$tail getName]]} { error "chain $chain ends on [$tail getName]" }
  if {![string match u_clk_div.* [$head getName]]} continue

  # scan_in -> head -> next -> after becomes scan_in -> next -> head -> after.
  # Each link keeps its buffers and follows the flop that drives it.
  lassign [si_reach [[$head findITerm QN] getNet]] next_si head_end
  set next [$next_si getInst]
  set link_after [si_reach [[$next findITerm QN] getNet]]
  if {$link_after eq ""} { error "chain $chain: no flop after [$next getName]" }
  lassign $link_after after_si next_end
  $head_si disconnect
  $next_si disconnect
  $after_si disconnect
  $next_si connect $in_end
  $head_si connect $next_end
  $after_si connect $head_end
  foreach net [list $in_end $head_end $next_end] { dict set changed_nets $net 1 }
  puts "scan ends: chain $chain starts on [$next getName], with [$head getName] second"
}

foreach net [dict keys $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "scan ends: [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/scan_ends_congestion.rpt

set_thread_count $detail_route_threads
detailed_route -output_drc $reports/scan_ends_drc.rpt -verbose 1
set_thread_count $num_threads

filler_placement $filler_cells
global_connect
check_placement -verbose

stage_finish $build_dir/6_scan.odb

# Extraction drops the router's patches, so it follows the database write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_scan.spef
exit
