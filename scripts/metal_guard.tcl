# ==============================================================================
# metal_guard.tcl
# Cells and upper metal against the start layout
# ==============================================================================

set guard_clock [clock milliseconds]

proc seconds {} { return [format %.1f [expr {([clock milliseconds] - $::guard_clock) / 1000.0}]] }

proc resident {field} {
  set handle [open /proc/self/status]
  set status [read $handle]
  close $handle
  regexp "$field:\\s+(\\d+)" $status -> kilobytes
  return [format "%.0f MB" [expr {$kilobytes / 1024.0}]]
}

# ------------------------------------------------------------------------------
# Shapes on the kept layers
# ------------------------------------------------------------------------------

# Shapes of one net as sorted records "layer xmin ymin xmax ymax". Wires are
# decoded as the path iterator of OpenDB does. Vias are expanded to their
# boxes and only the boxes on kept layers count, so a via from M5 to M6
# keeps its cut and its M6 pad but not its M5 pad.
proc layer_info {layer} {
  if {![info exists ::layer_name($layer)]} {
    set name [$layer getName]
    set ::layer_name($layer) $name
    set ::layer_kept($layer) [expr {$name in $::kept_layers}]
    set ::layer_half($layer) [expr {[$layer getWidth] / 2}]
    set ::layer_wrong($layer) [expr {[$layer getWrongWayWidth] / 2}]
    set ::layer_vertical($layer) [expr {[$layer getDirection] eq "VERTICAL"}]
  }
}

proc via_boxes {via x y} {
  if {![info exists ::via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $::kept_layers} continue
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set ::via_cache($via) $boxes
  }
  set records {}
  foreach box $::via_cache($via) {
    lassign $box name x0 y0 x1 y1
    lappend records "$name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]"
  }
  return $records
}

# Segment box with half width dw, default extension de and the extensions
# of either end when the encoding gives one
proc segment_box {layer x0 y0 e0 x1 y1 e1 dw de} {
  if {$x0 > $x1 || ($x0 == $x1 && $y0 > $y1)} {
    lassign [list $x1 $y1 $e1 $x0 $y0 $e0] x0 y0 e0 x1 y1 e1
  }
  if {$e0 eq ""} { set e0 $de }
  if {$e1 eq ""} { set e1 $de }
  if {$y0 == $y1} {
    return "$::layer_name($layer) [expr {$x0 - $e0}] [expr {$y0 - $dw}] [expr {$x1 + $e1}] [expr {$y1 + $dw}]"
  }
  return "$::layer_name($layer) [expr {$x0 - $dw}] [expr {$y0 - $e0}] [expr {$x1 + $dw}] [expr {$y1 + $e1}]"
}

# Opcodes of dbWireDecoder: 0 to 3 start a path, 4 point, 5 point with
# extension, 6 via, 7 tech via, 8 rect, 11 rule, 12 end.
proc kept_shapes {block} {
  set shapes [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set items {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      set rects {}
      set kept_rects 0
      while {[set op [$decoder next]] != 12} {
        switch -- $op {
          0 - 1 - 2 - 3 {
            set layer [$decoder getLayer]
            layer_info $layer
            set first 1
            set rule NULL
            set px 0
            set py 0
            set pe ""
          }
          4 - 5 {
            if {$op == 4} {
              lassign [$decoder getPoint] x y
              set e ""
            } else {
              lassign [$decoder getPoint_ext] x y e
            }
            if {$first} {
              set first 0
            } elseif {$op == 5 && $x == $px && $y == $py} {
              # a collinear point with an extension starts the next segment
            } elseif {$::layer_kept($layer)} {
              if {$rule ne "NULL"} {
                set dw $rule
                set de $rule
              } else {
                set de $::layer_half($layer)
                set dw $de
                if {($px != $x && $::layer_vertical($layer)) || ($py != $y && !$::layer_vertical($layer))} {
                  set dw $::layer_wrong($layer)
                }
              }
              lappend items [segment_box $layer $px $py $pe $x $y $e $dw $de]
            }
            set px $x
            set py $y
            set pe $e
          }
          6 - 7 {
            set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
            lappend items {*}[via_boxes $via $px $py]
            set layer [$decoder getLayer]
            layer_info $layer
            if {$rule ne "NULL"} {
              set layer_rule [$rule_set getLayerRule $layer]
              set rule [expr {$layer_rule eq "NULL" ? "NULL" : [$layer_rule getWidth] / 2}]
            }
            set pe ""
          }
          8 {
            lappend rects [list $layer $px $py]
            if {$::layer_kept($layer)} { incr kept_rects }
          }
          11 {
            set layer_rule [$decoder getRule]
            set rule_set [$layer_rule getNonDefaultRule]
            set rule [expr {[$layer_rule getWidth] / 2}]
          }
        }
      }

      # The decoder gives no rect offsets to Tcl, so they are read from the
      # raw encoding, where each rect is an opcode and three operands.
      if {$kept_rects} {
        set ordinal 0
        set length [$wire length]
        for {set index 0} {$index < $length} {incr index} {
          if {([$wire getOpcode $index] & 0x1F) != 14} continue
          lassign [lindex $rects $ordinal] layer px py
          incr ordinal
          if {!$::layer_kept($layer)} continue
          lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] dx0 dy0 dx1 dy1
          lappend items "$::layer_name($layer) [expr {$px + min($dx0, $dx1)}] [expr {$py + min($dy0, $dy1)}]\
 [expr {$px + max($dx0, $dx1)}] [expr {$py + max($dy0, $dy1)}]"
        }
        if {$ordinal != [llength $rects]} { error "net [$net getName]: [llength $rects] rects decoded, $ordinal encoded" }
      }
    }

    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lappend items {*}[via_boxes $via {*}[$box getViaXY]]
        } else {
          set layer [$box getTechLayer]
          layer_info $layer
          if {$::layer_kept($layer)} {
            lappend items "$::layer_name($layer) [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          }
        }
      }
    }
    if {[llength $items]} { dict set shapes [$net getName] [lsort $items] }
  }
  $decoder -delete
  return $shapes
}

