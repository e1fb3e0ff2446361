# ==============================================================================
# cts.tcl
# Clock tree with a hand-built trunk, then timing repair
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
stage_start cts

load_corner_libraries
read_db $build_dir/4_place.odb
read_sdc $::env(FLOW_SDC)
set_parasitic_layers
set_dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc to_dbu {microns} { return [expr {round($microns * $::dbu)}] }

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

# The divider and its clock gate take the clock from an early trunk tap, and
# the macro clock pins are hung on the register tree after it is built.
set divider_pins {}
set macro_pins {}
set tree_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
  } elseif {[string match u_clk_div.* [$inst getName]]} {
    lappend divider_pins $iterm
  } else {
    lappend tree_pins $iterm
  }
}
puts "clock sinks: [llength $tree_pins] tree, [llength $macro_pins] macro, [llength $divider_pins] divider"

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The root stands at the centre of the macro field, in the gap between the
# two column pairs. The trunk runs from the north-east pin west along the
# north edge over column 3 to channel 1 and then to the root.
set tag_xs {}
set tag_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tag_master} {
    lappend tag_xs [lindex [$inst getOrigin] 0]
    set tag_width [[$inst getMaster] getWidth]
  }
}
set tag_xs    [lsort -integer -unique $tag_xs]
set gap_x     [expr {([lindex $tag_xs 1] + $tag_width + [lindex $tag_xs 2]) / 2}]
set channel_x [expr {([lindex $tag_xs 2] + $tag_width + [lindex $tag_xs 3]) / 2}]
set root_y    [expr {([$core yMin] + [$core yMax]) / 2}]
set north_y   [lindex [trunk_start $block] 1]

