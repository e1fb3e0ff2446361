# ==============================================================================
# eco_patch.tcl
# Pinned way mask change on the release layout
# ==============================================================================

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Every cell and net that the change adds or rewires is recorded, so that
# placement moves only the new cells and routing redoes only these nets.
set new_cells {}
set touched   [dict create]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: $name/$pin is unconnected" }
  return $net
}

proc touch {net} {
  if {![$net isSpecial]} { dict set ::touched $net 1 }
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists" }
  return [odb::dbNet_create $::block $name]
}

# Adds a cell with its output on a new net of the same name and its inputs
# on the nets given, and returns the output net.
proc add_cell {name master inputs {output Y}} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} { error "eco: no master $master" }
  if {[$::block findInst $name] ne "NULL"} { error "eco: cell $name exists" }
  set inst [odb::dbInst_create $::block $lib_master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set net [new_net ${name}_$output]
  [$inst findITerm $output] connect $net
  lappend ::new_cells $inst
  return $net
}

# Moves a pin onto another net
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set logic  _ASAP7_75t_R
set flop   SDFHx1_ASAP7_75t_$primary_suffix

# ------------------------------------------------------------------------------
# Register outputs used by the change
# ------------------------------------------------------------------------------

# The scan flops have only QN, so every register is read inverted.
set written_n     [pin_net u_regs.written_reg QN]
set bvalid_n      [pin_net u_regs.bvalid_q_reg QN]
set awready_n     [pin_net u_regs.awready_q_reg QN]
set wready_n      [pin_net u_regs.wready_q_reg QN]
set core_reset_n  [pin_net u_rst_ctrl.rst_reg QN]
set reg_reset     [pin_net u_rst_ctrl.reg_live_reg QN]
# Synthesis recodes the read FSM one-hot, and its recoding table puts
# READ_REGISTER on bit 3.
set read_register_n [pin_net {u_regs.read_state\[3\]_reg} QN]
for {set bit 0} {$bit < 10} {incr bit} {
  set write_word_n($bit) [pin_net "u_regs.write_word\\\[$bit\\\]_reg" QN]
  set read_word_n($bit)  [pin_net "u_regs.read_word\\\[$bit\\\]_reg" QN]
}
for {set bit 0} {$bit < 15} {incr bit} {
  set write_data_n($bit) [pin_net "u_regs.write_data\\\[$bit\\\]_reg" QN]
}
set write_strb_n(0) [pin_net {u_regs.write_strb\[0\]_reg} QN]
set write_strb_n(1) [pin_net {u_regs.write_strb\[1\]_reg} QN]


# ------------------------------------------------------------------------------
# MASK_HOLD and its core copy
# ------------------------------------------------------------------------------

set hold_reg [odb::dbInst_create $block [$db findMaster $flop] u_regs.mask_hold_reg]
set core_reg [odb::dbInst_create $block [$db findMaster $flop] u_alloc.hold_core_reg]
lappend new_cells $hold_reg $core_reg
set hold_n [new_net u_regs.mask_hold_reg_QN]
set core_hold_n [new_net u_alloc.hold_core_reg_QN]
[$hold_reg findITerm QN] connect $hold_n
[$core_reg findITerm QN] connect $core_hold_n

set reg_live  [add_cell u_regs.mask_reg_live  INVx1$logic [list A $reg_reset]]
set hold      [add_cell u_regs.mask_hold_true INVx1$logic [list A $hold_n]]
set core_hold [add_cell u_alloc.hold_core_true INVx1$logic [list A $core_hold_n]]
foreach byte {0 1} {
  set strobe($byte) [add_cell u_regs.mask_strobe_$byte INVx1$logic [list A $write_strb_n($byte)]]
}
for {set bit 0} {$bit < 15} {incr bit} {
  set data($bit) [add_cell u_regs.mask_data_$bit INVx2$logic [list A $write_data_n($bit)]]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set write_word($bit) [add_cell u_regs.mask_word_$bit INVx2$logic [list A $write_word_n($bit)]]
}

# A CTRL write is performed with both channels taken and byte 0 strobed.
set ctrl_first [add_cell u_regs.ctrl_write_a AND4x1$logic \
  [list A $awready_n B $wready_n C $written_n D $strobe(0)]]
set ctrl_low   [add_cell u_regs.ctrl_write_b AND4x1$logic \
  [list A $write_word_n(0) B $write_word_n(1) C $write_word_n(2) D $write_word_n(3)]]
