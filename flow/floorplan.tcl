# ==============================================================================
# floorplan.tcl
# Scan swap, outline, macros, pins and taps
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
stage_start floorplan

load_libraries
read_db $build_dir/1_synth.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc to_dbu {microns} { return [expr {round($microns * $::dbu)}] }
proc snap {microns step} { return [expr {round(double($microns) / $step) * $step}] }
proc snap_up {microns step} { return [expr {ceil(double($microns) / $step - 1e-9) * $step}] }

# ------------------------------------------------------------------------------
# Synthesis buffers
# ------------------------------------------------------------------------------

# The register clock is defined on the divider's output buffer, so that
# buffer must survive the sweep.
set clock_buffers [get_cells -quiet *u_reg_clk_buf]
if {[llength $clock_buffers] != 1} {
  error "expected one register clock buffer, found [llength $clock_buffers]"
}
set_dont_touch $clock_buffers
remove_buffers
unset_dont_touch $clock_buffers

# ------------------------------------------------------------------------------
# Scan flip-flops
# ------------------------------------------------------------------------------

# SDFH has no pin-compatible swap in odb (extra SE and SI), so each flop is
# rebuilt under its own name with the same nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavor]} {
    if {[regexp {^(DFF|SDF|ASYNC)} $master]} { lappend kept $inst }
    continue
  }
  set name [$inst getName]
  set in_sync 0
  foreach pattern $sync_patterns {
    if {[string match $pattern $name]} { set in_sync 1 }
  }
  if {$in_sync} { lappend kept $inst; continue }

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} { error "no scan twin for $master" }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops swapped: $swapped"
foreach inst $kept {
  puts "not swapped: [$inst getName] ([[$inst getMaster] getName])"
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set tag_macros {}
set bank_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch -- [$master getName] \
      $tag_master   { lappend tag_macros $inst } \
      $count_master { lappend bank_macros $inst } \
      default       { error "unexpected macro [$inst getName] ([$master getName])" }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $tag_macros] != 16 || [llength $bank_macros] != 4} {
  error "expected 16 tag and 4 counter macros, found [llength $tag_macros] and [llength $bank_macros]"
}

set tag_master_obj   [$db findMaster $tag_master]
set count_master_obj [$db findMaster $count_master]
set tag_w   [expr {[$tag_master_obj getWidth]    / double($dbu)}]
set tag_h   [expr {[$tag_master_obj getHeight]   / double($dbu)}]
set count_w [expr {[$count_master_obj getWidth]  / double($dbu)}]
set count_h [expr {[$count_master_obj getHeight] / double($dbu)}]