# Trunk buffers stand at most trunk_step apart along the path. At 55 um the
# seven buffers cost more than the wire they saved.
set corner_point [list [expr {($channel_x + $gap_x) / 2}] $north_y]
set path_points  [list [trunk_start $block] $corner_point [list $gap_x $root_y]]
set trunk_step   [to_dbu 100.0]
set trunk_points [list [lindex $path_points 0]]
foreach start [lrange $path_points 0 end-1] end [lrange $path_points 1 end] {
  lassign $start x0 y0
  lassign $end x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps  [expr {max(1, int(ceil(double($length) / $trunk_step)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend trunk_points [list [expr {round($x0 + ($x1 - $x0) * $step / double($steps))}] \
                               [expr {round($y0 + ($y1 - $y0) * $step / double($steps))}]]
  }
}

set trunk_master [$db findMaster $trunk_buffer]
# The kit allows only the widths of its width table on M6 and M7, and its
# deck forbids a width that is an even multiple of the minimum (M6.W.3,
# M7.W.3), so the trunk keeps the minimum width and gets double spacing.
create_ndr -name clock_trunk_rule -width {M6 0.032 M7 0.032} -spacing {M6 0.064 M7 0.064}
set ndr [$block findNonDefaultRule clock_trunk_rule]

set input_net $clock_net
set trunk_nets {}
set index 0
foreach point $trunk_points {
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block clock_trunk_$index]
  $output_net setSigType CLOCK
  $output_net setNonDefaultRule $ndr
  [$buffer findITerm Y] connect $output_net
  lappend trunk_nets $output_net
  set input_net $output_net
  incr index
}
set root_net $input_net

# ------------------------------------------------------------------------------
# West strip branch
# ------------------------------------------------------------------------------

# The sample port registers stand in a thin column along the whole west
# edge, where the builder's last branches spanned 100 um and the registers
# came up to 110 ps late. They get a branch of their own from the root,
# built here, with leaves of west_leaf_size registers in order of height,
# two half buffers and a spine buffer at the strip centre. The branch is
# balanced against the tree after it is built.
set west_edge      [lindex $tag_xs 0]
set west_leaf_size 24
set west_pins {}
set core_pins {}
foreach iterm $tree_pins {
  lassign [$iterm getAvgXY] ok x y
  if {$x < $west_edge} {
    lappend west_pins [list $y $iterm]
  } else {
    lappend core_pins $iterm
  }
}
set west_pins [lmap entry [lsort -integer -index 0 $west_pins] {lindex $entry 1}]

proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc add_clock_buffer {name master location loads} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

set leaf_master [$db findMaster [lindex $tree_buffers 1]]
set leaf_inputs {}
set leaf_count [expr {int(ceil([llength $west_pins] / double($west_leaf_size)))}]
for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
  set group [lrange $west_pins [expr {$leaf * [llength $west_pins] / $leaf_count}] \
                               [expr {($leaf + 1) * [llength $west_pins] / $leaf_count - 1}]]
  lappend leaf_inputs [add_clock_buffer clock_west_leaf_$leaf $leaf_master [centre_of $group] $group]
}
set half_inputs {}
set middle [expr {[llength $leaf_inputs] / 2}]
foreach {half group} [list south [lrange $leaf_inputs 0 [expr {$middle - 1}]] north [lrange $leaf_inputs $middle end]] {
  lappend half_inputs [add_clock_buffer clock_west_$half $trunk_master [centre_of $group] $group]
}
set spine_input [add_clock_buffer clock_west_spine $trunk_master [centre_of $half_inputs] $half_inputs]
lassign [centre_of [list $spine_input]] spine_x spine_y
set west_input [add_clock_buffer clock_west_root $trunk_master \
  [list [expr {($spine_x + $gap_x) / 2}] $root_y] [list $spine_input]]
$west_input connect [lindex $trunk_nets end-1]
puts "west branch: [llength $west_pins] registers on $leaf_count leaves"

# Clock gates on the root net make the builder split it into a register
# tree and a gate tree, each behind a root buffer of its own. The gates
# therefore get their own net from the trunk, which saves the register tree
# one level, and are balanced after the tree is built.
set gate_pins {}
set register_pins {}
foreach iterm $core_pins {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
set gate_input [add_clock_buffer clock_gates $trunk_master [centre_of $gate_pins] $gate_pins]
$gate_input connect [lindex $trunk_nets end-1]
set gate_net [[[$block findInst clock_gates] findITerm Y] getNet]

foreach iterm $register_pins {
  $iterm disconnect
  $iterm connect $root_net
}
foreach iterm $macro_pins { $iterm disconnect }

# The register clock tap is the first trunk net, next to the divider.
set tap_net [lindex $trunk_nets 0]
foreach iterm $divider_pins {
  $iterm disconnect
  $iterm connect $tap_net
}

# The divider's output buffer drives the wire to the register tree root in
# the middle of its sinks, so it and the clock gate ahead of it are
# upsized. The tree builder would otherwise also move the buffer away from
# its gate.
foreach {name master} [list u_clk_div.u_reg_clk_buf $trunk_buffer u_clk_div.u_reg_clk_gate ICGx2_ASAP7_75t_SL] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![$inst swapMaster [$db findMaster $master]]} { error "cannot upsize $name to $master" }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match u_clk_div.* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|west|gates)} [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# ------------------------------------------------------------------------------
# Tree below the root
# ------------------------------------------------------------------------------

# Gated branches and the register clock get a tree only when listed. The
# builder's obstruction mode pushed branch buffers out of the macro columns
# and left the west half 150 ps late, so buffers go where the tree wants
# them and are legalized afterwards.
set leaf_nets [list [$root_net getName] [$gate_net getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clk_div.* [$inst getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend leaf_nets [$gated getName] }
  }
}
set reg_clock_net [[[$block findInst u_clk_div.u_reg_clk_buf] findITerm Y] getNet]
lappend leaf_nets [$reg_clock_net getName]

set_wire_rc -clock -layer $builder_rc_layer
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] \
  -sink_clustering_enable -no_obstruction_aware -apply_ndr none

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------