set ctrl_mid   [add_cell u_regs.ctrl_write_c AND3x1$logic \
  [list A $write_word_n(4) B $write_word_n(5) C $write_word_n(6)]]
set ctrl_high  [add_cell u_regs.ctrl_write_d AND3x1$logic \
  [list A $write_word_n(7) B $write_word_n(8) C $write_word_n(9)]]
set ctrl_write [add_cell u_regs.ctrl_write AND4x1$logic \
  [list A $ctrl_first B $ctrl_low C $ctrl_mid D $ctrl_high]]
set ctrl_keep  [add_cell u_regs.ctrl_write_n INVx1$logic [list A $ctrl_write]]
set hold_next  [add_cell u_regs.mask_hold_next AO22x1$logic \
  [list A1 $ctrl_write A2 $data(1) B1 $ctrl_keep B2 $hold]]
set hold_d     [add_cell u_regs.mask_hold_d AND2x2$logic [list A $reg_live B $hold_next]]
[$hold_reg findITerm D] connect $hold_d

set core_hold_d [add_cell u_alloc.hold_core_d AND2x2$logic [list A $core_reset_n B $hold]]
[$core_reg findITerm D] connect $core_hold_d

# ------------------------------------------------------------------------------
# Allocation held off the masks
# ------------------------------------------------------------------------------

# Every mask register loads through one decode of state LOAD, which reaches
# the data cones inverted through a buffer tree. Its root is the only net
# whose tree reaches all 256 cones and nothing else.
proc is_buffer {inst} { return [regexp {^(BUF|HB)} [[$inst getMaster] getName]] }
proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}]
}

proc root_net {net} {
  while {[$net getFirstOutput] ne "NULL" && [is_buffer [[$net getFirstOutput] getInst]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return $net
}

# Loads of a net's buffer tree, with the buffers left out
proc tree_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $inst
      }
    }
  }
  return $loads
}

set mask_cones [dict create]
for {set bit 0} {$bit < 256} {incr bit} {
  set pending [list [list [pin_net "u_alloc.way_mask\\\[$bit\\\]_reg" D] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth > 3} continue
    set inst [$driver getInst]
    if {[is_sequential $inst]} continue
    dict set mask_cones $inst $bit
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [list [$iterm getNet] [expr {$depth + 1}]]
      }
    }
  }
}

set load_net ""
foreach inst [dict keys $mask_cones] {
  if {[dict get $mask_cones $inst] != 0} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set root [root_net [$iterm getNet]]
    if {$root eq $load_net || [$root getFirstOutput] eq "NULL"} continue
    set reached [dict create]
    set other 0
    foreach load [tree_loads $root] {
      if {[dict exists $mask_cones $load]} { dict set reached [dict get $mask_cones $load] 1 } else { incr other }
    }
    if {[dict size $reached] == 256 && $other == 0} {
      if {$load_net ne ""} { error "eco: two nets qualify as the LOAD decode" }
      set load_net $root
    }
  }
}
if {$load_net eq ""} { error "eco: no LOAD decode found" }
set load_root [[$load_net getFirstOutput] getInst]

# The decode is an OR of the inverted state bits, so it is low in LOAD and
# an OR with the held copy keeps it high.
if {![string match OR* [[$load_root getMaster] getName]]} {
  error "eco: LOAD decode [$load_root getName] is not an OR gate"
}
puts "eco: LOAD decode [$load_root getName] ([[$load_root getMaster] getName]) reaches all 256 mask cones"

set raw_load [new_net u_alloc.mask_load_raw]
reconnect $load_root Y $raw_load
set held [odb::dbInst_create $block [$db findMaster OR2x2$logic] u_alloc.mask_load_held]
lappend new_cells $held
[$held findITerm A] connect $raw_load
[$held findITerm B] connect $core_hold
[$held findITerm Y] connect $load_net
touch $load_net
touch $core_hold

# ------------------------------------------------------------------------------
# MASK writes
# ------------------------------------------------------------------------------

# A MASK write (word 0x040 to 0x04F) loads in the register cycle after it
# is performed, with the hold set and the core out of reset.
set mask_a [add_cell u_alloc.mask_write_a AND4x1$logic \
  [list A $bvalid_n B $core_reset_n C $write_word_n(9) D $write_word_n(8)]]
