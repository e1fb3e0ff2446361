# ==============================================================================
# views_bounds.tcl
# Earliest and latest port timing of one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# write_timing_model leaves out the derates and writes the latest
# clock-to-output delay alone. This session measures what the Liberty views
# carry instead, at one load of the model's table: for each output the
# earliest and the latest change, and at the first load also the setup and
# hold requirement of each input, all with the block's derates and against
# clk at the pin.
set mode    $::env(VIEW_MODE)
set corner  $::env(VIEW_CORNER)
set raw     $::env(VIEW_RAW)
set index   $::env(VIEW_LOAD_INDEX)
set output  $::env(VIEW_BOUNDS)
set handoff_dir $build_dir/handoff
set keep_driver [expr {[info exists ::env(VIEW_KEEP_DRIVER)] && $::env(VIEW_KEEP_DRIVER)}]

source $platform_dir/liberty_suppressions.tcl
foreach lef [concat [list $tech_lef] $stdcell_lefs $macro_lefs] { read_lef $lef }
foreach lib $stdcell_libs { read_liberty [string map [list _SS_ _${corner}_] $lib] }
foreach lib $macro_libs { read_liberty $lib }

# FINAL_STEM=8_final writes the views of the release 1.2 layout.
set final_stem [expr {[info exists ::env(FINAL_STEM)] ? $::env(FINAL_STEM) : "7_final"}]
read_db $build_dir/$final_stem.odb
read_spef $build_dir/$final_stem.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The hand-off SDC of the mode for clocks, case analysis, exceptions and
# derates. The port budgets, drivers and loads are the top's, and the top
# applies its own uncertainty.
set handle [open $handoff_dir/umon_$mode.sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set dropped {set_input_delay set_output_delay set_load set_clock_uncertainty}
if {!$keep_driver} { lappend dropped set_driving_cell }
set bounds_sdc [file rootname $output].sdc
set handle [open $bounds_sdc w]
puts $handle "# Port bound constraints, derived from the hand-off SDC by flow/views_bounds.tcl"
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\w+)} $line -> command] && $command in $dropped} continue
  puts $handle $line
}
close $handle
read_sdc $bounds_sdc

# Every port switches at the edge of clk at the pin, as a top sees it. The
# resets are asynchronous and test_mode and scan_en are held by the mode, so
# they keep the arcs that write_timing_model gives them.
set untimed {clk core_rst_n reg_rst_n test_mode scan_en}
set period [get_property [get_clocks core_clk] period]
set inputs  {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  regsub {\[\d+\]$} $name {} base
  if {$base in $untimed || $name in {VDD VSS}} continue
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock core_clk $port
    lappend inputs $port
  } else {
    set_output_delay 0 -clock core_clk $port
    lappend outputs $port
  }
}

# ------------------------------------------------------------------------------
# Load axis
# ------------------------------------------------------------------------------

# The loads of the model's one table template, so that each measured value
# lands on an index of the table it replaces.
set handle [open $raw]
set raw_text [read $handle]
close $handle
set templates [regexp -all -inline {lu_table_template\(\w+\)\s*\{[^\}]*\}} $raw_text]
if {[llength $templates] != 1} { error "$raw has [llength $templates] table templates, not one" }
if {![regexp {variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\)} [lindex $templates 0] -> axis]} {
  error "the table template of $raw is not indexed by output load"
}
set loads [lmap value [split $axis ,] { string trim $value }]

# ------------------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------------------

# Worst slack of the paths that switch the port in one direction; none
# where no path exists, as at the unread address bits.
proc port_slack {port direction side rf} {
  set from_to [expr {$direction eq "input" ? "-${rf}_from" : "-${rf}_to"}]
  set path [find_timing_paths $from_to $port -path_delay $side]
  if {![llength $path]} { return none }
  return [get_property $path slack]
}

# Each load is measured in a session of its own, set before the first
# timing update. After set_load on a port whose net has extracted
# parasitics, the incremental update gave scan_out[2] 534.6 ps at 5.76 fF
# where a fresh session gives 542.2 ps, so the tables came out optimistic.
if {$index < 0 || $index >= [llength $loads]} { error "load index $index is off the axis" }
set load [lindex $loads $index]
set_load $load $outputs

set handle [open $output.new w]
puts $handle "# mode $mode corner $corner period $period loads [join $loads ,] index $index"
if {$index == 0} {
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set setup [port_slack $port input max $rf]
      set hold  [port_slack $port input min $rf]
      if {$setup ne "none"} { set setup [format %.5f [expr {$period - $setup}]] }
      if {$hold ne "none"} { set hold [format %.5f [expr {-$hold}]] }
      puts $handle "$name setup $rf - $setup"
      puts $handle "$name hold $rf - $hold"
    }
  }
}
foreach port $outputs {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set latest   [port_slack $port output max $rf]
    set earliest [port_slack $port output min $rf]
    if {$latest ne "none"} { set latest [format %.5f [expr {$period - $latest}]] }
    if {$earliest ne "none"} { set earliest [format %.5f $earliest] }
    puts $handle "$name latest $rf $index $latest"
    puts $handle "$name earliest $rf $index $earliest"
    puts $handle "$name latest_slew $rf $index [format %.5f [get_property $port slew_max_$rf]]"
    puts $handle "$name earliest_slew $rf $index [format %.5f [get_property $port slew_min_$rf]]"
  }
}
close $handle
file rename -force $output.new $output
puts "wrote $output (load $load fF, [llength $inputs] inputs, [llength $outputs] outputs)"
exit
