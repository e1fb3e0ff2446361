# ==============================================================================
# scan_shift.tcl
# Netlist of a database for the scan shift simulation
# ==============================================================================

set_thread_count 4
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Deliberate cut
# ------------------------------------------------------------------------------

# The next scan input or lockup latch on a net, also behind the input,
# hold and repair buffers and inverters that the flow puts in a chain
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
