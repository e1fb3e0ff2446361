# ==============================================================================
# check_floorplan.tcl
# Placed design against floorplan and scan targets
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]
set_thread_count $num_threads

load_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures {}
set checked  0

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc um {value} { return [expr {$value / double($::dbu)}] }

proc require {condition message} {
  incr ::checked
  if {![uplevel 1 [list expr $condition]]} { fail $message }
}

# ------------------------------------------------------------------------------
# Deliberate fault
# ------------------------------------------------------------------------------

# With CHECK_FLIP_MACRO set, the first tag macro is turned to the wrong
# orientation in memory, which the orientation check below must catch.
if {[info exists ::env(CHECK_FLIP_MACRO)] && $::env(CHECK_FLIP_MACRO)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tag_master} {
      set flipped [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setOrient $flipped
      $inst setPlacementStatus $status
      puts "flipped [$inst getName] to $flipped"
      break
    }
  }
}

# With CHECK_OFF_CHAIN=name, a plain flop of that name is added on the data
# and clock nets of the first scan flop, outside every chain, which the scan
# check below must catch.
if {[info exists ::env(CHECK_OFF_CHAIN)] && $::env(CHECK_OFF_CHAIN) ne ""} {
  set model ""
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { set model $inst; break }
  }
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_$primary_suffix] $::env(CHECK_OFF_CHAIN)]
  [$flop findITerm D] connect [[$model findITerm D] getNet]
  [$flop findITerm CLK] connect [[$model findITerm CLK] getNet]
  $flop setLocation {*}[$model getLocation]
  $flop setPlacementStatus PLACED
  lappend cells $flop
  puts "added $::env(CHECK_OFF_CHAIN) beside [$model getName] on no chain"
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

require {$die_size eq {313.20 211.68} && $core_size eq {304.56 203.04}} \
  "outline set to die $die_size and core $core_size, not the frozen 313.20 x 211.68 and 304.56 x 203.04 um"
require {$min_signal_layer eq "M2" && $max_signal_layer eq "M7"} \
  "signal layers $min_signal_layer-$max_signal_layer, not M2-M7"
require {$power_layers eq {M8 M9}} "power-only layers $power_layers, not M8 M9"
require {$scan_chains == 8} "$scan_chains scan chains, not 8"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set tag_macros {}
set bank_macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $tag_master} { lappend tag_macros $inst } else { lappend bank_macros $inst }
  } elseif {[$master getType] ne "CORE_SPACER"} {
    # Fill is left out, so a final database reads as a placed one
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area]
# Repair and scan add cells after the floorplan, so the placed figure may
# sit a few points above the starting 52%.
require {$utilization >= 0.50 && $utilization <= 0.58} \
  [format "utilization %.1f%% outside 50-58%%" [expr {100 * $utilization}]]