try {

  # ----------------------------------------------------------------------------
  # Inputs
  # ----------------------------------------------------------------------------

  foreach variable {GUARD_START GUARD_DB} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "$variable is not set" }
    if {![file isfile $::env($variable)]} { error "$variable: $::env($variable) not found" }
  }
  set kept_layers [expr {[info exists ::env(GUARD_LAYERS)] && $::env(GUARD_LAYERS) ne "" ? $::env(GUARD_LAYERS) : "V5 M6 V6 M7 V7 M8 V8 M9 V9"}]
  set fault [expr {[info exists ::env(GUARD_BAD)] ? $::env(GUARD_BAD) : ""}]
  if {$fault ni {"" moved added removed resized wire}} { error "GUARD_BAD must be moved, added, removed, resized or wire, not $fault" }

  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(GUARD_START)
  set judged_db [odb::dbDatabase_create]
  odb::read_db $judged_db $::env(GUARD_DB)
  set start_block  [[$start_db getChip] getBlock]
  set judged_block [[$judged_db getChip] getBlock]
  foreach db [list $start_db $judged_db] {
    foreach name $kept_layers {
      if {[[$db getTech] findLayer $name] eq "NULL"} { error "no layer $name in the technology" }
    }
  }
  puts "guard: start  $::env(GUARD_START)"
  puts "guard: judged $::env(GUARD_DB)"
  puts "guard: kept layers $kept_layers"
  puts "guard: both read in [seconds] s, resident [resident VmRSS]"

  # ----------------------------------------------------------------------------
  # Deliberate faults
  # ----------------------------------------------------------------------------

  # GUARD_BAD changes the judged database in memory, so the guard can be seen
  # to fail.
  set suffix _ASAP7_75t_L
  switch -- $fault {
    moved {
      foreach inst [$judged_block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} break
      }
      lassign [$inst getLocation] x y
      set step [[[lindex [$judged_block getRows] 0] getSite] getWidth]
      $inst setLocation [expr {$x + $step}] $y
      puts "break: [$inst getName] moved by one site from ($x, $y)"
    }
    added {
      set inst [odb::dbInst_create $judged_block [$judged_db findMaster BUFx2$suffix] guard_added_buffer]
      set core [$judged_block getCoreArea]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
      puts "break: guard_added_buffer (BUFx2$suffix) added"
    }
    removed {
      set victim ""
      foreach inst [$judged_block getInsts] {
        set type [[$inst getMaster] getType]
        if {$type eq "CORE_SPACER"} { set victim $inst; break }
        if {$victim eq "" && $type eq "CORE" && ![$inst isDoNotTouch]} { set victim $inst }
      }
      set name [$victim getName]
      odb::dbInst_destroy $victim
      puts "break: $name removed"
    }
    resized {
      foreach inst [$judged_block getInsts] {
        if {[regexp {^INVx1(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> vt] && ![$inst isDoNotTouch]} break
      }
      if {![$inst swapMaster [$judged_db findMaster INVx2$vt]]} { error "swapMaster refused on [$inst getName]" }
      puts "break: [$inst getName] resized from INVx1$vt to INVx2$vt"
    }
    wire {
      set layer ""
      foreach name $kept_layers {
        set layer [[$judged_db getTech] findLayer $name]
        if {[$layer getType] eq "ROUTING"} break
      }
      set decoder [odb::dbWireDecoder]
      foreach net [$judged_block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} break
      }
      $decoder begin [$net getWire]
      while {[set op [$decoder next]] ni {4 5 12}} {}
      if {$op == 12} { error "no point on [$net getName] to break" }
      lassign [$decoder getPoint] x y
      set length [expr {4 * [$layer getPitch]}]
      set encoder [odb::dbWireEncoder]
      $encoder append [$net getWire]
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y
      if {[$layer getDirection] eq "VERTICAL"} { $encoder addPoint $x [expr {$y + $length}] } else { $encoder addPoint [expr {$x + $length}] $y }
      $encoder end
      puts "break: [$net getName] given a [$layer getName] segment of $length at ($x, $y)"
    }
  }

  # ----------------------------------------------------------------------------
  # Cells
  # ----------------------------------------------------------------------------

  set start_cells [dict create]
  foreach inst [$start_block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set added {}
  set resized {}
  set moved {}
  set found 0
  foreach inst [$judged_block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      lappend added $name
      continue
    }
    incr found
    lassign [dict get $start_cells $name] master location orient status
    set now_master [[$inst getMaster] getName]
    set now [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$now_master ne $master} { lappend resized "$name ($master to $now_master)" }
    if {$now ne [list $location $orient $status]} { lappend moved "$name ([join [list {*}$location $orient $status]] to [join [concat {*}$now]])" }
  }
  set removed {}
  if {$found != [dict size $start_cells]} {
    dict for {name place} $start_cells {
      if {[$judged_block findInst $name] eq "NULL"} { lappend removed $name }
    }
  }
  set start_count [dict size $start_cells]
  unset start_cells
  puts "guard: cells compared at [seconds] s"

  # ----------------------------------------------------------------------------
  # Kept layers
  # ----------------------------------------------------------------------------

  set start_shapes [kept_shapes $start_block]
  set judged_shapes [kept_shapes $judged_block]
  puts "guard: shapes read at [seconds] s, resident [resident VmRSS]"

  set changed {}
  set only_start 0
  set only_judged 0
  set nets [lsort -unique [concat [dict keys $start_shapes] [dict keys $judged_shapes]]]
  foreach net $nets {
    set before [expr {[dict exists $start_shapes $net] ? [dict get $start_shapes $net] : {}}]
    set after  [expr {[dict exists $judged_shapes $net] ? [dict get $judged_shapes $net] : {}}]
    if {$before eq $after} continue
    set count [dict create]
    foreach item $before { dict incr count $item }
    foreach item $after { dict incr count $item -1 }
    set lost [dict size [dict filter $count value {[1-9]*}]]
    set gained [dict size [dict filter $count value {-*}]]
    incr only_start $lost
    incr only_judged $gained
    set example [lindex [dict keys [dict filter $count script {item number} { expr {$number != 0} }]] 0]
    lappend changed "$net ($lost shapes only in the start, $gained only in the judged, first $example)"
  }

  set tally [dict create]
  foreach {label shapes} [list start $start_shapes judged $judged_shapes] {
    set layers [dict create]
    set total 0
    dict for {net items} $shapes {
      foreach item $items { dict incr layers [lindex $item 0] }
      incr total [llength $items]
    }
    dict set tally $label $total
    puts [format "guard: %-6s %d kept shapes on %d nets: %s" $label $total [dict size $shapes] \
      [join [lmap name $kept_layers { expr {[dict exists $layers $name] ? "$name [dict get $layers $name]" : "$name 0"} }] ", "]]
  }

  # ----------------------------------------------------------------------------
  # Figures and verdict
  # ----------------------------------------------------------------------------

  foreach {figure items} [list cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved nets_changed $changed] {
    puts [format "%-14s %8d" $figure [llength $items]]
    foreach item [lrange $items 0 4] { puts "  $item" }
  }
  puts [format "%-14s %8d" cells_start $start_count]
  puts [format "%-14s %8d" shapes_start [dict get $tally start]]
  puts [format "%-14s %8d" shapes_judged [dict get $tally judged]]
  puts [format "%-14s %8d" shapes_differ [expr {$only_start + $only_judged}]]
  puts "guard: finished in [seconds] s, peak resident [resident VmHWM]"

  set reasons {}
  foreach {label items} [list "cells added" $added "cells removed" $removed "cells resized" $resized \
                           "cells moved" $moved "nets changed on $kept_layers" $changed] {
    if {[llength $items]} { lappend reasons "[llength $items] $label" }
  }
  if {$start_count == 0} { lappend reasons "start holds no cells" }
  if {[dict get $tally start] == 0} { lappend reasons "start holds no shapes on the kept layers" }
  if {[llength $reasons]} {
    puts "GUARD FAIL [join $reasons {, }]"
    exit 1
  }
  puts "GUARD PASS"
  exit 0

} on error {message} {
  puts "GUARD FAIL $message"
  exit 1
}
