# ==============================================================================
# check_spares.tcl
# Spare cell groups against their table and rules
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $num_threads

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set failures 0
set items    0

set spare_radius 40.0
set sample_step  2.0
set share_band   {1.0 2.0}
set count_limit  500

proc um {value} { return [expr {$value / double($::dbu)}] }

proc verdict {item ok message} {
  incr ::items
  if {$ok} {
    puts "PASS $item: $message"
  } else {
    puts "FAIL $item: $message"
    incr ::failures
  }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set rows [dict create]
set unread {}
set handle [open $::env(SPARES_TABLE)]
set first [gets $handle]
set header [gets $handle]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != 5 || ![regexp {^spare_(\d+)_} [lindex $fields 0] -> label] || $label ne [lindex $fields 2]
      || ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]
      || [dict exists $rows [lindex $fields 0]]} {
    lappend unread $line
    continue
  }
  dict set rows [lindex $fields 0] [lrange $fields 1 end]
}
close $handle
set table_form [expr {[string match "# *flow/eco_spares.tcl*" $first] && $header eq "name,master,group,x,y" && ![llength $unread]}]

# ------------------------------------------------------------------------------
# Deliberate faults
# ------------------------------------------------------------------------------

# The mark is cleared for the change and set again afterwards, so only the
# change itself can fail the check.
proc spare_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name to break" }
  $inst setDoNotTouch 0
  return $inst
}

# SPARES_BREAK changes a copy in memory so the check can be seen to fail:
# group removes group 00 from the database and the table, output drives a
# functional net from a spare NAND, clock puts a spare flop on the clock.
set fault [expr {[info exists ::env(SPARES_BREAK)] ? $::env(SPARES_BREAK) : ""}]
switch -- $fault {
  "" {}
  group {
    foreach inst [$block getInsts] {
      if {[string match spare_00_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
    foreach name [dict keys $rows spare_00_*] { dict unset rows $name }
    puts "break: group 00 removed"
  }
  output {
    set victim ""
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
      set data [$inst findITerm A]
      if {$data ne "NULL" && [$data getNet] ne "NULL" && [[$data getNet] getSigType] eq "SIGNAL"} { set victim [$data getNet]; break }
    }
    set nand [spare_inst spare_00_nand1]
    [$nand findITerm Y] connect $victim
    $nand setDoNotTouch 1
    puts "break: spare_00_nand1/Y drives [$victim getName]"
  }
  clock {
    set flop [spare_inst spare_00_dff1]
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$block findBTerm clk] getNet]
    $flop setDoNotTouch 1
    puts "break: spare_00_dff1/CLK on [[[$block findBTerm clk] getNet] getName]"
  }
  default { error "SPARES_BREAK must be group, output or clock, not $fault" }
}

# ------------------------------------------------------------------------------
# Spare cells and table rows
# ------------------------------------------------------------------------------

set spares {}
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  lappend spares $inst
  if {[regexp {^spare_(\d+)_} [$inst getName] -> label]} { dict lappend groups $label $inst }
}
set unnamed [expr {[llength $spares] - [llength [concat {*}[dict values $groups]]]}]

set missing {}
set differ {}
foreach inst $spares {
  set name [$inst getName]
  if {![dict exists $rows $name]} { lappend missing $name; continue }
  lassign [dict get $rows $name] master label x y
  lassign [$inst getLocation] ix iy
  if {$master ne [[$inst getMaster] getName] || abs([um $ix] - $x) > 0.0005 || abs([um $iy] - $y) > 0.0005
      || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    lappend differ $name
  }
}
set absent [lmap name [dict keys $rows] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]
verdict table [expr {$table_form && [llength $spares] && !$unnamed && ![llength $missing] && ![llength $differ] && ![llength $absent]}] \
  "[dict size $rows] rows, [llength $spares] spare cells, [llength $unread] unread lines, $unnamed without a group number,\
 [llength $missing] not in the table, [llength $absent] rows not in the database, [llength $differ] with another master or location\
 [lrange [concat $unread $missing $absent $differ] 0 2]"

# ------------------------------------------------------------------------------
# Masters
# ------------------------------------------------------------------------------