set mask_b [add_cell u_alloc.mask_write_b AND3x1$logic \
  [list A $write_word_n(7) B $write_word_n(5) C $write_word_n(4)]]
set mask_c [add_cell u_alloc.mask_write_c NOR3x1$logic \
  [list A $written_n B $hold_n C $write_word_n(6)]]
set mask_write [add_cell u_alloc.mask_write AND3x1$logic [list A $mask_a B $mask_b C $mask_c]]
foreach byte {0 1} {
  set mask_byte($byte) [add_cell u_alloc.mask_write_byte_$byte AND2x2$logic \
    [list A $mask_write B $strobe($byte)]]
}

for {set class 0} {$class < 16} {incr class} {
  set literals {}
  foreach pin {B C D E} bit {3 2 1 0} {
    lappend literals $pin [expr {($class >> $bit) & 1 ? $write_word($bit) : $write_word_n($bit)}]
  }
  foreach byte {0 1} {
    set enable($class,$byte)  [add_cell u_alloc.mask_enable_${class}_$byte AND5x1$logic \
      [concat [list A $mask_byte($byte)] $literals]]
    set disable($class,$byte) [add_cell u_alloc.mask_disable_${class}_$byte INVx1$logic \
      [list A $enable($class,$byte)]]
  }
}

# Bit 15 stays set, so a written byte 1 only ORs it in.
for {set bit 0} {$bit < 256} {incr bit} {
  set reg   [find_inst "u_alloc.way_mask\\\[$bit\\\]_reg"]
  set class [expr {$bit / 16}]
  set way   [expr {$bit % 16}]
  set byte  [expr {$way / 8}]
  set old   [[$reg findITerm D] getNet]
  if {$way == 15} {
    set next [add_cell u_alloc.mask_next_$bit OR2x2$logic [list A $enable($class,1) B $old]]
  } else {
    set next [add_cell u_alloc.mask_next_$bit AO22x1$logic \
      [list A1 $enable($class,$byte) A2 $data($way) B1 $disable($class,$byte) B2 $old]]
  }
  reconnect $reg D $next
}

# ------------------------------------------------------------------------------
# CTRL read data
# ------------------------------------------------------------------------------

set read_a [add_cell u_regs.ctrl_read_a NOR3x1$logic [list A $reg_reset B $read_register_n C $hold_n]]
set read_b [add_cell u_regs.ctrl_read_b AND4x1$logic \
  [list A $read_word_n(0) B $read_word_n(1) C $read_word_n(2) D $read_word_n(3)]]
set read_c [add_cell u_regs.ctrl_read_c AND3x1$logic \
  [list A $read_word_n(4) B $read_word_n(5) C $read_word_n(6)]]
set read_d [add_cell u_regs.ctrl_read_d AND3x1$logic \
  [list A $read_word_n(7) B $read_word_n(8) C $read_word_n(9)]]
set ctrl_read [add_cell u_regs.ctrl_read AND4x1$logic [list A $read_a B $read_b C $read_c D $read_d]]
set rdata_reg [find_inst {u_regs.axi_rdata\[1\]_reg}]
set rdata_old [[$rdata_reg findITerm D] getNet]
set rdata_d   [add_cell u_regs.ctrl_read_data OR2x2$logic [list A $rdata_old B $ctrl_read]]
reconnect $rdata_reg D $rdata_d

# ------------------------------------------------------------------------------
# Placement near the loads
# ------------------------------------------------------------------------------

# The gate in front of each mask register and of the read data register
# sits at its register. Every other new cell starts at the mean of the pins
# it connects to and moves with its new neighbours for a few rounds, then
# legalization finds free sites with every start cell locked.
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_cells} continue
  dict set start_cells $inst [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

foreach inst $new_cells { set position($inst) "" }
set anchored [dict create]
for {set bit 0} {$bit < 256} {incr bit} {
  dict set anchored [find_inst u_alloc.mask_next_$bit] [find_inst "u_alloc.way_mask\\\[$bit\\\]_reg"]
}
dict set anchored [find_inst u_regs.ctrl_read_data] $rdata_reg
dict set anchored [find_inst u_alloc.mask_load_held] $load_root
dict for {inst anchor} $anchored { set position($inst) [$anchor getLocation] }

for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $anchored $inst]} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[info exists position($neighbour)]} {
          if {$position($neighbour) eq ""} continue
          lassign $position($neighbour) nx ny
        } else {
          lassign [$neighbour getLocation] nx ny
        }
        set x [expr {$x + $nx}]
        set y [expr {$y + $ny}]
        incr count
      }
    }
    if {$count} { set position($inst) [list [expr {$x / $count}] [expr {$y / $count}]] }
  }
}
# ------------------------------------------------------------------------------
# Clocks and scan
# ------------------------------------------------------------------------------