# Each macro clock pin gets its own buffer beside the pin, fed from the
# input net of the nearest leaf buffer of the core tree, so the macro is
# clocked with the flops around it. A macro pin (25 fF) on a shared leaf
# would slow that leaf, and a buffer at the leaf left the north macros
# 50 ps late behind their own wire.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  foreach sink [$output getITerms] {
    if {[regexp {^SDF} [[[$sink getInst] getMaster] getName]]} {
      if {[clock_domain [$sink getInst]] eq "core"} { lappend leaf_buffers $inst }
      break
    }
  }
}
if {![llength $leaf_buffers]} { error "no leaf buffers found for the macro clock pins" }
set index 0
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] ok x y
  set best ""
  set best_distance 0
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $buffer; set best_distance $distance }
  }
  set twin [odb::dbInst_create $block [$db findMaster $trunk_buffer] clock_macro_$index]
  set twin_net [odb::dbNet_create $block clock_macro_$index]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$best findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  $iterm connect $twin_net
  # Beside the pin, outside the macro on its pin edge
  set macro_box [[$iterm getInst] getBBox]
  set twin_x [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - [to_dbu 3.0] : [$macro_box xMax] + [to_dbu 1.5]}]
  $twin setLocation $twin_x [expr {min($y, [$core yMax] - [to_dbu 1.0])}]
  $twin setPlacementStatus PLACED
  incr index
}

# ------------------------------------------------------------------------------
# Branch balancing
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

# Late arrival of every flop clock pin, keyed by its database pin
proc flop_arrivals {} {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {$late ne "" && $late < 1e20} { dict set arrivals [sta::sta_to_db_pin $pin] $late }
  }
  return $arrivals
}

# Flop clock pins below a net, through tree buffers and clock gates, and the
# number of gates passed
proc branch_flops {net} {
  set flops {}
  set gates 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "NULL"} continue
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        lappend nets [[$inst findITerm GCLK] getNet]
        incr gates
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $iterm
      }
    }
  }
  return [list $flops $gates]
}

