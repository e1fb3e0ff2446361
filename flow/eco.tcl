# ==============================================================================
# eco.tcl
# Timing ECO on the routed database
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set mode  $::env(ECO_MODE)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
stage_start eco_${mode}_$round

load_corner_libraries
read_db $::env(ECO_INPUT).odb
set ::clock_tree_built 1

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read, so the extraction is read
# first, as sign-off does.
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_INPUT).spef }
read_sdc constraints/umon_$mode.sdc
set_propagated_clock [all_clocks]
set_parasitic_layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers
set_dont_use_cells

set block   [ord::get_db_block]
set reports $build_dir/reports

# ------------------------------------------------------------------------------
# Clock gates in test mode
# ------------------------------------------------------------------------------

# With test_mode held at 1 on a clock gate's SE pin, OpenSTA passes no edge
# through the gate, and the registers behind it, the whole register clock
# domain among them, go untimed. The gate is open in test mode, so the value
# is held on every other load of test_mode and the SE pins are left free:
# the clock then reaches those registers as it does in silicon.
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

if {$mode in {shift capture}} {
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_pins [test_mode_loads]]
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Violations on the extracted wires
# ------------------------------------------------------------------------------

# Repair keeps the extraction on every unchanged net and times the nets it
# changes without wires (EST-0027). Placement estimates would serve better,
# but they stop incremental global routing (EST-0104).
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_INPUT).spef }

# Functional mode is held to the macro margin and to every electrical limit.
# The test modes repair hold only, since their setup is functional setup
# at the same or a longer period.
proc violation_summary {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps  [sta::max_capacitance_violation_count]
  puts [format "eco %-5s %d %-7s setup %.1f ps, hold %.1f ps, slew %d, capacitance %d" $::mode $::round $label $setup $hold $slews $caps]
  if {$::mode ne "func"} { return [expr {$hold < 0}] }
  return [expr {$setup < 0 || $hold < 0 || $slews > 0 || $caps > 0}]
}

report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_${mode}_${round}_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/eco_${mode}_${round}_hold_before.rpt
if {$mode eq "func"} { set_macro_margin }
if {![violation_summary before]} {
  puts "eco $mode $round: nothing to fix, database kept as it is"
  write_db $::env(ECO_OUTPUT).odb
  file copy -force $::env(ECO_INPUT).spef $::env(ECO_OUTPUT).spef
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The margins of 10 ps allow for the changed nets, which repair sees
# without wires until the next extraction.
set_dont_touch [get_nets -of_objects [get_pins {u_clk_div.u_reg_clk_gate/GCLK u_clk_div.u_reg_clk_buf/Y}]]
remove_fillers
global_route -start_incremental
# A later pass only sizes cells and swaps their threshold flavour or pins
# on the setup side. On r13 the second functional pass stopped in moves
# that rebuild a net's buffer tree from its global route: rebuffering a
# six-pin net from a stage register to the tag macros' write data, whose
# route reached one pin (RSZ-0075, RSZ-0074), and then, with buffering
# skipped, buffer removal (a crash in Resizer::stitchTrees).
set setup_moves [expr {$round > 1 ? "-skip_buffering -skip_buffer_removal -skip_gate_cloning" : ""}]
if {$mode eq "func"} {
  repair_design
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 6 {*}$setup_moves
  repair_timing -hold -hold_margin 10 -allow_setup_violations
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 4 {*}$setup_moves
} else {
  repair_timing -hold -hold_margin 10
}

# Only new and resized cells may move, so every other cell is locked while
# the placement is legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# The wires of every net on a new, resized or moved cell are removed, so that
# the router connects them again.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets $net 1 }
  }
}
foreach net [dict keys $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_${mode}_${round}_congestion.rpt

set_thread_count $detail_route_threads
detailed_route -output_drc $reports/eco_${mode}_${round}_drc.rpt -verbose 1
set_thread_count $num_threads

filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# Unchanged nets keep their extraction here, and rerouted ones their
# estimates.
violation_summary after
stage_finish $::env(ECO_OUTPUT).odb

# Extraction drops the router's patches, so it follows the database write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(ECO_OUTPUT).spef
exit