# Chains are traced from each scan input through hold buffers and lockup
# latches to the scan output.
proc trace_chain {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next {}
    set pending [list $net]
    while {[llength $pending]} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend next $inst
        } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
          lappend pending [[$inst findITerm Q] getNet]
        } elseif {[is_buffer $inst] && ![string match clk* [[[$inst findITerm Y] getNet] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { error "eco: chain $chain forks after [llength $flops] flops" }
    set inst [lindex $next 0]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set chain_flops($chain) [trace_chain $chain]
  set chain_length($chain) [llength $chain_flops($chain)]
}
puts "eco: chain lengths [lmap chain [lsort -integer [array names chain_length]] {set chain_length($chain)}]"

# A new register takes the clock leaf, scan enable and chain place of the
# nearest flop of its own domain whose chain neighbour before it shares
# that domain.
proc hang_register {reg} {
  lassign $::position($reg) x y
  set domain [dict get {u_regs.mask_hold_reg reg u_alloc.hold_core_reg core} [$reg getName]]
  set best ""
  set best_distance 1e12
  foreach chain [array names ::chain_flops] {
    set previous ""
    foreach inst $::chain_flops($chain) {
      if {$previous ne "" && [clock_domain $inst] eq $domain && [clock_domain $previous] eq $domain} {
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $chain $inst]
        }
      }
      set previous $inst
    }
  }
  lassign $best chain next
  [$reg findITerm CLK] connect [[$next findITerm CLK] getNet]
  [$reg findITerm SE] connect [[$next findITerm SE] getNet]
  touch [[$next findITerm CLK] getNet]
  touch [[$next findITerm SE] getNet]
  set scan_net [[$next findITerm SI] getNet]
  [$reg findITerm SI] connect $scan_net
  reconnect $next SI [[$reg findITerm QN] getNet]
  incr ::chain_length($chain)
  puts [format "eco: %s on chain %d before %s, clock %s, %.1f um from its target" [$reg getName] $chain \
    [$next getName] [[[$next findITerm CLK] getNet] getName] [expr {double($best_distance) / $::dbu}]]
}

hang_register $hold_reg
hang_register $core_reg
# The chains are traced again for the chain report of the changed layout,
# in the format of the placement stage's report.
set handle [open $build_dir/reports/eco_scan_chains.rpt w]
puts $handle [format "%-6s %8s %8s %8s %8s" chain length core reg lockups]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set counts {core 0 reg 0}
  foreach inst [trace_chain $chain] { dict incr counts [clock_domain $inst] }
  set length [expr {[dict get $counts core] + [dict get $counts reg]}]
  if {$length != $chain_length($chain)} { error "eco: chain $chain traces $length flops, expected $chain_length($chain)" }
  set lockups [expr {[dict get $counts core] && [dict get $counts reg] ? 1 : 0}]
  puts $handle [format "%-6d %8d %8d %8d %8d" $chain $length [dict get $counts core] [dict get $counts reg] $lockups]
  lappend lengths $length
}
close $handle
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "eco: chain lengths after the change $lengths"
if {$longest > 1.05 * $shortest} { error "eco: chains differ by more than 5%" }

foreach inst $new_cells {
  if {$position($inst) eq ""} { error "eco: [$inst getName] has no placed neighbour" }
  lassign $position($inst) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

foreach inst [dict keys $start_cells] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set moved 0
dict for {inst place} $start_cells {
  if {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} { incr moved }
}
if {$moved} { error "eco: $moved start cells moved" }
check_placement -verbose

set displacement 0.0
foreach inst $new_cells {
  lassign $position($inst) x y
  lassign [$inst getLocation] lx ly
  set displacement [expr {max($displacement, double(abs($lx - $x) + abs($ly - $y)) / $dbu)}]
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The rewired nets lose their wires, so routing connects them again.
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set area 0.0
foreach inst $new_cells {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "eco patch: %d cells added (%.2f um2), %d nets to route, largest move from target %.1f um" \
  [llength $new_cells] $area [dict size $touched] $displacement]