proc mean_arrival {arrivals flops} {
  set sum 0.0
  set count 0
  foreach iterm $flops {
    if {[dict exists $arrivals $iterm]} {
      set sum [expr {$sum + [dict get $arrivals $iterm]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# One delay buffer ahead of an input pin, placed beside its cell
proc insert_delay {iterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_buffer] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

# Delay buffers go ahead of the early branch until its mean arrival is
# within half a buffer of the later one.
proc balance_branch {branch_pin early_flops late_flops label} {
  for {set step 0} {$step < $::delay_buffers_max} {incr step} {
    set arrivals [flop_arrivals]
    set early [mean_arrival $arrivals $early_flops]
    set late  [mean_arrival $arrivals $late_flops]
    puts [format "balance %-24s step %d: %.1f ps against %.1f ps" $label $step $early $late]
    if {$late - $early < $::delay_buffer_ps / 2.0} return
    insert_delay $branch_pin clock_delay_${label}_$step
  }
}

# The gate tree and the west branch start from the trunk ahead of the root
# and come out early, so each is brought up to the mean of the registers on
# the root net with delay buffers.
set delay_buffer      BUFx4_ASAP7_75t_SL
set delay_buffer_ps   16.0
set delay_buffers_max 8
set root_flops [lindex [branch_flops $root_net] 0]
balance_branch $gate_input [lindex [branch_flops $gate_net] 0] $root_flops gates

set west_input [[$block findInst clock_west_root] findITerm A]
balance_branch $west_input [lindex [branch_flops [[[$block findInst clock_west_root] findITerm Y] getNet]] 0] $root_flops west

# ------------------------------------------------------------------------------
# Leaf balancing
# ------------------------------------------------------------------------------

# The allocator's leaves near the root come out earliest and the far
# registers and macros of engine 3 latest. Leaves whose earliest core clock
# sink is more than leaf_window_ps ahead of the latest sink get a delay
# buffer ahead of the leaf driver, one a round, as long as their latest sink
# stays under the latest of the tree.
proc core_sink_arrivals {} {
  estimate_parasitics -placement
  set pins [all_registers -clock_pins]
  foreach master $::macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      lappend pins {*}[get_pins -of_objects $cell -filter "is_clock"]
    }
  }
  set arrivals [dict create]
  foreach pin $pins {
    if {[string match u_clk_div.* [get_full_name $pin]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "core_clk"} continue
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late > 1e20} continue
    dict set arrivals [sta::sta_to_db_pin $pin] $late
  }
  return $arrivals
}

for {set round 0} {$round < 3} {incr round} {
  set arrivals [core_sink_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set leaves [dict create]
  dict for {iterm late} $arrivals {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend leaves [$driver getInst] $late
  }
  set delayed 0
  dict for {leaf lates} $leaves {
    set master [[$leaf getMaster] getName]
    set input [expr {[regexp {^BUF} $master] ? "A" : [regexp {^ICG} $master] ? "CLK" : ""}]
    if {$input eq ""} continue
    set early [tcl::mathfunc::min {*}$lates]
    set late  [tcl::mathfunc::max {*}$lates]
    if {$latest - $early > $leaf_window_ps && $late + $delay_buffer_ps < $latest} {
      insert_delay [$leaf findITerm $input] clock_delay_leaf_${round}_$delayed
      incr delayed
    }
  }
  puts [format "balance leaves round %d: latest %.1f ps, earliest %.1f ps, %d leaves delayed" \
    $round $latest [tcl::mathfunc::min {*}[dict values $arrivals]] $delayed]
  if {!$delayed} break
}

# ------------------------------------------------------------------------------
# Insertion aims
# ------------------------------------------------------------------------------

# Every sink must arrive under its tree's cap, and the port registers land
# in the window below it, since the neighbours balance to their mean. All
# figures here are late arrivals divided by the 5% late derate, on the
# placement estimate. They exceed the middle of the early and late arrival
# at the slow corner, which the target script measures on the extraction,
# by late_mid_gap_ps (r12: 5.8 ps core, 7.9 ps register clock) plus the
# estimate's offset from the extraction.
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
set port_cells [port_register_cells]
set late_mid_gap_ps {core_clk 6 reg_clk 8}

proc estimate_offset {clock} {
  return [expr {[dict get $::clock_estimate_offset_ps $clock] + [dict get $::late_mid_gap_ps $clock]}]
}

# {database pin {late arrival over the derate, port register}} for one clock
proc clock_sink_arrivals {clock {estimate 1}} {
  if {$estimate} { estimate_parasitics -placement }
  set pins [all_registers -clock_pins]
  foreach master $::macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      lappend pins {*}[get_pins -of_objects $cell -filter "is_clock"]
    }
  }
  set arrivals [dict create]
  foreach pin $pins {
    if {[string match u_clk_div.* [get_full_name $pin]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne $clock} continue
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late > 1e20} continue
    set port [dict exists $::port_cells [get_full_name [get_cells -of_objects $pin]]]
    dict set arrivals [sta::sta_to_db_pin $pin] [list [expr {$late / 1.05}] $port]
  }
  return $arrivals
}

proc port_register_insertion {clock {estimate 1}} {
  set sum 0.0
  set count 0
  dict for {iterm entry} [clock_sink_arrivals $clock $estimate] {
    lassign $entry time port
    if {!$port} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  if {!$count} { error "no port registers on $clock" }
  return [expr {$sum / $count}]
}

proc latest_sink {arrivals} {
  set latest 0.0
  set pin ""
  dict for {iterm entry} $arrivals {
    if {[lindex $entry 0] > $latest} { set latest [lindex $entry 0]; set pin $iterm }
  }
  return [list $latest $pin]
}

# The estimate read the port registers 40.1 ps (r11) to 48.8 ps (r13) later
# than the extraction, the latest sink 4.7 ps more (r14), and the late
# arrival over the derate 4.3 ps above the middle of early and late (r15
# trial). The aims hold at either end of that range: the latest sink stays
# 1 ps under the cap with the smaller offset, and the port registers 5 ps
# over the floor with the larger one.
set core_latest_aim [expr {$core_insertion_cap_ps - 1 + 40.1 + 4.7 + 4.3}]
set core_port_aim   [expr {$core_insertion_floor_ps + 5 + 48.8 + 4.3}]
puts [format "core tree aims on the estimate: latest sink %.1f ps, port registers %.1f ps" $core_latest_aim $core_port_aim]

# One delay buffer between a net and all its loads, at their centre
proc insert_root_delay {net name master} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[centre_of $loads]
  $buffer setPlacementStatus PLACED
  return $output
}

# Coarse buffers go in while the shortfall is over one coarse step, then the
# delay buffers of the branch balancing (about 16 ps) while it is over half
# of one. The window is 20 ps wide and a step 16 to 19 ps, so the last
# buffer then takes the size and flavour that brings the insertion nearest
# the aim (on r14's first try the steps alone left the register tree 8 ps
# under).
set root_trim_masters {}
foreach size {BUFx2 BUFx3 BUFx4} {
  foreach flavour {SL L R} { lappend root_trim_masters ${size}_ASAP7_75t_$flavour }
}

# ------------------------------------------------------------------------------
# Core root delay
# ------------------------------------------------------------------------------

# Without root delay the whole core tree came out about 15 ps early (r15
# trial), far engines included. Delay between the register clock tap and
# the second trunk buffer moves every core sink, so it is aimed at the
# latest sink, not at the port registers.
set core_delay_net [odb::dbNet_create $block clock_core_root]
$core_delay_net setSigType CLOCK
set second_trunk [[$block findInst clock_trunk_1] findITerm A]
$second_trunk disconnect
$second_trunk connect $core_delay_net
set core_delay_driver [odb::dbInst_create $block [$db findMaster $root_delay_buffer] clock_core_root]
[$core_delay_driver findITerm A] connect $tap_net
[$core_delay_driver findITerm Y] connect $core_delay_net
$core_delay_driver setLocation {*}[[$block findInst clock_trunk_1] getLocation]
$core_delay_driver setPlacementStatus PLACED

# A swap drops the estimate of the nets on the cell, so every trial is
# estimated again.
proc core_latest {} { return [lindex [latest_sink [clock_sink_arrivals core_clk]] 0] }
proc trim_core_root {inst aim masters} {
  set best [[$inst getMaster] getName]
  set best_latest [core_latest]
  foreach name $masters {
    if {![$inst swapMaster [[ord::get_db] findMaster $name]]} continue
    set latest [core_latest]
    if {($latest <= $aim && ($best_latest > $aim || $latest > $best_latest)) || ($best_latest > $aim && $latest < $best_latest)} {
      set best $name
      set best_latest $latest
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  puts [format "core root delay trim: %s as %s, latest %.1f ps against %.1f ps on the estimate" \
    [$inst getName] $best [core_latest] $aim]
}

# The root buffer alone added 38 ps as a BUFx4 RVT (r15 trial), so it is
# sized first, then delay buffers follow while a whole step fits.
trim_core_root $core_delay_driver $core_latest_aim {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set net $core_delay_net
set last ""
for {set step 0} {$step <= $root_delay_max} {incr step} {
  set latest [core_latest]
  puts [format "core root delay step %d: latest %.1f ps against %.1f ps on the estimate" $step $latest $core_latest_aim]
  if {$core_latest_aim - $latest < $delay_buffer_ps} break
  set net [insert_root_delay $net clock_root_delay_core_clk_$step $delay_buffer]
  set last [[$net getFirstOutput] getInst]
}
if {$last ne ""} { trim_core_root $last $core_latest_aim $root_trim_masters }

# ------------------------------------------------------------------------------
# Far branches
# ------------------------------------------------------------------------------

# The engines at the far west end of the macro field come out latest, macro
# clock pins and stage registers together. Where the root delay leaves the
# latest sink over its aim, the tree buffers above it, leaf drivers aside,
# are upsized one at a time while that lowers the latest arrival, so the
# branch speeds up as a whole and no macro is clocked ahead of the stage
# registers that drive it. On the r15 trial, with estimates skipped after a
# swap, every trial looked faster and the tree came out 5 ps later.
set upsize_masters {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

proc branch_ancestors {iterm} {
  set ancestors {}
  set net [$iterm getNet]
  set first 1
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match clock_trunk* [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} break
    if {!$first} { lappend ancestors $inst }
    set first 0
    set net [[$inst findITerm A] getNet]
  }
  return $ancestors
}

for {set round 0} {$round < 3} {incr round} {
  lassign [latest_sink [clock_sink_arrivals core_clk]] latest pin
  puts [format "far branch round %d: latest %.1f ps against %.1f ps on the estimate, %s" $round $latest \
    $core_latest_aim [[$pin getInst] getName]]
  if {$latest <= $core_latest_aim} break
  set best ""
  set best_latest $latest
  foreach inst [branch_ancestors $pin] {
    set original [[$inst getMaster] getName]
    set index [lsearch $upsize_masters $original]
    if {$index < 0 || $index == [llength $upsize_masters] - 1} continue
    set larger [lindex $upsize_masters [expr {$index + 1}]]
    $inst swapMaster [$db findMaster $larger]
    set trial [lindex [latest_sink [clock_sink_arrivals core_clk]] 0]
    $inst swapMaster [$db findMaster $original]
    if {$trial < $best_latest - 0.5} { set best [list $inst $larger]; set best_latest $trial }
  }
  if {$best eq ""} { puts "far branch: no upsizing lowers the latest sink"; break }
  lassign $best inst larger
  $inst swapMaster [$db findMaster $larger]
  puts [format "far branch round %d: %s as %s, latest %.1f ps" $round [$inst getName] $larger $best_latest]
}

# ------------------------------------------------------------------------------
# Port register leaves
# ------------------------------------------------------------------------------

# Root delay cannot bring the port registers up without the far engines, so
# leaves that carry port registers get delay buffers ahead of their driver,
# one a round, until their port registers reach the aim, as long as the
# leaf's latest sink stays under the cap. Macro clock pins hang on
# the leaf driver's input net and keep their place.
# A delay buffer stacked ahead of a leaf driver adds about 21 ps once it
# is legalized (r15 trial), more than in the branch balancing. On a leaf
# that also drives other registers, the port registers alone are moved
# behind a buffer of their own, so the rest of the leaf keeps its place.
set port_delay_ps 21.0

proc split_port_sinks {iterms name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_buffer] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[lindex $iterms 0] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation {*}[centre_of $iterms]
  $buffer setPlacementStatus PLACED
}
for {set round 0} {$round < 6} {incr round} {
  set arrivals [clock_sink_arrivals core_clk]
  set leaves [dict create]
  set port_pins [dict create]
  dict for {iterm entry} $arrivals {
    lassign $entry time port
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    dict lappend leaves $leaf $entry
    if {$port} { dict lappend port_pins $leaf $iterm }
  }
  set delayed 0
  dict for {leaf entries} $leaves {
    set master [[$leaf getMaster] getName]
    set input [expr {[regexp {^BUF} $master] ? "A" : [regexp {^ICG} $master] ? "CLK" : ""}]
    if {$input eq ""} continue
    set port_times {}
    set times {}
    foreach entry $entries {
      lappend times [lindex $entry 0]
      if {[lindex $entry 1]} { lappend port_times [lindex $entry 0] }
    }
    if {![llength $port_times]} continue
    set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
    if {$port_mean >= $core_port_aim - $port_delay_ps / 2.0} continue
    if {[llength $port_times] == [llength $times]} {
      if {[tcl::mathfunc::max {*}$times] + $port_delay_ps > $core_latest_aim} continue
      insert_delay [$leaf findITerm $input] clock_port_delay_${round}_$delayed
    } else {
      if {[tcl::mathfunc::max {*}$port_times] + $port_delay_ps > $core_latest_aim} continue
      split_port_sinks [dict get $port_pins $leaf] clock_port_delay_${round}_$delayed
    }
    incr delayed
  }
  if {$delayed} { detailed_placement }
  puts [format "port leaves round %d: port registers %.1f ps against %.1f ps on the estimate, %d leaves delayed" \
    $round [port_register_insertion core_clk] $core_port_aim $delayed]
  if {!$delayed} break
}
lassign [latest_sink [clock_sink_arrivals core_clk]] latest pin
puts [format "core tree: port registers %.1f ps, latest sink %.1f ps (%s) on the estimate" \
  [port_register_insertion core_clk] $latest [[$pin getInst] getName]]

# ------------------------------------------------------------------------------
# Register clock root delay
# ------------------------------------------------------------------------------

# The register tree is compact (8 ps of skew on r14), so it is brought up
# to its window by delay buffers right behind the divider's output buffer.
proc trim_root_delay {clock inst aim} {
  set best [[$inst getMaster] getName]
  set best_error [expr {abs([port_register_insertion $clock] - $aim)}]
  foreach name $::root_trim_masters {
    if {![$inst swapMaster [[ord::get_db] findMaster $name]]} continue
    set error [expr {abs([port_register_insertion $clock] - $aim)}]
    if {$error < $best_error} {
      set best $name
      set best_error $error
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  puts [format "root delay %-8s trim: %s as %s, %.1f ps against %.1f ps on the estimate" $clock \
    [$inst getName] $best [port_register_insertion $clock] $aim]
}

set aim [expr {$reg_insertion_target_ps + [estimate_offset reg_clk]}]
set net $reg_clock_net
set last ""
set master $root_delay_buffer
set step_ps 30.0
set previous ""
for {set step 0} {$step <= $root_delay_max} {incr step} {
  set insertion [port_register_insertion reg_clk]
  if {$previous ne ""} { set step_ps [expr {$insertion - $previous}] }
  puts [format "root delay %-8s step %d: %.1f ps against %.1f ps on the estimate" reg_clk $step $insertion $aim]
  set previous $insertion
  set shortfall [expr {$aim - $insertion}]
  if {$master eq $root_delay_buffer && $shortfall <= $step_ps} {
    set master $delay_buffer
    set step_ps $delay_buffer_ps
  }
  if {$shortfall <= $step_ps / 2.0} break
  if {$step == $root_delay_max} { puts "root delay reg_clk: $root_delay_max buffers were not enough"; break }
  set net [insert_root_delay $net clock_root_delay_reg_clk_$step $master]
  set last [[$net getFirstOutput] getInst]
}
if {$last eq ""} {
  puts "root delay reg_clk: no buffer to trim"
} else {
  trim_root_delay reg_clk $last $aim
}

if {[info exists ::env(CTS_TREE_ONLY)]} {
  detailed_placement
  estimate_parasitics -placement
  write_clock_report $build_dir/reports/tree_only_clock.rpt
  write_db $build_dir/5_tree_only.odb
  exit
}

# ------------------------------------------------------------------------------
# Tree reports
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] reports.tcl]
write_stage_reports tree

# ------------------------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------------------------

# The port budgets follow the built tree, so the constraints are read again
# before repair.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The scan enable and test mode nets are constant under case analysis in
# every mode, so repair would leave their 4,000 loads unbuffered. They are
# repaired with the case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold repair cannot buffer the register clock between the divider's clock
# gate and its buffer, and stops on it, so those nets are left alone.
set_dont_touch [get_nets -of_objects [get_pins {u_clk_div.u_reg_clk_gate/GCLK u_clk_div.u_reg_clk_buf/Y}]]
set_macro_margin
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 4
unset_macro_margin

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

write_stage_reports cts
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}

rename_clock_nets $block
stage_finish $::env(CTS_OUTPUT)
exit