set wrong {}
set ties [dict create]
foreach inst $spares {
  set master [[$inst getMaster] getName]
  if {[string match spare_*_tie [$inst getName]]} {
    if {$master eq "TIELOx1_ASAP7_75t_$primary_suffix"} { dict set ties [$inst getName] $inst } else { lappend wrong [$inst getName] }
  } elseif {![regexp "^(DFFHQNx1|INVx\[12\]|BUFx2|NAND2x\[12\]|NOR2x\[12\]|AOI2\[12\]x1|OAI2\[12\]x1)_ASAP7_75t_$primary_suffix\$" $master]} {
    lappend wrong "[$inst getName] ($master)"
  }
}
set untied [lmap label [dict keys $groups] { expr {[dict exists $ties spare_${label}_tie] ? [continue] : $label}}]
verdict masters [expr {[llength $spares] && ![llength $wrong] && ![llength $untied]}] \
  "[dict size $ties] tie cells for [dict size $groups] groups, [llength $wrong] wrong masters [lrange $wrong 0 2], groups without a tie: $untied"

# ------------------------------------------------------------------------------
# Standard cell area
# ------------------------------------------------------------------------------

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

# Every row whose index is a multiple of seven (1.89 um apart) and the top
# row, sampled every 2 um and at both ends of each segment
set samples {}
set pitch [expr {max(1, int($sample_step * $dbu / $row_h))}]
set indices [lsort -integer [dict keys $segments]]
foreach index $indices {
  if {$index % $pitch && $index != [lindex $indices end]} continue
  set y [expr {[$core yMin] + $index * $row_h + $row_h / 2}]
  foreach segment [dict get $segments $index] {
    lassign $segment x0 x1
    set xs {}
    for {set x $x0} {$x < $x1} {incr x [expr {round($sample_step * $dbu)}]} { lappend xs $x }
    lappend xs $x1
    foreach x $xs {
      set open 1
      foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$x > $hx0 && $x < $hx1 && $y > $hy0 && $y < $hy1} { set open 0; break }
      }
      if {$open} { lappend samples [list $x $y] }
    }
  }
}

# ------------------------------------------------------------------------------
# Spread
# ------------------------------------------------------------------------------

# Distance from a sample to the nearest cell outline of any group. A group's
# bounding box bounds that distance from below, so only groups whose box is
# nearer than the best cell so far are searched cell by cell.
proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}]
}

set group_boxes [dict create]
set cell_boxes  [dict create]
dict for {label members} $groups {
  set boxes [lmap inst $members { set b [$inst getBBox]; list [$b xMin] [$b yMin] [$b xMax] [$b yMax] }]
  dict set cell_boxes $label $boxes
  dict set group_boxes $label [list [tcl::mathfunc::min {*}[lsearch -all -inline -index 0 -subindices $boxes *]] \
    [tcl::mathfunc::min {*}[lsearch -all -inline -index 1 -subindices $boxes *]] \
    [tcl::mathfunc::max {*}[lsearch -all -inline -index 2 -subindices $boxes *]] \
    [tcl::mathfunc::max {*}[lsearch -all -inline -index 3 -subindices $boxes *]]]
}

set worst 0.0
set worst_at {}
set beyond 0
if {[dict size $groups]} {
  foreach sample $samples {
    lassign $sample x y
    set best Inf
    dict for {label box} $group_boxes {
      if {[box_distance $x $y $box] >= $best} continue
      foreach cell [dict get $cell_boxes $label] { set best [expr {min($best, [box_distance $x $y $cell])}] }
    }
    set best [expr {$best / $dbu}]
    if {$best > $spare_radius} { incr beyond }
    if {$best > $worst} { set worst $best; set worst_at [list [um $x] [um $y]] }
  }
}
set largest_group 0.0
dict for {label box} $group_boxes {
  lassign $box x0 y0 x1 y1
  set largest_group [expr {max($largest_group, hypot($x1 - $x0, $y1 - $y0) / $dbu)}]
}
verdict spread [expr {[llength $samples] > 1000 && [dict size $groups] && !$beyond}] \
  [format "%d groups, %d samples, worst distance to the nearest spare cell %.2f um at (%.2f, %.2f), limit %.0f um, %d samples beyond, largest group diagonal %.2f um" \
    [dict size $groups] [llength $samples] $worst {*}[expr {[llength $worst_at] ? $worst_at : {0 0}}] $spare_radius $beyond $largest_group]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

