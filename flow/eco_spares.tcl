# ==============================================================================
# eco_spares.tcl
# Spare cell groups for metal-only changes
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc um {value} { return [expr {$value / double($::dbu)}] }

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------

set spare_radius   40.0
set planning_step  4.0
set planning_reach 35.0

# Kind, master and count of each group. Kinds that end in a digit take an
# underscore before the index.
set group_cells [list \
  dff     DFFHQNx1 5 \
  inv     INVx1    1 \
  inv     INVx2    1 \
  buf     BUFx2    1 \
  nand    NAND2x2  2 \
  nor     NOR2x2   2 \
  aoi21_  AOI21x1  1 \
  aoi22_  AOI22x1  1 \
  oai21_  OAI21x1  1 \
  oai22_  OAI22x1  1]
set tie_master TIELOx1_ASAP7_75t_$primary_suffix

foreach {kind cell count} $group_cells {
  if {[$db findMaster ${cell}_ASAP7_75t_$primary_suffix] eq "NULL"} { error "no master ${cell}_ASAP7_75t_$primary_suffix" }
}

# ------------------------------------------------------------------------------
# Input checks and logic cell area
# ------------------------------------------------------------------------------

proc clock_tree_cell {inst} {
  if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

set logic_area 0.0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} { error "input already holds spare cell [$inst getName]" }
  if {[$master getType] eq "CORE_SPACER"} { error "input holds filler [$inst getName], spares need a fill-free database" }
  if {[$master getType] ne "CORE" || [clock_tree_cell $inst]} continue
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr logic_cells
}
puts [format "eco spares: logic cells %d, %.2f um2 (no taps, ties or clock tree)" $logic_cells $logic_area]

# ------------------------------------------------------------------------------
# Standard cell area
# ------------------------------------------------------------------------------

# Row segments by row index, with macro halos and hard blockages as holes
set core     [$block getCoreArea]
set row_h    [[[lindex [$block getRows] 0] getSite] getHeight]
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [expr {([$box yMin] - [$core yMin]) / $row_h}] [list [$box xMin] [$box xMax]]
}
set holes {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend holes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc cell_area_point {x y} {
  set index [expr {int(($y - [$::core yMin]) / $::row_h)}]
  if {![dict exists $::segments $index]} { return 0 }
  set inside 0
  foreach segment [dict get $::segments $index] {
    if {$x >= [lindex $segment 0] && $x <= [lindex $segment 1]} { set inside 1 }
  }
  if {!$inside} { return 0 }
  foreach hole $::holes {
    lassign $hole x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
  }
  return 1
}

set points {}
set step [expr {round($planning_step * $dbu)}]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {[cell_area_point $x $y]} { lappend points [list $x $y] }
  }
}
puts "planning grid: [llength $points] points at $planning_step um"

# ------------------------------------------------------------------------------
# Group sites
# ------------------------------------------------------------------------------

# Greedy cover of the planning grid. The reach stays 5 um under the limit to
# leave room for legalization and for the coarse grid.
set reach [expr {pow($planning_reach * $dbu, 2)}]
set covers {}
for {set candidate 0} {$candidate < [llength $points]} {incr candidate} {
  lassign [lindex $points $candidate] cx cy
  set covered {}
  set index 0
  foreach point $points {
    lassign $point px py
    if {($px - $cx) ** 2 + ($py - $cy) ** 2 <= $reach} { lappend covered $index }
    incr index
  }
  lappend covers $covered
}

set open [dict create]
for {set index 0} {$index < [llength $points]} {incr index} { dict set open $index 1 }
set chosen {}
while {[dict size $open]} {
  set best -1
  set best_gain 0
  for {set candidate 0} {$candidate < [llength $points]} {incr candidate} {
    set gain 0
    foreach index [lindex $covers $candidate] { if {[dict exists $open $index]} { incr gain } }
    if {$gain > $best_gain} { set best $candidate; set best_gain $gain }
  }
  foreach index [lindex $covers $best] { dict unset open $index }
  lappend chosen $best
}