lassign $die_size  die_x1 die_y1
lassign $core_size core_width core_height
set core_x0 [expr {($die_x1 - $core_width) / 2}]
set core_y0 [expr {($die_y1 - $core_height) / 2}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
if {$core_height < $macro_field_min_h} { error "core height $core_height um under the macro field's $macro_field_min_h um" }

set field_width [expr {4 * $tag_w + 2 * $channel_width + $column_pair_gap}]
set strip_width [expr {$core_width - $field_width}]
if {$strip_width < 60.0} { error "strips too narrow: $strip_width um beside a $field_width um macro field" }

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Tag macro field
# ------------------------------------------------------------------------------

# Columns 0 and 2 are mirrored so that every pair faces its engine channel.
set site_w       0.054
set west_width   [expr {$strip_width * [lindex $strip_ratio 0] / double([tcl::mathop::+ {*}$strip_ratio])}]
set column_x(0)  [expr {$core_x0 + [snap $west_width $site_w]}]
set column_x(1)  [expr {$column_x(0) + [snap [expr {$tag_w + $channel_width}] $site_w]}]
set column_x(2)  [expr {$column_x(1) + [snap [expr {$tag_w + $column_pair_gap}] $site_w]}]
set column_x(3)  [expr {$column_x(2) + [snap [expr {$tag_w + $channel_width}] $site_w]}]
set column_orient {0 MY 1 R0 2 MY 3 R0}

# Inner rows snap to the M4 pitch only, since the rows in the gaps are cut.
set m4_pitch 0.048
set row_y(0) $core_y0
set row_y(1) [expr {$core_y0 + [snap [expr {($core_height - $tag_h) / 3.0}] $m4_pitch]}]
set row_y(2) [expr {$core_y0 + [snap [expr {2 * ($core_height - $tag_h) / 3.0}] $m4_pitch]}]
set row_y(3) [expr {$core_y1 - $tag_h}]
set row_gap  0.0
foreach row {1 2 3} {
  set row_gap [expr {max($row_gap, $row_y($row) - $row_y([expr {$row - 1}]) - $tag_h)}]
}
if {$row_gap < 2.0} { error "macro rows leave only $row_gap um between them" }

# Engine e owns a contiguous class range, the larger ranges first.
set engines {}
foreach inst $tag_macros {
  if {![regexp {g_engine\\?\[(\d+)\\?\]\..*g_tag\\?\[(\d+)\\?\]\.} [$inst getName] -> engine local]} {
    error "cannot read engine and class from [$inst getName]"
  }
  dict set engines $engine 1
}
set num_engines [dict size $engines]
set base_classes  [expr {16 / $num_engines}]
set extra_classes [expr {16 % $num_engines}]

set macro_report {}
foreach inst $tag_macros {
  regexp {g_engine\\?\[(\d+)\\?\]\..*g_tag\\?\[(\d+)\\?\]\.} [$inst getName] -> engine local
  set first [expr {$engine * $base_classes + min($engine, $extra_classes)}]
  set class [expr {$first + $local}]
  set column [expr {2 * ($class / 8) + $class % 2}]
  set row    [expr {($class % 8) / 2}]
  set orient [dict get $column_orient $column]
  place_macro -macro_name [$inst getName] -location [list $column_x($column) $row_y($row)] -orientation $orient
  $inst setPlacementStatus FIRM
  dict set class_y $class [expr {$row_y($row) + $tag_h / 2}]
  lappend macro_report [list $class [$inst getName] $column $row $orient]
}

# ------------------------------------------------------------------------------
# Counter banks
# ------------------------------------------------------------------------------

# Banks stand in the middle of the east strip with their pins facing west,
# stacked in the order of their classes' tag rows.
set east_x0 [expr {$column_x(3) + $tag_w}]
set bank_x  [expr {$east_x0 + [snap [expr {($core_x1 - $east_x0 - $count_w) / 2}] $site_w]}]
set ranked {}
foreach inst $bank_macros {
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.} [$inst getName] -> bank]} { error "cannot read bank from [$inst getName]" }
  set sum 0.0
  for {set class [expr {4 * $bank}]} {$class < 4 * $bank + 4} {incr class} {
    set sum [expr {$sum + [dict get $class_y $class]}]
  }
  lappend ranked [list [expr {$sum / 4}] $bank $inst]
}
set slot_height [expr {$core_height / 4.0}]
set slot 0
foreach entry [lsort -real -index 0 [lsort -integer -index 1 $ranked]] {
  lassign $entry centre bank inst
  set y [expr {$core_y0 + [snap [expr {($slot + 0.5) * $slot_height - $count_h / 2}] $grid_step]}]
  place_macro -macro_name [$inst getName] -location [list $bank_x $y] -orientation R0
  $inst setPlacementStatus FIRM
  lappend macro_report [list bank$bank [$inst getName] east $slot R0]
  incr slot
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Rows are cut around every macro and across the gaps between tag rows, and
# the gaps are hard blockages as well.
set halo_x $macro_halo
set halo_y [expr {max($macro_halo, [snap_up [expr {$row_gap / 2}] 0.27])}]
for {set column 0} {$column < 4} {incr column} {
  for {set row 0} {$row < 3} {incr row} {
    set x0 [to_dbu $column_x($column)]
    set x1 [to_dbu [expr {$column_x($column) + $tag_w}]]
    set y0 [to_dbu [expr {$row_y($row) + $tag_h}]]
    set y1 [to_dbu $row_y([expr {$row + 1}])]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every pin comes from the frozen pin table, and the table and the netlist
# must name the same ports.
set handle [open $pin_table]
set placed {}
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string match name,* $line] || [string trim $line] eq ""} continue
  lassign [split $line ,] name edge order layer x y width height
  if {[$block findBTerm $name] eq "NULL"} { error "pin table row $name matches no port" }
  if {[dict exists $placed $name]} { error "pin table lists $name twice" }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict set placed $name $edge
}
close $handle
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} { error "port [$bterm getName] is missing from $pin_table" }
}
puts "pins placed from $pin_table: [dict size $placed]"

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set handle [open $build_dir/reports/floorplan.rpt w]
puts $handle [format "%-22s %10.2f x %.2f um" die $die_x1 $die_y1]
puts $handle [format "%-22s %10.2f x %.2f um" core $core_width $core_height]
puts $handle [format "%-22s %10.1f um2" "cell area" $cell_area]
puts $handle [format "%-22s %10.1f um2" "macro area" $macro_area]
puts $handle [format "%-22s %10.1f %%" "starting utilization" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $handle [format "%-22s %10d" "scan flops" $swapped]
puts $handle [format "%-22s %10d" engines $num_engines]
puts $handle [format "%-22s %10.2f um" "tag row gap" $row_gap]
puts $handle ""
foreach entry [lsort -dictionary -index 0 $macro_report] {
  puts $handle [format "%-8s %-48s column %-5s row %-2s %s" {*}$entry]
}
close $handle
puts [exec cat $build_dir/reports/floorplan.rpt]

stage_finish $build_dir/2_floorplan.odb
exit
