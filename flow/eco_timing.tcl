# ==============================================================================
# eco_timing.tcl
# Timing repair of the release 1.1 change
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set mode $::env(ECO_MODE)
stage_start eco_timing_$mode

load_corner_libraries
read_db $::env(ECO_INPUT).odb
set ::clock_tree_built 1
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_INPUT).spef }
read_sdc constraints/umon_$mode.sdc
set_parasitic_layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers
set_dont_use_cells

set block   [ord::get_db_block]
set reports $build_dir/reports

# ------------------------------------------------------------------------------
# Clock gates in test mode
# ------------------------------------------------------------------------------

# With test_mode held at 1 on a clock gate's SE pin, OpenSTA passes no edge
# through the gate, so its registers go untimed. The gate is then open, so
# the value is held on every other load of test_mode and SE is left free:
# the clock reaches those registers as it does in functional mode.
# A scan flop is untimed when neither its data nor its scan input has a
# finite hold slack.
proc untimed_count {} {
  set count 0
  foreach cell [get_cells -filter "ref_name =~ SDF*" *] {
    set timed 0
    foreach pin [get_pins -of_objects $cell -filter "name == D || name == SI"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e20} { set timed 1 }
    }
    if {!$timed} { incr count }
  }
  return $count
}

proc test_mode_loads {} {
  set loads {}
  set pending [list [[$::block findBTerm test_mode] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {![string match ICG* $master]} {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $loads
}

set_propagated_clock [all_clocks]
if {$mode in {shift capture}} {
  set before [untimed_count]
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_pins [test_mode_loads]]
  set_propagated_clock [all_clocks]
  set after [untimed_count]
  puts "eco timing $mode: untimed scan flops $before with the mode's constraints, $after as repaired"
}

# ------------------------------------------------------------------------------
# Cells that repair may change
# ------------------------------------------------------------------------------

# Start cells keep their place, size and connections. Only the cells of the
# change and the buffers of earlier rounds can be resized or moved.
set start_names [dict create]
set handle [open $build_dir/reports/eco_start_cells.txt]
while {[gets $handle name] >= 0} { dict set start_names $name 1 }
close $handle
set placed [dict create]
set fixed  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set placed $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $start_names $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend fixed $inst
  }
}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
puts "eco timing $mode: [llength $fixed] start cells and [llength $clock_nets] clock nets kept from repair"

proc violation_summary {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps  [sta::max_capacitance_violation_count]
  puts [format "eco timing %-7s %-6s setup %.1f ps, hold %.1f ps, slew %d, capacitance %d" $::mode $label $setup $hold $slews $caps]
  if {$::mode ne "func"} { return [expr {$hold < 0}] }
  return [expr {$setup < 0 || $hold < 0 || $slews > 0 || $caps > 0}]
}

report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_timing_${mode}_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/eco_timing_${mode}_hold_before.rpt
if {$mode eq "func"} { set_macro_margin }
if {![violation_summary before]} {
  puts "eco timing $mode: nothing to fix, database kept as it is"
  foreach inst $fixed { $inst setDoNotTouch 0 }
  foreach net $clock_nets { $net setDoNotTouch 0 }
  write_db $::env(ECO_OUTPUT).odb
  file copy -force $::env(ECO_INPUT).spef $::env(ECO_OUTPUT).spef
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Repair works to the constraints' own margins. Hold buffers may go in
# front of a start register's pin, so registers and macros are released
# for that step only; hold repair never sizes a cell.
global_route -start_incremental
if {$mode eq "func"} {
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 6 -skip_buffer_removal -skip_gate_cloning
}
foreach inst $fixed {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]} { $inst setDoNotTouch 0 }
}
if {$mode eq "func"} {
  repair_timing -hold -hold_margin 0 -allow_setup_violations
} else {
  repair_timing -hold -hold_margin 0
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Every net on a new, resized or moved cell is routed again.
set changed_nets [dict create]
set moved_start 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  if {[dict exists $start_names $name]} { incr moved_start }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets $net 1 }
  }
}
if {$moved_start} { error "eco timing: $moved_start start cells changed" }
foreach net [dict keys $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco timing $mode: [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_timing_${mode}_congestion.rpt

set_thread_count $detail_route_threads
detailed_route -output_drc $reports/eco_timing_${mode}_drc.rpt -verbose 1
set_thread_count $num_threads
check_placement -verbose

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

violation_summary after
foreach inst $fixed { $inst setDoNotTouch 0 }
foreach net $clock_nets { $net setDoNotTouch 0 }
stage_finish $::env(ECO_OUTPUT).odb

# Extraction drops the router's patches, so it follows the database write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(ECO_OUTPUT).spef
exit
