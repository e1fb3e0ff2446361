# ==============================================================================
# r12_route.tcl
# Release 1.2 routing of the changed nets in the scratch copy
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
stage_start r12_route

foreach lef [concat [list $tech_lef] $stdcell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/r12_scratch.def

set reports $build_dir/reports

# Every other net is fixed special wiring here, so only the changed nets
# are routed, and only below the kept layers.
# Keep-outs over held corners that an earlier route came too close to
set keepouts $build_dir/r12_keepouts.txt
set keepout_count 0
if {[file exists $keepouts]} {
  set tech [[ord::get_db] getTech]
  set handle [open $keepouts]
  while {[gets $handle line] >= 0} {
    lassign $line layer x0 y0 x1 y1
    odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] $x0 $y0 $x1 $y1
    incr keepout_count
  }
  close $handle
}
puts "r12 route: $keepout_count corner keep-outs"

set_routing_layers -signal M2-M5 -clock M2-M5
global_route -congestion_report_file $reports/r12_route_congestion.rpt

set_thread_count $detail_route_threads
detailed_route \
  -output_drc $reports/r12_route_drc.rpt -verbose 1

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr unrouted }
}
puts "r12 route: $unrouted nets left without wires"
if {$unrouted} { error "r12 route: $unrouted nets are not routed" }

write_db $build_dir/r12_scratch_routed.odb
puts "stage $::stage_name finished in [expr {[clock seconds] - $::stage_clock}] s"
exit
