# ==============================================================================
# scan_shift.tcl
# Netlist of a database for the scan shift simulation
# ==============================================================================

set_thread_count 4
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan multiplexers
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

# Chain input of the first scan multiplexer
proc first_scan_mux {block} {
  foreach inst [$block getInsts] {
    if {![string match AOI22* [[$inst getMaster] getName]]} continue
    foreach pin {A1 A2 B1 B2} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL" && [scan_mux_flop $iterm] ne ""} { return $iterm }
    }
  }
  error "no scan multiplexer in the design"
}

# ------------------------------------------------------------------------------
# Deliberate cut
# ------------------------------------------------------------------------------

# The next scan input or lockup latch on a net, also behind the input,
# hold and repair buffers and inverters that the flow puts in a chain. A
# scan multiplexer's chain input counts as the scan input of its flop.
proc next_scan_pin {start} {
  set found {}
  set nets [list $start]
  for {set depth 0} {$depth < 16 && [llength $nets] && ![llength $found]} {incr depth} {
    set following {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} { lappend found $iterm }
        if {[string match DLL* $master] && $pin eq "D"} { lappend found $iterm }
        if {[string match AOI22* $master] && [scan_mux_flop $iterm] ne ""} { lappend found $iterm }
        if {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
          set output [[$iterm getInst] findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend following [$output getNet] }
        }
      }
    }
    set nets $following
  }
  if {[llength $found] > 1} { error "[$start getName] reaches [llength $found] scan inputs" }
  return [lindex $found 0]
}

# SCAN_CUT=chain:position leaves the scan input of that flop open, counted
# from scan_in, so the check can be seen to fail on a broken chain. The
# database on disk is not changed.
if {[info exists ::env(SCAN_CUT)] && $::env(SCAN_CUT) ne ""} {
  if {![regexp {^(\d+):(\d+)$} $::env(SCAN_CUT) -> chain position] || $position < 1} {
    error "SCAN_CUT must be chain:position, not $::env(SCAN_CUT)"
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set target ""
  for {set step 1} {$step <= $position} {incr step} {
    set next [next_scan_pin $net]
    if {$next eq ""} { error "chain $chain ends before position $position" }
    set inst [$next getInst]
    if {[string match AOI22* [[$inst getMaster] getName]]} {
      set inst [scan_mux_flop $next]
    }
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Q] getNet]
      incr step -1
      continue
    }
    set target $next
    set net [[$inst findITerm QN] getNet]
  }
  puts "cut: scan input of [[$target getInst] getName] (chain $chain, flop $position) left open"
  $target disconnect
}

# SCAN_CUT_MUX=1 moves the chain input of the first scan multiplexer to a
# new tie-low cell, so the check can be seen to fail on a multiplexer hop.
if {[info exists ::env(SCAN_CUT_MUX)] && $::env(SCAN_CUT_MUX) ne ""} {
  set target [first_scan_mux $block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_cut_mux_tie]
  set low [odb::dbNet_create $block scan_cut_mux_low]
  [$tie findITerm L] connect $low
  set chain_net [[$target getNet] getName]
  # Spare cells are marked dont_touch, which only this session clears.
  [$target getInst] setDoNotTouch 0
  $target disconnect
  $target connect $low
  puts "cut: chain input [[$target getInst] getName]/[[$target getMTerm] getName] ($chain_net) of the scan multiplexer\
 of [[scan_mux_flop $target] getName] tied low"
}

# ------------------------------------------------------------------------------
# Deliberate capture fault
# ------------------------------------------------------------------------------

# SCAN_BREAK=instance ties the functional input of that flop low through a
# new tie cell, so the capture test can be seen to fail. Shift is not
# affected. The database escapes brackets inside a name, the netlist does
# not, so either spelling is accepted.
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
  set inst [$block findInst $::env(SCAN_BREAK)]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $::env(SCAN_BREAK)]]
  }
  if {$inst eq "NULL"} { error "no instance $::env(SCAN_BREAK)" }
  if {![string match SDF* [[$inst getMaster] getName]]} { error "$::env(SCAN_BREAK) is not a scan flop" }
  set data [$inst findITerm D]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_break_tie]
  set low [odb::dbNet_create $block scan_break_low]
  [$tie findITerm L] connect $low
  $data disconnect
  $data connect $low
  puts "break: functional input of $::env(SCAN_BREAK) tied low"
}

# SCAN_BREAK_MUX=1 moves the functional input of the first scan multiplexer
# onto its chain input, so the flop captures the chain in both modes. Shift
# and the trace are not affected, and the capture test must fail.
if {[info exists ::env(SCAN_BREAK_MUX)] && $::env(SCAN_BREAK_MUX) ne ""} {
  set chain_input [first_scan_mux $block]
  set mux [$chain_input getInst]
  set pin [[$chain_input getMTerm] getName]
  set enable [[$mux findITerm [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin]] getNet]
  set functional {}
  foreach other [expr {[string match A* $pin] ? {B1 B2} : {A1 A2}}] {
    set driver [[[$mux findITerm $other] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]
        && [[[[$driver getInst] findITerm A] getNet] getName] eq [$enable getName]} continue
    lappend functional [$mux findITerm $other]
  }
  if {[llength $functional] != 1} { error "no single functional input on [$mux getName]" }
  set functional [lindex $functional 0]
  set chain_net [$chain_input getNet]
  set function_net [[$functional getNet] getName]
  $mux setDoNotTouch 0
  $functional disconnect
  $functional connect $chain_net
  puts "break: functional input [$mux getName]/[[$functional getMTerm] getName] ($function_net) of the scan\
 multiplexer of [[scan_mux_flop $chain_input] getName] moved to its chain input ([$chain_net getName])"
}

# ------------------------------------------------------------------------------
# Deliberate flop on no chain
# ------------------------------------------------------------------------------

# SCAN_OFF_CHAIN=name adds a plain flop of that name on the data and clock
# nets of the first scan flop and on no chain, so the check can be seen to
# fail on a functional flop outside the chains. A spare_* name must fail
# as well, since the flop is not an unconnected spare.
if {[info exists ::env(SCAN_OFF_CHAIN)] && $::env(SCAN_OFF_CHAIN) ne ""} {
  set model ""
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { set model $inst; break }
  }
  if {$model eq ""} { error "no scan flop to copy" }
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $::env(SCAN_OFF_CHAIN)]
  if {$flop eq "NULL"} { error "cannot add $::env(SCAN_OFF_CHAIN)" }
  [$flop findITerm D] connect [[$model findITerm D] getNet]
  [$flop findITerm CLK] connect [[$model findITerm CLK] getNet]
  puts "off chain: $::env(SCAN_OFF_CHAIN) added beside [$model getName]"
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Verilog keeps nets and instances in one name space, while the database
# does not (the clock tree stage names a buffer and its output net alike).
# Such nets are renamed in this session only.
set instance_names [dict create]
foreach inst [$block getInsts] { dict set instance_names [$inst getName] 1 }
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $instance_names $name]} continue
  if {[$block findNet ${name}_net] ne "NULL"} { error "cannot rename net $name" }
  $net rename ${name}_net
  incr renamed
}
if {$renamed} { puts "renamed $renamed nets that share an instance's name" }

write_verilog $::env(SCAN_NETLIST)
puts "netlist written: $::env(SCAN_NETLIST)"
