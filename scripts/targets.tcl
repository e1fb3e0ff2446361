# ==============================================================================
# targets.tcl
# Targets outside sign-off on a database
# ==============================================================================

# Run on a database, by default the final one:
#   TARGETS_DB=build/umon/6_final.odb openroad -no_init -exit scripts/targets.tcl
# TARGETS_SKEW_PS and TARGETS_MACRO_SLACK_PS override those two limits.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $num_threads

set results {}

proc target {name figure unit limit sense} {
  if {$figure eq ""} {
    lappend ::results FAIL
    puts [format "FAIL %-40s no figure" $name]
    return
  }
  set met [expr {$sense eq "max" ? $figure <= $limit : $figure >= $limit}]
  set word [expr {$met ? "PASS" : "MISS"}]
  lappend ::results $word
  puts [format "%s %-40s %10.1f %-4s limit %s %s" $word $name $figure $unit [expr {$sense eq "max" ? "<=" : ">="}] $limit]
}

proc limit {variable default} {
  return [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set database [limit TARGETS_DB $build_dir/6_final.odb]
load_libraries
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set ::clock_tree_built 1
read_sdc constraints/umon_func.sdc
set_propagated_clock [all_clocks]
set_parasitic_layers

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/targets.spef
  read_spef $build_dir/targets.spef
} else {
  estimate_parasitics -placement
}
puts "targets on $database ([expr {$routed ? "extracted wires" : "placement estimate"}])"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# The outline is frozen, so the starting utilization (cells at synthesis
# and macros over the core) is a measured figure, reported with the die.
set starting ""
if {![catch {open $build_dir/reports/floorplan.rpt} handle]} {
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^starting utilization\s+([0-9.]+)\s*%} $line -> value]} { set starting $value }
  }
  close $handle
}
puts [format "INFO die area                                  %10.1f um2" [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]]
puts [format "INFO starting utilization                      %10s %%" [expr {$starting eq "" ? "n/a" : $starting}]]

set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue

  # Spare cells are counted apart from the logic
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} { incr slvt }
  if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set final_utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
puts [format "INFO logic cells                               %10d" $cells]
puts [format "INFO logic cell area                           %10.1f um2" $cell_area]
puts [format "INFO spare cells                               %10d" $spares]
puts [format "INFO spare cell area                           %10.1f um2" $spare_area]
puts [format "INFO final utilization, spares included        %10.1f %%" $final_utilization]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# A database without the hand-built trunk has no tree to measure.
set trunk [$block findInst clock_trunk_0]
if {$trunk eq "NULL"} {
  puts "FAIL no clock tree in $database"
  lappend results FAIL
} else {
  source [file join [file dirname [info script]] clock_report.tcl]
  set ::clock_figures [dict create]
  catch {write_clock_report $build_dir/reports/targets_clock.rpt}
  proc clock_figure {clock group key} {
    if {[dict exists $::clock_figures $clock $group $key]} { return [dict get $::clock_figures $clock $group $key] }
    return ""
  }
  target "core insertion, latest sink (ps)" [clock_figure core_clk "all sinks" max] ps $core_insertion_cap_ps max
  target "register insertion, latest sink (ps)" [clock_figure reg_clk "all sinks" max] ps $reg_insertion_cap_ps max
  target "core insertion, port registers (ps)" [clock_figure core_clk "port registers" mean] ps $core_insertion_cap_ps max
  target "core insertion, port registers, floor (ps)" [clock_figure core_clk "port registers" mean] ps $core_insertion_floor_ps min
  target "register insertion, port registers (ps)" [clock_figure reg_clk "port registers" mean] ps $reg_insertion_cap_ps max
  target "register insertion, port registers, floor (ps)" [clock_figure reg_clk "port registers" mean] ps $reg_insertion_floor_ps min
  target "core skew, all sinks (ps)" [clock_figure core_clk "all sinks" skew] ps [limit TARGETS_SKEW_PS $core_skew_cap_ps] max
  if {[clock_figure reg_clk "all sinks" skew] ne ""} {
    puts [format "INFO register clock skew, all sinks            %10.1f ps" [clock_figure reg_clk "all sinks" skew]]
  }

  # A spare flip-flop put to use joins an existing register clock leaf.
  # Each such leaf is measured at all its sinks, the new one included.
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend pins [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set arrivals [clock_pin_arrivals $pins]
    set summary [arrival_summary $arrivals]
    set new_pin "[$inst getName]/CLK"
    if {![dict size $summary] || ![dict exists $arrivals $new_pin]} {
      target "register insertion, leaf [$net getName] (ps)" "" ps $reg_insertion_cap_ps max
      continue
    }
    # Judged as the latest sink of the whole tree is: the mean of early and
    # late arrival.
    lassign [dict get $arrivals $new_pin] early late
    puts [format "INFO leaf %-36s %4d sinks, %.1f to %.1f ps, new sink %s at %.1f ps" [$net getName] \
      [dict get $summary count] [dict get $summary min] [dict get $summary max] $new_pin [expr {($early + $late) / 2.0}]]
    target "register insertion, leaf [$net getName] (ps)" [dict get $summary max] ps $reg_insertion_cap_ps max
  }
}

