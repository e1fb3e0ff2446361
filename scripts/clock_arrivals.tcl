# ==============================================================================
# clock_arrivals.tcl
# Clock pin arrivals of one database, for comparing two layouts
# ==============================================================================

# Run on a routed database:
#   CLOCK_DB=build/umon/8_final.odb CLOCK_OUT=arrivals.txt \
#     openroad -no_init -exit scripts/clock_arrivals.tcl
# Parasitics are extracted from the database as the target script extracts
# them, into CLOCK_OUT.spef. Each line of CLOCK_OUT gives a pin on a clock
# net (tree buffers and sinks), its net, its pin capacitance sum of the net,
# and its early and late rising arrival in the functional mode at SS, in ps.
# Compare two such files with scripts/clock_arrivals.py.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $num_threads

foreach variable {CLOCK_DB CLOCK_OUT} {
  if {![info exists ::env($variable)]} { puts "ERROR $variable is not set"; exit 1 }
}
set database $::env(CLOCK_DB)
set out      $::env(CLOCK_OUT)

load_libraries
read_db $database
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/umon_func.sdc
set_propagated_clock [all_clocks]
set_parasitic_layers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out.spef
read_spef $out.spef

set lines 0
set file [open $out w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set net_name [$net getName]
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || $late > 1e20} continue
    set dir [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    puts $file [format "%s %s %s %.3f %.3f" $name $net_name $dir $early $late]
    incr lines
  }
}
close $file
if {$lines == 0} { puts "ERROR no clock pin with an arrival in $database"; exit 1 }
puts "clock arrivals: $lines pins of $database in $out"
