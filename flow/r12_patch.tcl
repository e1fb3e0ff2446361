# ==============================================================================
# r12_patch.tcl
# Release 1.2 rewiring of spare cells on the release 1.1 layout
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
stage_start r12_patch

read_db $build_dir/7_final.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set reports $build_dir/reports

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Every net that the change touches is recorded with how it is routed:
# route (new, or a pin left it) or tap (pins added, its wire kept).
set plan [dict create]
set new_pins [dict create]
set used_spares [dict create]

# Bus bits are kept escaped in the database names.
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "r12: no cell $name" }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "r12: $name/$pin is unconnected" }
  return $net
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "r12: no net $name" }
  return $net
}

proc plan_net {net mode {pin ""}} {
  set name [$net getName]
  if {$pin ne ""} { dict lappend ::new_pins $name $pin }
  if {[dict exists $::plan $name] && [dict get $::plan $name] eq "route"} return
  dict set ::plan $name $mode
}

proc tie_net_of {group} {
  return [pin_net spare_${group}_tie L]
}

# Puts a spare to use: every input leaves the group's tie net for the net
# given, and the output drives a new net of the name given.
proc use_spare {name function inputs output_name {output_pin Y}} {
  set inst [find_inst $name]
  regexp {^spare_(\d+)_} $name -> group
  set tie [tie_net_of $group]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [[$iterm getMTerm] getName] }
  }
  if {[lsort $pins] ne [lsort [dict keys $inputs]]} {
    error "r12: $name has inputs [lsort $pins], the change gives [lsort [dict keys $inputs]]"
  }
  # Spares and their tie nets are dont_touch, except while rewired here.
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $tie} { error "r12: $name/$pin is not on the tie net of group $group" }
    set keep_tie [$tie isDoNotTouch]
    set keep_net [$net isDoNotTouch]
    $tie setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $tie setDoNotTouch $keep_tie
    $net setDoNotTouch $keep_net
    plan_net $net tap $name/$pin
  }
  plan_net $tie route
  set out [$inst findITerm $output_pin]
  if {[$out getNet] ne "NULL"} { error "r12: $name/$output_pin is not open" }
  set net [$::block findNet $output_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $output_name] }
  $out connect $net
  $inst setDoNotTouch 1
  plan_net $net route $name/$output_pin
  dict set ::used_spares $name $function
  return $net
}

# Moves a pin onto another net. The net it leaves is rerouted.
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  plan_net $old route
  plan_net $net route [$inst getName]/$pin
}

proc um {value} { return [expr {$value / double($::dbu)}] }

# ------------------------------------------------------------------------------
# Nets of the release 1.1 layout
# ------------------------------------------------------------------------------

# Register outputs and the release 1.1 decodes, found by name
set written_n     [pin_net u_regs.written_reg QN]
set hold_n        [pin_net u_regs.mask_hold_reg QN]
set word6_n       [pin_net {u_regs.write_word[6]_reg} QN]
set data2         [pin_net u_regs.mask_data_2 Y]
set ctrl_write    [pin_net u_regs.ctrl_write Y]
set reg_live      [pin_net u_regs.mask_reg_live Y]
set reg_reset     [pin_net u_rst_ctrl.reg_live_reg QN]
set register_n    [pin_net {u_regs.read_state[3]_reg} QN]
set words_low     [pin_net u_alloc.mask_write_b Y]
set words_high    [pin_net u_regs.ctrl_write_d Y]

# The release 1.1 patch decodes write_word bits 9:7 in ctrl_write_d and
# bits 7, 5 and 4 in mask_write_b, and CTRL reads read_state[3] as the
# register read state. Each is checked against its inputs.
proc input_nets {name} {
  set nets {}
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm isInputSignal]} { lappend nets [[$iterm getNet] getName] }
  }
  return [lsort $nets]
}
proc word_nets {register bits} {
  return [lsort [lmap bit $bits {[pin_net "u_regs.${register}\[$bit\]_reg" QN] getName}]]
}
if {[input_nets u_regs.ctrl_write_d] ne [word_nets write_word {7 8 9}]} { error "r12: ctrl_write_d is not the write_word 9:7 decode" }
if {[input_nets u_alloc.mask_write_b] ne [word_nets write_word {4 5 7}]} { error "r12: mask_write_b is not the write_word 7, 5, 4 decode" }
if {[lsearch -exact [input_nets u_regs.ctrl_read_a] [$register_n getName]] < 0} { error "r12: ctrl_read_a does not read read_state[3]" }