# ------------------------------------------------------------------------------
# Cell mix
# ------------------------------------------------------------------------------

target "SLVT share of cells (%)" [expr {$cells ? 100.0 * $slvt / $cells : ""}] % $slvt_share_cap_pct max
target "hold buffer area (% of cells)" [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : ""}] % \
  [expr {$hold_buffer_cap_pct - 0.001}] max

# ------------------------------------------------------------------------------
# Macro margins
# ------------------------------------------------------------------------------

proc worst_setup {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

set macro_limit [limit TARGETS_MACRO_SLACK_PS 60]
set worst_in  ""
set worst_out ""
foreach master $macro_masters {
  foreach cell [get_cells -filter "ref_name == $master" *] {
    foreach {direction variable} {-to worst_in -from worst_out} {
      set slack [worst_setup $direction $cell]
      if {$slack eq ""} {
        puts "FAIL no setup path $direction [get_full_name $cell]"
        lappend results FAIL
      } elseif {[set $variable] eq "" || $slack < [set $variable]} {
        set $variable $slack
      }
    }
  }
}
target "setup slack into macros, worst (ps)" $worst_in ps $macro_limit min
target "setup slack out of macros, worst (ps)" $worst_out ps $macro_limit min

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set side inside
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {[$box xMax] >= [$die xMax]} { set side east }
  if {[$box yMin] <= [$die yMin]} { set side south }
  if {[$box yMax] >= [$die yMax]} { set side north }
  set name [$bterm getName]
  switch -glob -- $name {
    smp*      { set want west }
    way_mask* { set want east }
    clk       { set want north }
    default   { set want south }
  }
  incr pins
  if {$side ne $want} {
    incr misplaced
    puts "pin $name on the $side edge, not $want"
  }
}
target "ports on the wrong edge" [expr {$pins ? $misplaced : ""}] pins 0 max

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signal wires stay on M1 to M7, and M8 and M9 carry only the supplies.
set allowed {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  lappend allowed [$layer getName]
  if {[$layer getName] eq $max_signal_layer} break
}
set high_wires 0
if {$routed} {
  set decoder [odb::dbWireDecoder]
  set path_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                         $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $path_opcodes} {
        if {[[$decoder getLayer] getName] ni $allowed} { incr high_wires; break }
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]]} { incr high_wires }
}
target "signal nets above $max_signal_layer or special" [expr {$routed ? $high_wires : ""}] nets 0 max

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set failed [llength [lsearch -all -not -exact $results PASS]]
puts "targets: [expr {[llength $results] - $failed}] of [llength $results] met"
exit [expr {$failed ? 1 : 0}]