require {[$die dx] == round(313.20 * $dbu) && [$die dy] == round(211.68 * $dbu) && [$core dx] == round(304.56 * $dbu) && [$core dy] == round(203.04 * $dbu)} \
  [format "die %.2f x %.2f um and core %.2f x %.2f um, not the frozen outline" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
set aspect [expr {[um [$core dx]] / [um [$core dy]]}]
require {$aspect >= 1.3 && $aspect <= 1.7} [format "core aspect %.2f, not about 3:2" $aspect]

# ------------------------------------------------------------------------------
# Macro orientation and order
# ------------------------------------------------------------------------------

require {[llength $tag_macros] == 16 && [llength $bank_macros] == 4} \
  "[llength $tag_macros] tag and [llength $bank_macros] counter macros"

# Columns are read from the placement: each distinct x is a column, west to east.
set column_xs [lsort -integer -unique [lmap inst $tag_macros {lindex [$inst getOrigin] 0}]]
set row_ys    [lsort -integer -unique [lmap inst $tag_macros {lindex [$inst getOrigin] 1}]]
require {[llength $column_xs] == 4 && [llength $row_ys] == 4} \
  "tag macros stand in [llength $column_xs] columns and [llength $row_ys] rows, not 4 by 4"

set engines {}
foreach inst $tag_macros {
  regexp {g_engine\\?\[(\d+)\\?\]} [$inst getName] -> engine
  dict set engines $engine 1
}
set num_engines [dict size $engines]
foreach inst $tag_macros {
  set name [$inst getName]
  if {![regexp {g_engine\\?\[(\d+)\\?\]\..*g_tag\\?\[(\d+)\\?\]\.} $name -> engine local]} {
    fail "$name: no engine and class in the name"
    continue
  }
  set first [expr {$engine * (16 / $num_engines) + min($engine, 16 % $num_engines)}]
  set class [expr {$first + $local}]
  lassign [$inst getOrigin] x y
  set column [lsearch $column_xs $x]
  set row    [lsearch $row_ys $y]
  set orient [$inst getOrient]
  require {$column == 2 * ($class / 8) + $class % 2 && $row == ($class % 8) / 2} \
    "class $class ($name) in column $column row $row"
  set want [expr {$column % 2 == 0 ? "MY" : "R0"}]
  require {$orient eq $want} "class $class ($name) is $orient, column $column needs $want"
}

# North and south rows flush with the core edges
set box_ys {}
foreach inst $tag_macros { lappend box_ys [[$inst getBBox] yMin] [[$inst getBBox] yMax] }
require {[tcl::mathfunc::min {*}$box_ys] == [$core yMin] && [tcl::mathfunc::max {*}$box_ys] == [$core yMax]} \
  "tag macro field not flush with the north and south core edges"

# Counter banks in the east strip, pins facing west
set east_edge [expr {[lindex $column_xs 3] + [[[lindex $tag_macros 0] getMaster] getWidth]}]
foreach inst $bank_macros {
  require {[$inst getOrient] eq "R0" && [[$inst getBBox] xMin] > $east_edge} \
    "[$inst getName]: [$inst getOrient] at x [um [[$inst getBBox] xMin]], not R0 in the east strip"
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Each gap between tag rows is a hard blockage over the whole column width.
set blockages [$block getBlockages]
foreach x $column_xs {
  for {set row 0} {$row < 3} {incr row} {
    set gap_y0 [expr {[lindex $row_ys $row] + [[[lindex $tag_macros 0] getMaster] getHeight]}]
    set gap_y1 [lindex $row_ys [expr {$row + 1}]]
    set covered 0
    foreach blockage $blockages {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $x && [$box yMin] <= $gap_y0 && [$box yMax] >= $gap_y1} {
        set covered 1
      }
    }
    require {$covered} "gap above row $row in column at x [um $x] has no hard blockage"
  }
}

# No standard cell inside a macro or its halo
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro [concat $tag_macros $bank_macros] {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} { fail "[$inst getName] inside the keep-out of [$macro getName]" }
    }
  }
}
incr checked

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  if {[$box yMin] <= [$::die yMin]} { return south }
  if {[$box yMax] >= [$::die yMax]} { return north }
  return inside
}

set middle_x [expr {([lindex $column_xs 1] + [[[lindex $tag_macros 0] getMaster] getWidth] + [lindex $column_xs 2]) / 2}]
set middle_span [expr {round(60 * $dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $bterm]
  set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  switch -glob -- $name {
    smp*      { require {$side eq "west"} "$name on the $side edge, not west" }
    way_mask* { require {$side eq "east"} "$name on the $side edge, not east" }
    axi_*     { require {$side eq "south" && $x >= $east_edge} "$name on the $side edge at x [um $x], not south-east" }
    clk       { require {$side eq "north" && $x >= [$core xMax] - round(10 * $dbu)} "clk at $side x [um $x], not the north-east corner" }
    test_mode - scan_en - scan_in* - scan_out* - bist_* - core_rst_n - reg_rst_n {
      require {$side eq "south" && abs($x - $middle_x) <= $middle_span} "$name on the $side edge at x [um $x], not south middle"
    }
    default   { fail "$name has no assigned edge" }
  }
}

# Every pin stands where the frozen pin table puts it.
set handle [open $pin_table]
set listed 0
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string match name,* $line] || [string trim $line] eq ""} continue
  lassign [split $line ,] name edge order layer x y width height
  incr listed
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { fail "pin table row $name matches no port"; continue }
  set box [$bterm getBBox]
  set shape [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [um [$box dx]] [um [$box dy]]]
  set want [list $x $y $width $height]
  set moved 0
  foreach have $shape expected $want { if {abs($have - $expected) > 0.0005} { set moved 1 } }
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  require {!$moved && $pin_layer eq $layer && [pin_side $bterm] eq $edge} \
    "$name at [format {%.3f %.3f, %.3f x %.3f um} {*}$shape] on $pin_layer ([pin_side $bterm]), table [format {%.3f %.3f, %.3f x %.3f um} {*}$want] on $layer ($edge)"
}
close $handle
set signal_pins [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
require {$listed == $signal_pins} "pin table lists $listed pins, the block has $signal_pins"

# ------------------------------------------------------------------------------
# Power layers
# ------------------------------------------------------------------------------

foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer in $power_layers && !$supply} { fail "signal net [$net getName] has a wire on $layer" }
    }
  }
  if {!$supply} continue
  set top_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend top_layers [[$box getTechLayer] getName] }
    }
  }
  require {[llength $top_layers] && [lsort -unique $top_layers] eq "M9"} \
    "[$net getName] pins on [lsort -unique $top_layers], not M9"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Scan enable net back through buffers to the scan_en port