# Both channels taken: the NAND of the two ready registers in the written
# register's next state
set channels_busy ""
foreach iterm [[pin_net u_regs.awready_q_reg QN] getITerms] {
  set inst [$iterm getInst]
  if {![string match NAND2* [[$inst getMaster] getName]]} continue
  if {[input_nets [$inst getName]] eq [lsort [list [[pin_net u_regs.awready_q_reg QN] getName] [[pin_net u_regs.wready_q_reg QN] getName]]]} {
    set channels_busy [[$inst findITerm Y] getNet]
  }
}
if {$channels_busy eq ""} { error "r12: no NAND of awready_q and wready_q" }

# STATUS read select: the decode of read_word == 3 that the STATUS bits 3:0
# read through. Its AND tree is followed back to the read_word registers.
proc and_literals {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return [list ?[$net getName]] }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match {u_regs.read_word*_reg} [$inst getName]]} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> bit
    return [list !$bit]
  }
  if {[regexp {^(BUF|AND)} $master]} {
    set literals {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend literals {*}[and_literals [$iterm getNet]] }
    }
    return $literals
  }
  if {[string match INV* $master]} {
    set inner [and_literals [[$inst findITerm A] getNet]]
    if {[llength $inner] == 1 && [string index $inner 0] eq "!"} { return [list [string range $inner 1 end]] }
  }
  return [list ?[$net getName]]
}
set status_select ""
foreach iterm [[find_inst u_regs.alloc_busy_AO221x1_ASAP7_75t_L_A1] getITerms] {
  if {![$iterm isInputSignal]} continue
  set literals [lsort [and_literals [$iterm getNet]]]
  if {$literals eq [lsort {0 1 !2 !3 !4 !5 !6 !7 !8 !9}]} { set status_select [$iterm getNet] }
}
if {$status_select eq ""} { error "r12: no read_word == 3 decode at the ALLOC_BUSY read term" }
puts "r12 patch: STATUS read select [$status_select getName], both channels taken [$channels_busy getName]"

# Read data bits 4 and 12 in front of their registers
set rdata4_reg  [find_inst {u_regs.axi_rdata[4]_reg}]
set rdata12_reg [find_inst {u_regs.axi_rdata[12]_reg}]
set rdata4_old  [[$rdata4_reg findITerm D] getNet]
set rdata12_old [[$rdata12_reg findITerm D] getNet]

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# Group 06 lies beside the write registers and MASK_HOLD, group 09 beside
# the read data registers. Groups 07, 08, 10 and 17, within 40 um of the
# register block, stay whole for the next change and for hold repair.
set write_group 06
set read_group  09

# ------------------------------------------------------------------------------
# Scan place of the new flip-flop
# ------------------------------------------------------------------------------

# The flop takes the chain place before the nearest register domain flop
# whose scan input comes from a register domain flop, through hold buffers
# or not, on a net that feeds nothing else. That net alone is routed again,
# and the flop takes the next flop's clock leaf and scan enable.
proc scan_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return $inst }
    if {![regexp {^(BUF|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set candidates {}
foreach kind {dff1 dff2 dff3 dff4 dff5} {
  lappend candidates [find_inst spare_${write_group}_$kind]
}
set best ""
set best_distance 1e12
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[clock_domain $inst] ne "reg"} continue
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq "NULL" || [llength [$si_net getITerms]] != 2} continue
  set source [scan_source $si_net]
  if {$source eq "" || [clock_domain $source] ne "reg"} continue
  lassign [$inst getLocation] x y
  foreach flop $candidates {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $inst $flop]
    }
  }
}
lassign $best next flop
set previous [scan_source [[$next findITerm SI] getNet]]
set leaf [[$next findITerm CLK] getNet]
set scan_enable [[$next findITerm SE] getNet]
set scan_in [[$next findITerm SI] getNet]
puts [format "r12 patch: %s between %s and %s on %s, %.1f um" [$flop getName] [$previous getName] [$next getName] \
  [$leaf getName] [um $best_distance]]

# ------------------------------------------------------------------------------
# MASK_IGN
# ------------------------------------------------------------------------------

set ign_q_n [odb::dbNet_create $block u_regs.mask_ign_reg_QN]

# Set: a MASK write (word 0x040 to 0x04F) performed with MASK_HOLD clear
set idle_n   [use_spare spare_${write_group}_nand1 "MASK_IGN set: write performed with hold clear" \
  [list A $written_n B $hold_n] u_regs.ign_idle_n]
set word_n   [use_spare spare_${write_group}_nand2 "MASK_IGN set: MASK word" \
  [list A $words_low B $words_high] u_regs.ign_word_n]