proc is_spare {inst} { return [string match spare_* [$inst getName]] }

set open_inputs {}
set foreign {}
set driven {}
set flop_clocks {}
set flops 0
set touching {}
set scan_like {}
foreach inst $spares {
  set name [$inst getName]
  regexp {^spare_(\d+)_} $name -> label
  set tie [expr {[string match spare_*_tie $name]}]
  if {[regexp {^SDF} [[$inst getMaster] getName]] || [$inst findITerm SI] ne "NULL" || [$inst findITerm SE] ne "NULL"} {
    lappend scan_like $name
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]

    # Nets of spares reach no port and no other cell
    if {$net ne "NULL"} {
      set outside [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {![is_spare [$other getInst]]} { set outside 1 }
      }
      if {$outside} { lappend touching "$name/$pin" }
    }
    if {[$iterm isOutputSignal]} {
      if {$tie} {
        if {$net eq "NULL"} { lappend open_inputs "$name/$pin" }
      } elseif {$net ne "NULL"} {
        lappend driven "$name/$pin"
      }
      continue
    }
    if {$net eq "NULL"} { lappend open_inputs "$name/$pin"; continue }
    set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [[$other getInst] getName] : [continue]} }]
    if {$drivers ne [list spare_${label}_tie]} { lappend foreign "$name/$pin ($drivers)" }
    if {$pin eq "CLK"} {
      if {$drivers ne [list spare_${label}_tie]} { lappend flop_clocks "$name/$pin" }
    }
  }
  if {[string match spare_*_dff* $name]} {
    incr flops
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { lappend flop_clocks "$name/CLK" }
  }
}
verdict inputs [expr {[llength $spares] && ![llength $open_inputs] && ![llength $foreign]}] \
  "[llength $open_inputs] open pins, [llength $foreign] inputs not on their group's tie cell alone [lrange [concat $open_inputs $foreign] 0 2]"
verdict outputs [expr {[llength $spares] && ![llength $driven]}] "[llength $driven] spare outputs connected [lrange $driven 0 2]"
verdict clocks [expr {$flops && ![llength $flop_clocks]}] "$flops spare flip-flops, [llength $flop_clocks] clocks not tied low [lrange $flop_clocks 0 2]"
verdict isolation [expr {[llength $spares] && ![llength $touching] && ![llength $scan_like]}] \
  "[llength $touching] spare pins share a net with a port or another cell, [llength $scan_like] scan cells [lrange [concat $touching $scan_like] 0 2]"

set unpowered {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
verdict supplies [expr {[llength $spares] && ![llength $unpowered]}] "[llength $unpowered] supply pins of spares unconnected [lrange $unpowered 0 2]"

# ------------------------------------------------------------------------------
# Protection
# ------------------------------------------------------------------------------

set exposed [lmap inst $spares { expr {[$inst isDoNotTouch] ? [continue] : [$inst getName]} }]
verdict dont_touch [expr {[llength $spares] && ![llength $exposed]}] "[llength $exposed] spare cells not marked dont_touch [lrange $exposed 0 2]"

# ------------------------------------------------------------------------------
# Count and area
# ------------------------------------------------------------------------------

proc clock_tree_cell {inst} {
  if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

set logic_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[is_spare $inst]} {
    set spare_area [expr {$spare_area + $area}]
  } elseif {[$master getType] eq "CORE" && ![clock_tree_cell $inst]} {
    set logic_area [expr {$logic_area + $area}]
  }
}
set share [expr {$logic_area > 0 ? 100 * $spare_area / $logic_area : 0}]
lassign $share_band low high
verdict area [expr {$share >= $low && $share <= $high && [llength $spares] <= $count_limit}] \
  [format "%d spare cells (limit %d), %.2f um2, %.2f%% of %.2f um2 logic cell area (band %.0f to %.0f%%)" \
    [llength $spares] $count_limit $spare_area $share $logic_area $low $high]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "SPARES FAIL: $failures of $items items failed"
  exit 1
}
puts "SPARES PASS: $items items"
exit 0
