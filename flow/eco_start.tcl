# ==============================================================================
# eco_start.tcl
# Fill-free start of the release 1.1 change
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
stage_start eco_start

load_libraries
read_db $build_dir/6_final.odb

# The base's final database carries fill. Only the fill is taken out, so
# this is the layout that the frozen check compares the change with.
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill }
}
remove_fillers
puts "eco start: $fill filler cells removed, [llength [[ord::get_db_block] getInsts]] cells kept"

# The names of the start cells tell later stages which cells must not
# change.
set handle [open $build_dir/reports/eco_start_cells.txt w]
foreach inst [[ord::get_db_block] getInsts] { puts $handle [$inst getName] }
close $handle

write_def $build_dir/7_start.def
stage_finish $build_dir/7_start.odb
exit