set idle     [use_spare spare_${write_group}_nor1 "MASK_IGN set: write performed with hold clear" \
  [list A $idle_n B $channels_busy] u_regs.ign_idle]
set word     [use_spare spare_${write_group}_nor2 "MASK_IGN set: MASK word" \
  [list A $word_n B $word6_n] u_regs.ign_word]
set set_n    [use_spare spare_${write_group}_oai22_1 "MASK_IGN set" \
  [list A1 $idle A2 $idle B1 $word B2 $word] u_regs.ign_set_n]
set set      [use_spare spare_${write_group}_inv1 "MASK_IGN set" [list A $set_n] u_regs.ign_set]

# Kept unless a CTRL write clears it with IGN_CLR (bit 2)
set keep     [use_spare spare_${write_group}_aoi21_1 "MASK_IGN kept unless IGN_CLR" \
  [list A1 $ctrl_write A2 $data2 B $ign_q_n] u_regs.ign_keep]
set next_n   [use_spare spare_${write_group}_oai21_1 "MASK_IGN next state and reset" \
  [list A1 $set A2 $keep B $reg_live] u_regs.ign_next_n]

# Scan multiplexer: D = SE ? !SI : next
set scan_enable_n [use_spare spare_${write_group}_inv2 "MASK_IGN scan enable inverted" \
  [list A $scan_enable] u_regs.ign_scan_enable_n]
set flop_d   [use_spare spare_${write_group}_aoi22_1 "MASK_IGN scan multiplexer" \
  [list A1 $scan_enable A2 $scan_in B1 $scan_enable_n B2 $next_n] u_regs.ign_d]

# The flop
set flop_name [$flop getName]
use_spare $flop_name "MASK_IGN flip-flop" [list D $flop_d CLK $leaf] u_regs.mask_ign_reg_QN QN
reconnect $next SI $ign_q_n
plan_net $scan_in route

# ------------------------------------------------------------------------------
# STATUS read data
# ------------------------------------------------------------------------------

# Register read state out of reset, then STATUS bit 12 (REV = 1) and bit 4
# (MASK_IGN) are ORed into the read data register inputs.
set status_read [use_spare spare_${read_group}_nor1 "STATUS read select" \
  [list A $register_n B $reg_reset] u_regs.status_read]
set rev_n    [use_spare spare_${read_group}_aoi21_1 "STATUS bit 12 (REV)" \
  [list A1 $status_read A2 $status_select B $rdata12_old] u_regs.status_rev_n]
set rev      [use_spare spare_${read_group}_inv1 "STATUS bit 12 (REV)" [list A $rev_n] u_regs.status_rev]
set ign_read_n [use_spare spare_${read_group}_nand1 "STATUS bit 4 (MASK_IGN)" \
  [list A $status_read B $status_select] u_regs.status_ign_select_n]
set ign_read [use_spare spare_${read_group}_nor2 "STATUS bit 4 (MASK_IGN)" \
  [list A $ign_read_n B $ign_q_n] u_regs.status_ign]
set ign_bit_n [use_spare spare_${read_group}_aoi22_1 "STATUS bit 4 (MASK_IGN)" \
  [list A1 $ign_read A2 $ign_read B1 $rdata4_old B2 $rdata4_old] u_regs.status_ign_bit_n]
set ign_bit  [use_spare spare_${read_group}_inv2 "STATUS bit 4 (MASK_IGN)" [list A $ign_bit_n] u_regs.status_ign_bit]
reconnect $rdata12_reg D $rev
reconnect $rdata4_reg D $ign_bit

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain is traced from its scan input through hold buffers, lockup
# latches, scan inputs and the new flop's multiplexer, for the chain report
# in the format of the earlier stages'.
proc chain_loads {start} {
  set found {}
  set nets [list $start]
  for {set depth 0} {$depth < 16 && [llength $nets] && ![llength $found]} {incr depth} {
    set following {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          lappend found [list latch $inst]
        } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
          lappend following [[$inst findITerm Y] getNet]
        } elseif {[string match AOI22* $master] && $pin eq "A2"} {
          foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[string match DFFHQN* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
              lappend found [list flop [$load getInst]]
            }
          }
        }
      }
    }
    set nets $following
  }
  return $found
}

