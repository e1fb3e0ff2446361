# ==============================================================================
# clock_report.tcl
# Clock insertion at port registers and skew over sinks
# ==============================================================================

# Sourced by the clock tree stage, or run alone on a database:
#   CLOCK_DB=build/umon/5_cts.odb openroad -no_init -exit scripts/clock_report.tcl

proc clock_pin_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || $late > 1e20} continue
    dict set arrivals [get_full_name $pin] [list $early $late]
  }
  return $arrivals
}

proc arrival_summary {arrivals} {
  set mids {}
  set lates {}
  dict for {pin values} $arrivals {
    lassign $values early late
    lappend mids [expr {($early + $late) / 2.0}]
    lappend lates $late
  }
  if {![llength $mids]} { return {} }
  set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  return [dict create count [llength $mids] mean $mean \
    min [tcl::mathfunc::min {*}$mids] max [tcl::mathfunc::max {*}$mids] \
    late_max [tcl::mathfunc::max {*}$lates] skew [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]]
}

proc clock_of_pin {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { return "" }
  return [get_full_name [lindex $clocks 0]]
}

# Port registers: first flops after functional inputs and last flops before
# functional outputs, as a dict keyed by cell name. The scan ports reach the
# ends of the chains, which stand anywhere in the block, so they are left out.
proc port_register_cells {} {
  set data_ports [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] \
    {^(clk|core_rst_n|reg_rst_n|test_mode|scan_en|scan_in.*)$}]
  set port_cells {}
  foreach path [find_timing_paths -path_delay max -from [get_ports $data_ports] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  set data_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_out}]
  foreach path [find_timing_paths -path_delay max -to [get_ports $data_outputs] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    dict set port_cells [get_full_name [get_cells -of_objects $start]] 1
  }
  return $port_cells
}

# Offset of the insertion on placement estimates from the extraction, which
# the standalone run on an unrouted database sets
set ::clock_report_offset {core_clk 0 reg_clk 0}

proc write_clock_report {file} {
  # Sinks: every register clock pin and every macro clock pin
  # The divider is the register clock's source, not a sink of either tree.
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {![string match u_clk_div.* [get_full_name $pin]]} { lappend sinks $pin }
  }
  foreach master $::macro_masters {
    foreach cell [get_cells -filter "ref_name == $master" *] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} { lappend sinks $pin }
      }
    }
  }

  set port_cells [port_register_cells]

  set handle [open $file w]
  set misses {}
  puts $handle [format "%-10s %-16s %6s %9s %9s %9s %9s" clock group sinks mean_ps min_ps max_ps skew_ps]
  foreach clock {core_clk reg_clk} {
    set all_pins {}
    set port_pins {}
    foreach pin $sinks {
      if {[clock_of_pin $pin] ne $clock} continue
      lappend all_pins $pin
      if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} { lappend port_pins $pin }
    }
    foreach {group pins} [list "all sinks" $all_pins "port registers" $port_pins] {
      set summary [arrival_summary [clock_pin_arrivals $pins]]
      if {![dict size $summary]} {
        puts $handle [format "%-10s %-16s %6d" $clock $group 0]
        lappend misses "$clock $group: no arrivals"
        continue
      }
      puts $handle [format "%-10s %-16s %6d %9.1f %9.1f %9.1f %9.1f" $clock $group \
        [dict get $summary count] [dict get $summary mean] [dict get $summary min] \
        [dict get $summary max] [dict get $summary skew]]
      dict set ::clock_figures $clock $group $summary
    }

    # Earliest and latest sinks, late arrival
    set ranked {}
    dict for {pin values} [clock_pin_arrivals $all_pins] { lappend ranked [list [lindex $values 1] $pin] }
    set ranked [lsort -real -index 0 $ranked]
    foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-4 end]] {
      puts $handle [format "%-10s %9.1f  %s" $clock {*}$entry]
    }
  }

  # Targets: insertion at the port registers, skew over every core sink. On
  # placement estimates the insertion is judged less the estimate's offset
  # from the extraction.
  set core_insertion [expr {[dict get $::clock_figures core_clk "port registers" mean] - [dict get $::clock_report_offset core_clk]}]
  set reg_insertion  [expr {[dict get $::clock_figures reg_clk "port registers" mean] - [dict get $::clock_report_offset reg_clk]}]
  set core_latest    [expr {[dict get $::clock_figures core_clk "all sinks" max] - [dict get $::clock_report_offset core_clk]}]
  set reg_latest     [expr {[dict get $::clock_figures reg_clk "all sinks" max] - [dict get $::clock_report_offset reg_clk]}]
  if {[dict get $::clock_report_offset core_clk] || [dict get $::clock_report_offset reg_clk]} {
    puts $handle [format "placement estimate: insertion judged less %s ps (core %.1f ps, register clock %.1f ps)" \
      $::clock_report_offset $core_insertion $reg_insertion]
    puts $handle [format "placement estimate: latest sinks judged less the same (core %.1f ps, register clock %.1f ps)" \
      $core_latest $reg_latest]
  }
  set core_skew      [dict get $::clock_figures core_clk "all sinks" skew]
  if {$core_latest > $::core_insertion_cap_ps} { lappend misses [format "core latest sink %.1f ps over %d" $core_latest $::core_insertion_cap_ps] }
  if {$reg_latest > $::reg_insertion_cap_ps}   { lappend misses [format "register latest sink %.1f ps over %d" $reg_latest $::reg_insertion_cap_ps] }
  if {$core_insertion > $::core_insertion_cap_ps} { lappend misses [format "core insertion %.1f ps over %d" $core_insertion $::core_insertion_cap_ps] }
  if {$reg_insertion > $::reg_insertion_cap_ps}   { lappend misses [format "register insertion %.1f ps over %d" $reg_insertion $::reg_insertion_cap_ps] }
  if {$core_insertion < $::core_insertion_floor_ps} { lappend misses [format "core insertion %.1f ps under %d" $core_insertion $::core_insertion_floor_ps] }
  if {$reg_insertion < $::reg_insertion_floor_ps}   { lappend misses [format "register insertion %.1f ps under %d" $reg_insertion $::reg_insertion_floor_ps] }
  if {$core_skew > $::core_skew_cap_ps}           { lappend misses [format "core skew %.1f ps over %d" $core_skew $::core_skew_cap_ps] }
  puts $handle ""
  if {[llength $misses]} {
    foreach miss $misses { puts $handle "MISS $miss" }
  } else {
    puts $handle "MET insertion and skew targets"
  }
  close $handle
  puts [exec cat $file]
  return [llength $misses]
}

if {[info exists ::env(CLOCK_DB)] && ![info exists ::stage_name]} {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set_thread_count $num_threads
  load_libraries
  read_db $::env(CLOCK_DB)
  set ::clock_tree_built 1
  read_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/umon_func.sdc"}]
  set_propagated_clock [all_clocks]
  set_parasitic_layers
  estimate_parasitics -placement
  set ::clock_report_offset $clock_estimate_offset_ps
  set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$build_dir/reports/clock.rpt"}]
  if {[write_clock_report $report]} { exit 1 }
}