# Greedy picks can become redundant once later groups are in, so each is
# dropped again if the others still cover the grid.
set counts [dict create]
foreach candidate $chosen {
  foreach index [lindex $covers $candidate] { dict incr counts $index }
}
set kept {}
foreach candidate $chosen {
  set needed 0
  foreach index [lindex $covers $candidate] { if {[dict get $counts $index] == 1} { set needed 1; break } }
  if {$needed} {
    lappend kept $candidate
  } else {
    foreach index [lindex $covers $candidate] { dict incr counts $index -1 }
  }
}
set targets [lmap candidate $kept { lindex $points $candidate }]

# West to east within south to north bands, so the numbers read like a map
set targets [lsort -command {apply {{a b} {
  set band [expr {int([lindex $a 1] / 50000) - int([lindex $b 1] / 50000)}]
  if {$band} { return $band }
  return [expr {[lindex $a 0] - [lindex $b 0]}]
}}} $targets]
puts "eco spares: groups [llength $targets]"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Cells start in a block of four rows at the target and are spread to free
# sites by the legalizer below.
set spares {}
set group 0
foreach target $targets {
  lassign $target tx ty
  set label [format %02d $group]
  set low  [odb::dbNet_create $block spare_${label}_low]
  set tie  [odb::dbInst_create $block [$db findMaster $tie_master] spare_${label}_tie]
  [$tie findITerm L] connect $low
  $tie setLocation $tx $ty
  $tie setPlacementStatus PLACED
  lappend spares $tie

  set x $tx
  set row 0
  set numbers [dict create]
  foreach {kind cell count} $group_cells {
    for {set n 1} {$n <= $count} {incr n} {
      set master [$db findMaster ${cell}_ASAP7_75t_$primary_suffix]
      dict incr numbers $kind
      set inst [odb::dbInst_create $block $master spare_${label}_${kind}[dict get $numbers $kind]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      $inst setLocation $x [expr {$ty + $row * $row_h}]
      $inst setPlacementStatus PLACED
      lappend spares $inst
      set row [expr {($row + 1) % 4}]
      if {$row == 0} { incr x [$master getWidth] }
    }
  }
  incr group
}
puts "eco spares: cells [llength $spares] including [llength $targets] tie cells"

# Only the spares may move, so every other cell is locked while they are
# legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "eco spares: check_placement clean"

# ------------------------------------------------------------------------------
# Frozen cells
# ------------------------------------------------------------------------------

set moved 0
set found 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  incr found
  if {[dict get $placed $name] ne [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    incr moved
    if {$moved <= 10} { puts "moved: $name [dict get $placed $name] -> [$inst getLocation] [$inst getOrient]" }
  }
}
if {$moved || $found != [dict size $placed]} {
  error "[expr {[dict size $placed] - $found}] cells lost and $moved cells moved or changed status"
}
puts "eco spares: $found start cells kept in place"

# Supplies first: global_connect skips cells marked dont_touch.
global_connect
foreach inst $spares { $inst setDoNotTouch 1 }

# ------------------------------------------------------------------------------
# Spread and table
# ------------------------------------------------------------------------------

set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "eco spares: area %.2f um2, %.2f%% of the logic cell area" $spare_area [expr {100 * $spare_area / $logic_area}]]

set offsets {}
foreach inst $spares {
  regexp {^spare_(\d+)_} [$inst getName] -> label
  lassign [lindex $targets [scan $label %d]] tx ty
  lassign [$inst getLocation] x y
  lappend offsets [expr {hypot($x - $tx, $y - $ty) / $dbu}]
}
puts [format "eco spares: largest move from a group's target: %.2f um" [tcl::mathfunc::max {*}$offsets]]

set spares_table $build_dir/umon_spares.csv
set handle [open $spares_table w]
puts $handle "# Spare cells of umon, written by flow/eco_spares.tcl. Not to be edited by hand."
puts $handle "name,master,group,x,y"
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $spares] {
  regexp {^spare_(\d+)_} [$inst getName] -> label
  lassign [$inst getLocation] x y
  puts $handle [format "%s,%s,%s,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] $label [um $x] [um $y]]
}
close $handle
puts "table written: $spares_table"

