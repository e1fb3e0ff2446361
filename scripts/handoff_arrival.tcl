# ==============================================================================
# handoff_arrival.tcl
# Register clock arrivals of one mode at one corner
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_ARRIVAL)

source $platform_dir/liberty_suppressions.tcl
foreach lef [concat [list $tech_lef] $stdcell_lefs $macro_lefs] { read_lef $lef }
foreach lib $stdcell_libs { read_liberty [string map [list _SS_ _${corner}_] $lib] }
foreach lib $macro_libs { read_liberty $lib }

# FINAL_STEM=8_final writes the views of the release 1.2 layout.
set final_stem [expr {[info exists ::env(FINAL_STEM)] ? $::env(FINAL_STEM) : "7_final"}]
read_db $build_dir/$final_stem.odb
read_spef $build_dir/$final_stem.spef
set ::clock_tree_built 1
read_sdc constraints/umon_$mode.sdc

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# The project constraints pick their reference registers while they are
# read. Every register's arrival is kept as well, so that the hand-off can
# choose one pin for all corners by the same rule.
set handle [open $output.new w]
puts $handle "# mode $mode corner $corner"
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock_name
  puts $handle [list chosen $clock_name [get_full_name $pin]]
}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  lassign [::clock_arrival::measure $name] name pins means
  if {![dict size $means]} continue
  puts $handle [list mean $name [sta::time_sta_ui [lindex [dict values $means] 0]]]
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    puts $handle [list pin $name [get_full_name $pin] [sta::time_sta_ui [lindex [dict values [dict get $rising $name]] 0]]]
  }
}
close $handle
file rename -force $output.new $output

write_sdc -no_timestamp -digits 4 [file rootname $output].sdc
puts "wrote $output"
