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

# Release 1.1 wrote five columns. From release 1.2 the table adds the use of
# each spare and its function, both empty for a spare still unused. A spare
# with any use is taken as used, and the function runs to the end of the
# line, commas included.
set forms [dict create "name,master,group,x,y" 5 "name,master,group,x,y,use,function" 7]
set rows [dict create]
set unread {}
set handle [open $::env(SPARES_TABLE)]
set first [gets $handle]
set header [gets $handle]
set columns [expr {[dict exists $forms $header] ? [dict get $forms $header] : 0}]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} continue
  set fields [split $line ,]
  if {$columns == 7 && [llength $fields] > 7} { set fields [list {*}[lrange $fields 0 5] [join [lrange $fields 6 end] ,]] }
  lassign $fields name master label x y use function
  if {[llength $fields] != $columns || ![regexp {^spare_(\d+)_} $name -> number] || $number ne $label
      || ![string is double -strict $x] || ![string is double -strict $y] || [dict exists $rows $name]
      || !(($use eq "" && $function eq "") || ([string trim $use] ne "" && [string trim $function] ne ""))} {
    lappend unread $line
    continue
  }
  dict set rows $name [list $master $label $x $y $use $function]
}
close $handle
set table_form [expr {[string match "# Spare cells of umon*, written by flow/*.tcl*" $first] && $columns && ![llength $unread]}]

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
# functional net from a spare NAND, clock puts a spare flop on the clock,
# tie-buffer puts a buffer between the tie cell of group 00 and its loads,
# used-input marks spare_00_nand1 used in the table while its inputs stay
# tied, and reserve marks one spare used in every group near the register
# block.
set fault [expr {[info exists ::env(SPARES_BREAK)] ? $::env(SPARES_BREAK) : ""}]
set reserve_limit [expr {[info exists ::env(SPARES_RESERVE)] ? $::env(SPARES_RESERVE) : ""}]
if {$reserve_limit ne "" && ![string is double -strict $reserve_limit]} { error "SPARES_RESERVE must be a distance in um, not $reserve_limit" }
switch -- $fault {
  "" {}
  group {
    set low [$block findNet spare_00_low]
    if {$low ne "NULL"} { $low setDoNotTouch 0 }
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
    if {[$clock_pin getNet] ne "NULL"} { [$clock_pin getNet] setDoNotTouch 0 }
    $clock_pin disconnect
    $clock_pin connect [[$block findBTerm clk] getNet]
    $flop setDoNotTouch 1
    puts "break: spare_00_dff1/CLK on [[[$block findBTerm clk] getNet] getName]"
  }
  tie-buffer {
    set tie [spare_inst spare_00_tie]
    set low [[$tie findITerm L] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_suffix] tie_buffer]
    $buffer setLocation {*}[$tie getLocation]
    $buffer setPlacementStatus PLACED
    set behind [odb::dbNet_create $block [$low getName]_buffered]
    set keep_low [$low isDoNotTouch]
    $low setDoNotTouch 0
    set loads 0
    foreach iterm [$low getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set mark [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $behind
      $inst setDoNotTouch $mark
      incr loads
    }
    [$buffer findITerm A] connect $low
    [$buffer findITerm Y] connect $behind
    $low setDoNotTouch $keep_low
    $tie setDoNotTouch 1
    puts "break: tie_buffer (BUFx2) between spare_00_tie and its $loads loads"
  }
  used-input {
    if {![dict exists $rows spare_00_nand1]} { error "no row spare_00_nand1 to break" }
    dict set rows spare_00_nand1 [lreplace [dict get $rows spare_00_nand1] 4 5 "release 1.2" "STATUS read select"]
    puts "break: spare_00_nand1 marked used in the table, inputs still tied"
  }
  reserve {
    if {$reserve_limit eq ""} { error "SPARES_BREAK=reserve needs SPARES_RESERVE" }
  }
  default { error "SPARES_BREAK must be group, output, clock, tie-buffer, used-input or reserve, not $fault" }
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
# Register block
# ------------------------------------------------------------------------------

# The reserve is measured from the centre of a group's bounding box (cell
# outlines, tie cell included) to the nearest point of the bounding box of
# the register block's flip-flops, and is zero inside that box.
if {$reserve_limit ne ""} {
  set register_flops 0
  set register_box {}
  foreach inst [$block getInsts] {
    if {![string match u_regs.* [$inst getName]] || ![regexp {^(ASYNC_DFF|DFF|SDF)} [[$inst getMaster] getName]]} continue
    incr register_flops
    set b [$inst getBBox]
    if {![llength $register_box]} {
      set register_box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $register_box x0 y0 x1 y1
      set register_box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
    }
  }
  set reserve_distance [dict create]
  dict for {label box} $group_boxes {
    lassign $box x0 y0 x1 y1
    dict set reserve_distance $label [expr {[llength $register_box] ? [box_distance [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $register_box] / $dbu : Inf}]
  }

  if {$fault eq "reserve"} {
    set marked {}
    dict for {label distance} $reserve_distance {
      if {$distance > $reserve_limit} continue
      set name [lindex [lsort [lmap inst [dict get $groups $label] { expr {[string match *_tie [$inst getName]] ? [continue] : [$inst getName]} }]] 0]
      dict set rows $name [lreplace [dict get $rows $name] 4 5 "release 1.2" "reserve test"]
      lappend marked $name
    }
    puts "break: [llength $marked] spares marked used in the table, one in each group within $reserve_limit um: [lrange $marked 0 4]"
  }
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

proc is_spare {inst} { return [string match spare_* [$inst getName]] }

# Tie nets hold their tie cell as the only driver and spare inputs as the
# only loads.
set tie_nets [dict create]
set tie_faults {}
dict for {name tie} $ties {
  set net [[$tie findITerm L] getNet]
  if {$net eq "NULL"} { lappend tie_faults "$name/L open"; continue }
  dict set tie_nets $net $name
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {$inst ne $tie} { lappend tie_faults "[$net getName] driven by [$inst getName]" }
    } elseif {![is_spare $inst] || [string match spare_*_tie [$inst getName]]} {
      lappend tie_faults "[$net getName] loads [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength [$net getBTerms]]} { lappend tie_faults "[$net getName] reaches a port" }
}
verdict "tie net" [expr {[dict size $ties] && ![llength $tie_faults]}] \
  "[dict size $tie_nets] tie nets, [llength $tie_faults] with another driver or load [lrange $tie_faults 0 2]"

set used [dict create]
dict for {name row} $rows {
  if {[lindex $row 4] ne ""} { dict set used $name [lindex $row 5] }
}

set open_inputs {}
set foreign {}
set driven {}
set flop_clocks {}
set flops 0
set touching {}
set scan_like {}
set used_faults {}
set spare_state [dict create]
foreach inst $spares {
  set name [$inst getName]
  regexp {^spare_(\d+)_} $name -> label
  set tie [expr {[string match spare_*_tie $name]}]
  if {[regexp {^SDF} [[$inst getMaster] getName]] || [$inst findITerm SI] ne "NULL" || [$inst findITerm SE] ne "NULL"} {
    lappend scan_like $name
  }

  # A used spare takes functional inputs and drives at least one load
  if {[dict exists $used $name]} {
    dict set spare_state $name used
    if {$tie} { lappend used_faults "$name is a tie cell"; continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
        if {$net ne "NULL"} {
          foreach other [$net getITerms] { if {[$other getInst] ne $inst && [$other isInputSignal]} { incr loads } }
        }
        if {!$loads} { lappend used_faults "$name/$pin drives nothing" }
      } elseif {$net eq "NULL"} {
        lappend used_faults "$name/$pin open"
      } elseif {[dict exists $tie_nets $net]} {
        lappend used_faults "$name/$pin on tie net [$net getName]"
      }
    }
    continue
  }

  set wired 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]

    # Nets of unused spares reach no port and no other cell
    if {$net ne "NULL"} {
      set outside [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {![is_spare [$other getInst]]} { set outside 1 }
      }
      if {$outside} { lappend touching "$name/$pin"; set wired 1 }
    }
    if {[$iterm isOutputSignal]} {
      if {$tie} {
        if {$net eq "NULL"} { lappend open_inputs "$name/$pin" }
      } elseif {$net ne "NULL"} {
        lappend driven "$name/$pin"
        set wired 1
      }
      continue
    }
    if {$net eq "NULL"} { lappend open_inputs "$name/$pin"; set wired 1; continue }
    set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [[$other getInst] getName] : [continue]} }]
    if {$drivers ne [list spare_${label}_tie]} { lappend foreign "$name/$pin ($drivers)"; set wired 1 }
    if {$pin eq "CLK"} {
      if {$drivers ne [list spare_${label}_tie]} { lappend flop_clocks "$name/$pin" }
    }
  }
  if {[string match spare_*_dff* $name]} {
    incr flops
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { lappend flop_clocks "$name/CLK" }
  }
  dict set spare_state $name [expr {$wired ? "wired" : "unused"}]
}
verdict inputs [expr {[llength $spares] && ![llength $open_inputs] && ![llength $foreign]}] \
  "[llength $open_inputs] open pins, [llength $foreign] inputs of unused spares not on their group's tie cell alone [lrange [concat $open_inputs $foreign] 0 2]"
