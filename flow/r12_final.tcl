# ==============================================================================
# r12_final.tcl
# Final database and views of the release 1.2 layout
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
stage_start r12_final

load_corner_libraries
read_db $build_dir/8_route.odb
set ::clock_tree_built 1
set_parasitic_layers

set block [ord::get_db_block]

# Spares, their tie cells and tie nets stay out of any later repair.
set spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr spares
  if {[string match spare_*_tie [$inst getName]]} {
    [[$inst findITerm L] getNet] setDoNotTouch 1
  }
}
puts "r12 final: $spares spare cells dont_touch"

# ------------------------------------------------------------------------------
# Database and views
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the database, so the database
# and the DEF are written before it.
write_db  $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog -remove_cells [list TAPCELL* FILLER*] $build_dir/8_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/8_final.spef

puts "stage r12_final finished in [expr {[clock seconds] - $::stage_clock}] s"
exit
