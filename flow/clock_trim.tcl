# ==============================================================================
# clock_trim.tcl
# Clock insertion trimmed on the routed database
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
stage_start clock_trim

# The insertion targets are judged at the slow corner alone, as the target
# script judges them: with both corners loaded, the early arrivals would
# come from the fast one.
load_libraries
read_db $build_dir/6_eco.odb
set ::clock_tree_built 1
read_sdc constraints/umon_func.sdc
set_propagated_clock [all_clocks]
set_parasitic_layers
read_spef $build_dir/6_eco.spef

set db     [ord::get_db]
set block  [ord::get_db_block]
set reports $build_dir/reports
source [file join [file dirname [info script]] .. scripts clock_report.tcl]

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match u_clk_div.* [get_full_name $pin]]} { lappend sinks $pin }
}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} { lappend sinks $pin }
    }
  }
}
set port_cells [port_register_cells]

proc insertion {clock} {
  set all {}
  set ports {}
  foreach pin $::sinks {
    if {[clock_of_pin $pin] ne $clock} continue
    lappend all $pin
    if {[dict exists $::port_cells [get_full_name [get_cells -of_objects $pin]]]} { lappend ports $pin }
  }
  set latest_pin ""
  set latest 0.0
  foreach pin $all {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || $late > 1e20} continue
    set middle [expr {($early + $late) / 2.0}]
    if {$middle > $latest} { set latest $middle; set latest_pin $pin }
  }
  set summary [arrival_summary [clock_pin_arrivals $ports]]
  return [list [dict get $summary mean] $latest $latest_pin]
}

proc report_insertion {label} {
  foreach clock {core_clk reg_clk} {
    lassign [insertion $clock] mean latest pin
    puts [format "clock trim %-9s %-7s port registers %.1f ps, latest sink %.1f ps (%s)" $label $clock $mean $latest [get_full_name $pin]]
  }
}

report_insertion before

# ------------------------------------------------------------------------------
# Register clock root delay
# ------------------------------------------------------------------------------

# The root delay was sized on the placement estimate, whose offset from the
# extraction differs behind the clock gate. Its buffers are moved to faster
# threshold flavours, first buffer first, until the port registers come
# within trim_tolerance_ps of the target. A flavour swap keeps the
# footprint and the pins, so the wiring stays as it is.
set trim_tolerance_ps 3.0
set reg_target [expr {$reg_insertion_target_ps + $trim_tolerance_ps}]
set index 0
set done [expr {[lindex [insertion reg_clk] 0] <= $reg_target}]
while {!$done && [set buffer [$block findInst clock_root_delay_reg_clk_$index]] ne "NULL"} {
  regexp {^(.*_ASAP7_75t_)(\w+)$} [[$buffer getMaster] getName] -> stem flavour
  foreach faster [lrange {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}] end] {
    set previous [[$buffer getMaster] getName]
    $buffer swapMaster [$db findMaster $stem$faster]
    set mean [lindex [insertion reg_clk] 0]
    if {$mean < $reg_insertion_floor_ps + $trim_tolerance_ps} {
      $buffer swapMaster [$db findMaster $previous]
      set done 1
      break
    }
    puts [format "clock trim: %s as %s, register port registers %.1f ps" [$buffer getName] $stem$faster $mean]
    if {$mean <= $reg_target} { set done 1; break }
  }
  incr index
}

# ------------------------------------------------------------------------------
# Latest core sink
# ------------------------------------------------------------------------------

# A port leaf that the tree stage delayed can land just over the cap on the
# extraction. Its delay buffer is replaced by the first faster buffer that
# brings the latest sink under the cap. The choice is made here and the
# buffer is replaced inside the incremental route below, which then
# legalizes the new footprint and routes its nets again.
set resized {}
for {set round 0} {$round < 3} {incr round} {
  lassign [insertion core_clk] mean latest pin
  if {$latest <= $core_insertion_cap_ps - 1} break
  set iterm  [sta::sta_to_db_pin $pin]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  if {![regexp {^clock_(port_delay|delay_leaf)_} [$driver getName]]} {
    puts "clock trim: latest core sink $pin is driven by [$driver getName], which is not a delay buffer"
    break
  }
  set original [[$driver getMaster] getName]
  set chosen ""
  foreach master {BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx3_ASAP7_75t_SL} {
    $driver swapMaster [$db findMaster $master]
    lassign [insertion core_clk] trial_mean trial_latest
    if {$trial_latest <= $core_insertion_cap_ps - 1 && $trial_mean >= $core_insertion_floor_ps} { set chosen $master; break }
  }
  if {$chosen eq ""} {
    $driver swapMaster [$db findMaster $original]
    puts "clock trim: no faster buffer for [$driver getName]"
    break
  }
  puts "clock trim: [$driver getName] from $original to $chosen"
  lappend resized [list $driver $original $chosen]
}

report_insertion after

# ------------------------------------------------------------------------------
# Placement and wiring of resized buffers
# ------------------------------------------------------------------------------

if {[llength $resized]} {
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers
  foreach entry $resized {
    lassign $entry inst original chosen
    $inst swapMaster [$db findMaster $original]
  }
  remove_fillers
  global_route -start_incremental
  set resized_insts {}
  foreach entry $resized {
    lassign $entry inst original chosen
    $inst swapMaster [$db findMaster $chosen]
    lappend resized_insts $inst
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $resized_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set changed_nets [dict create]
  foreach inst $resized_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets $net 1 }
    }
  }
  foreach net [dict keys $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "clock trim: [dict size $changed_nets] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/clock_trim_congestion.rpt

  set_thread_count $detail_route_threads
  detailed_route -output_drc $reports/clock_trim_drc.rpt -verbose 1
  set_thread_count $num_threads

  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}

stage_finish $build_dir/6_trim.odb

# Extraction drops the router's patches, so it follows the database write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_trim.spef
read_spef $build_dir/6_trim.spef
report_insertion extracted
exit
