# ==============================================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
stage_start place

load_libraries
read_db $build_dir/3_pdn.odb
read_sdc $::env(FLOW_SDC)
set_parasitic_layers
set_dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]

global_connect

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan.tcl]
stitch_scan_chains $block $scan_chains $lockup_cell $build_dir/reports/scan_chains.rpt

# ------------------------------------------------------------------------------
# Phase flop at its pin
# ------------------------------------------------------------------------------

# axi_phase has about 210 ps inside the block, so its flop sits at the pin.
set phase_port [$block findBTerm axi_phase]
set phase_cells {}
set phase_cell [[[$phase_port getNet] getFirstOutput] getInst]
while {[regexp {^(BUF|HB|INV)} [[$phase_cell getMaster] getName]]} {
  lappend phase_cells $phase_cell
  set phase_cell [[[[$phase_cell findITerm A] getNet] getFirstOutput] getInst]
}
lappend phase_cells $phase_cell
if {![[$phase_cell getMaster] isSequential]} { error "axi_phase is not driven by a flop" }
set pin_box  [$phase_port getBBox]
set core_box [$block getCoreArea]
set x [expr {min(max([$pin_box xMin], [$core_box xMin]), [$core_box xMax] - 2000)}]
set y [expr {min(max([$pin_box yMin], [$core_box yMin]), [$core_box yMax] - 2000)}]
foreach cell $phase_cells { $cell setLocation $x $y }
puts "axi_phase flop [$phase_cell getName] and [expr {[llength $phase_cells] - 1}] drivers moved to the pin"

# The divider takes its clock from the first trunk buffer, so it stands
# beside the clock pin.
lassign [divider_site $block] x y
foreach inst [$block getInsts] {
  if {[string match u_clk_div.* [$inst getName]]} { $inst setLocation $x $y }
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# buffer_ports skips inputs held by case analysis (test_mode, scan_en), so
# every input that still reaches logic directly gets its buffer from
# insert_buffer. The clock input gets the first trunk buffer in the tree
# stage. The buffers are not marked dont_touch, because repair then cannot
# buffer a net that has one as a load (RSZ-3006).
set port_buffer BUFx4_ASAP7_75t_$primary_suffix
buffer_ports -inputs -outputs -buffer_cell $port_buffer

proc port_buffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return 1 }
  set iterms [$net getITerms]
  if {![llength $iterms]} { return 1 }
  foreach iterm $iterms {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

set inserted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} continue
  if {[$bterm getIoType] ne "INPUT" || [port_buffered $bterm]} continue
  set name [regsub -all {[\[\]]} [$bterm getName] _]
  insert_buffer -net [sta::find_net [[$bterm getNet] getName]] -buffer_cell $port_buffer \
    -buffer_name port_buffer_$name -net_name port_net_$name
  incr inserted
}
puts "port buffers: $inserted inputs buffered by insert_buffer"

set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} continue
  if {[$bterm getIoType] eq "INPUT" && ![port_buffered $bterm]} { lappend unbuffered [$bterm getName] }
}
if {[llength $unbuffered]} { error "inputs without a port buffer: [join $unbuffered {, }]" }

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_$primary_suffix/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_$primary_suffix/H

# ------------------------------------------------------------------------------
# Legalization and timing repair
# ------------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 4 -repair_tns 50
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
source [file join [file dirname [info script]] reports.tcl]
write_stage_reports place

stage_finish $build_dir/4_place.odb
exit