verdict outputs [expr {[llength $spares] && ![llength $driven]}] "[llength $driven] outputs of unused spares connected [lrange $driven 0 2]"
verdict clocks [expr {$flops && ![llength $flop_clocks]}] "$flops unused spare flip-flops, [llength $flop_clocks] clocks not tied low [lrange $flop_clocks 0 2]"
verdict isolation [expr {[llength $spares] && ![llength $touching] && ![llength $scan_like]}] \
  "[llength $touching] pins of unused spares share a net with a port or another cell, [llength $scan_like] scan cells [lrange [concat $touching $scan_like] 0 2]"
verdict used [expr {![llength $used_faults]}] \
  "[dict size $used] spares marked used, [llength $used_faults] pins tied, open or without a load [lrange $used_faults 0 2]"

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

# A used spare may lose its mark only if its master and place are still the
# table's.
set exposed {}
foreach inst $spares {
  set name [$inst getName]
  if {[$inst isDoNotTouch] || ([dict exists $used $name] && $name ni $differ && $name ni $missing)} continue
  lappend exposed $name
}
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
# Reserve near the register block
# ------------------------------------------------------------------------------

if {$reserve_limit ne ""} {
  puts [format "reserve: %d register flip-flops in (%.2f, %.2f) to (%.2f, %.2f) um" $register_flops \
    {*}[lmap value [expr {[llength $register_box] ? $register_box : {0 0 0 0}}] { um $value }]]
  set free {}
  foreach label [lsort [dict keys $groups]] {
    set cells 0
    set taken 0
    set whole 1
    foreach inst [dict get $groups $label] {
      set state [dict get $spare_state [$inst getName]]
      if {$state ne "unused"} { set whole 0 }
      if {[string match *_tie [$inst getName]]} continue
      incr cells
      if {$state ne "unused"} { incr taken }
    }
    set distance [dict get $reserve_distance $label]
    puts [format "reserve: group %s %8.2f um, used %2d of %d" $label $distance $taken $cells]
    if {$whole && $distance <= $reserve_limit} { lappend free [list $label $distance] }
  }
  set free [lsort -real -index 1 $free]
  verdict reserve [expr {$register_flops && [llength $free]}] [format "%d whole unused groups within %.0f um of the register flip-flops%s" \
    [llength $free] $reserve_limit [expr {[llength $free] ? [format ", nearest %s at %.2f um" {*}[lindex $free 0]] : ""}]]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "SPARES FAIL: $failures of $items items failed"
  exit 1
}
puts "SPARES PASS: $items items"
exit 0