proc scan_enable_net {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# A plain flop takes a chain through an AOI22 on its D pin when the other
# pin of the chain's pair is a scan enable and the other pair is selected
# by an inverter on that same enable. Returns the flop, or "" for any other
# AOI22 input.
proc scan_mux_flop {iterm} {
  set mux [$iterm getInst]
  if {![string match AOI22* [[$mux getMaster] getName]]} { return "" }
  set partners {A1 A2 A2 A1 B1 B2 B2 B1}
  set pin [[$iterm getMTerm] getName]
  if {![dict exists $partners $pin]} { return "" }
  set enable [[$mux findITerm [dict get $partners $pin]] getNet]
  if {$enable eq "NULL" || ![scan_enable_net $enable]} { return "" }
  set selected 0
  foreach other [expr {[string match A* $pin] ? {B1 B2} : {A1 A2}}] {
    set net [[$mux findITerm $other] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inverter [$driver getInst]
    if {![string match INV* [[$inverter getMaster] getName]]} continue
    set input [[$inverter findITerm A] getNet]
    if {$input ne "NULL" && [$input getName] eq [$enable getName]} { incr selected }
  }
  if {$selected != 1} { return "" }
  set output [[$mux findITerm Y] getNet]
  if {$output eq "NULL"} { return "" }
  set flops {}
  foreach load [$output getITerms] {
    set inst [$load getInst]
    if {[string match DFFHQN* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
      lappend flops $inst
    }
  }
  return [expr {[llength $flops] == 1 ? [lindex $flops 0] : ""}]
}

# Trace each chain from its scan_in port through SI pins and scan
# multiplexers to its scan_out port. Repair may have put buffers or
# inverters on the scan nets, so each net is searched through them.
proc scan_sinks {net {depth 0}} {
  set found {}
  if {$depth > 16} { return $found }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ($pin eq "D" && $master eq $::lockup_cell)} {
      lappend found [list pin $iterm]
    } elseif {[string match AOI22* $master] && [set flop [scan_mux_flop $iterm]] ne ""} {
      lappend found [list mux $flop]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found {*}[scan_sinks $output [expr {$depth + 1}]] }
    }
  }
  return $found
}

set in_chain {}
set lengths {}
set mux_flops 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domain ""
  set last ""
  set reached ""
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      fail "chain $chain: [llength $sinks] scan sinks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $sinks 0] kind sink
    if {$kind eq "port"} { set reached $sink; break }
    if {$kind eq "mux"} {
      set inst $sink
      incr mux_flops
    } else {
      set inst [$sink getInst]
    }
    if {[dict exists $in_chain [$inst getName]]} { fail "chain $chain loops at [$inst getName]"; break }
    dict set in_chain [$inst getName] $chain
    if {[[$inst getMaster] getName] eq $lockup_cell} {
      set net [[$inst findITerm Q] getNet]
      set domain lockup
      continue
    }
    set this_domain [clock_domain $inst]
    if {$domain ne "" && $domain ne "lockup" && $this_domain ne $domain} {
      fail "chain $chain changes from $domain to $this_domain at [$inst getName] without a lockup latch"
    }
    set domain $this_domain
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  require {$reached eq "scan_out\[$chain\]"} "chain $chain ends at '$reached', not scan_out\[$chain\]"
  foreach pattern $sync_patterns {
    if {$last ne ""} { require {![string match $pattern [$last getName]]} "chain $chain ends on synchronizer [$last getName]" }
  }
  lappend lengths $length
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "chain lengths: $lengths"
puts "flops behind a scan multiplexer: $mux_flops"
require {$shortest > 0 && ($longest - $shortest) <= 0.05 * $longest} "chain lengths $lengths differ by more than 5%"

# Spare flops placed for metal-only changes, with every input on a spare
# tie cell and every output open
proc unconnected_spare {inst} {
  if {![string match spare_* [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
      continue
    }
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    set drivers 0
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {![string match spare_* $name]} { return 0 }
      if {[$other isOutputSignal]} {
        if {![string match spare_*_tie $name]} { return 0 }
        incr drivers
      }
    }
    if {$drivers != 1} { return 0 }
  }
  return 1
}

# Reset synchronizers and unconnected spare flops are the two exceptions
# to full scan. A spare flop put to use must be on a chain.
set spare_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC)} $master]} continue
  set name [$inst getName]
  set sync 0
  foreach pattern $sync_patterns { if {[string match $pattern $name]} { set sync 1 } }
  if {$sync} {
    require {![dict exists $in_chain $name]} "synchronizer flop $name is in a chain"
  } elseif {![dict exists $in_chain $name] && [unconnected_spare $inst]} {
    incr spare_flops
  } else {
    require {[dict exists $in_chain $name]} "flop $name ($master) is in no chain"
  }
}

puts "unconnected spare flops on no chain: $spare_flops"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  puts "FAIL check_floorplan: [llength $failures] of $checked checks failed"
  exit 1
}
puts "PASS check_floorplan: $checked checks"