proc reaches_port {net name {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} { return 1 }
  }
  if {$depth > 8} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [reaches_port [[$inst findITerm Y] getNet] $name [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

proc trace_chain {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  for {set step 0} {$step < 5000} {incr step} {
    set loads [chain_loads $net]
    if {[llength $loads] == 0 && [reaches_port $net "scan_out\[$chain\]"]} { return $flops }
    if {[llength $loads] != 1} { error "r12: chain $chain has [llength $loads] scan loads after [llength $flops] flops" }
    lassign [lindex $loads 0] kind inst
    if {$kind eq "flop"} {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  error "r12: chain $chain does not reach scan_out"
}

set handle [open $reports/r12_scan_chains.rpt w]
puts $handle [format "%-6s %8s %8s %8s %8s" chain length core reg lockups]
set lengths {}
set flop_chain ""
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set counts {core 0 reg 0}
  foreach inst [trace_chain $chain] {
    dict incr counts [clock_domain $inst]
    if {$inst eq $flop} { set flop_chain $chain }
  }
  set length [expr {[dict get $counts core] + [dict get $counts reg]}]
  set lockups [expr {[dict get $counts core] && [dict get $counts reg] ? 1 : 0}]
  puts $handle [format "%-6d %8d %8d %8d %8d" $chain $length [dict get $counts core] [dict get $counts reg] $lockups]
  lappend lengths $length
}
close $handle
if {$flop_chain eq ""} { error "r12: $flop_name is on no chain" }
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "r12 patch: $flop_name on chain $flop_chain, chain lengths $lengths"
if {$longest > 1.05 * $shortest} { error "r12: chains differ by more than 5%" }

# The scan capture check compares by register name, and the flop keeps
# its spare name.
set handle [open $build_dir/r12_register_map.txt w]
puts $handle "# final netlist name, release 1.2 RTL register (written by flow/r12_patch.tcl)"
puts $handle "$flop_name u_regs.mask_ign_reg"
close $handle

# ------------------------------------------------------------------------------
# Routing plan
# ------------------------------------------------------------------------------

# A net to be routed again must have no wire from V5 up, since those masks
# are kept. A tapped net keeps its wire and joins its new pins from the pin
# of its nearest old sink.
set kept_layers {V5 M6 V6 M7 V7 M8 V8 M9 V9}
proc upper_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
      lappend layers [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      foreach box [$via getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  set upper {}
  foreach layer [lsort -unique $layers] {
    if {[lsearch -exact $::kept_layers $layer] >= 0} { lappend upper $layer }
  }
  return $upper
}

set handle [open $build_dir/r12_route_plan.txt w]
puts $handle "# net, mode, tapped pin, new pins, layers from V5 up (tab separated)"
set route_count 0
set tap_count 0
dict for {name mode} $plan {
  set net [find_net $name]
  set upper [upper_layers $net]
  set pins [expr {[dict exists $new_pins $name] ? [dict get $new_pins $name] : {}}]
  if {$mode eq "route"} {
    if {[llength $upper]} { error "r12: $name must be routed again but has wire on $upper" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $handle [join [list $name route - [join $pins " "] ""] "\t"]
    incr route_count
    continue
  }
  # Tap: the old pin nearest to the first new pin
  set new_inst [find_inst [lindex [split [lindex $pins 0] /] 0]]
  lassign [$new_inst getLocation] nx ny
  set tap ""
  set tap_distance 1e12
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$pin in $pins} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $nx) + abs($y - $ny)}]
    if {$distance < $tap_distance} {
      set tap_distance $distance
      set tap $pin
    }
  }
  if {$tap eq ""} { error "r12: $name has no old pin to tap" }
  puts $handle [join [list $name tap $tap [join $pins " "] [join $upper " "]] "\t"]
  incr tap_count
}
close $handle
puts "r12 patch: $route_count nets to route, $tap_count nets tapped"

# ------------------------------------------------------------------------------
# Spare table
# ------------------------------------------------------------------------------

# The release 1.1 table with two more columns: the use of each spare put
# to work here, and its function.
set source [open $build_dir/umon_spares.csv]
set handle [open $build_dir/r12_spares.csv w]
puts $handle "# Spare cells of umon after release 1.2, written by flow/r12_patch.tcl. Not to be edited by hand."
while {[gets $source line] >= 0} {
  if {[string match #* $line]} continue
  if {[string match name,* $line]} { puts $handle "$line,use,function"; continue }
  set name [lindex [split $line ,] 0]
  if {[dict exists $used_spares $name]} {
    puts $handle "$line,release 1.2,[dict get $used_spares $name]"
  } else {
    puts $handle "$line,,"
  }
}
close $source
close $handle
puts "r12 patch: [dict size $used_spares] spares used"

stage_finish $build_dir/8_patch.odb
write_def $build_dir/8_patch.def
exit
