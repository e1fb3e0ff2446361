# ==============================================================================
# check_sdc.tcl
# One mode's constraints on a placed database
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
stage_start check_sdc_$::env(CHECK_MODE)

load_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Any warning while reading means a name matched nothing or a command was
# dropped, and check_setup must come back empty.
set sdc constraints/${design_name}_$::env(CHECK_MODE).sdc
if {![file exists $sdc]} { error "no constraints for mode $::env(CHECK_MODE)" }
sta::redirect_string_begin
read_sdc $sdc
set read_text [sta::redirect_string_end]
foreach line [split $read_text "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} { fail "$sdc: $line" }
}

# With test_mode held at 1 on a clock gate's SE pin, OpenSTA passes no edge
# through the gate. In shift and capture the gates are open, so the value is
# held on every other load of test_mode and the SE pins are left free, as
# the ECO rounds and sign-off time them.
proc test_mode_loads {} {
  set loads {}
  set pending [list [[$::block findBTerm test_mode] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {![string match ICG* $master]} {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $loads
}

if {$::env(CHECK_MODE) in {shift capture}} {
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_pins [test_mode_loads]]
}

set_parasitic_layers
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set setup_text [string trim [sta::redirect_string_end]]

# Flops behind a clock gate whose SE is held high, and the scan inputs that
# they feed, would read as unconstrained although sign-off times them. With
# the SE pins free none is expected; any found are counted apart, and
# anything else fails.
proc gated_flop {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set flops_by_name {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    dict set flops_by_name [string map {\\ ""} [$inst getName]] $inst
  }
}

set gated_endpoints 0
set section ""
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} { set section unconstrained; continue }
  if {[regexp {^Warning} $line]} { set section other; fail "check_setup: $line"; continue }
  set pin_name [string trim $line]
  if {$pin_name eq ""} continue
  if {$section eq "unconstrained" && $::env(CHECK_MODE) in {shift capture}} {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set pin [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
    if {[dict exists $flops_by_name $inst_name]} {
      set inst [dict get $flops_by_name $inst_name]
      set source [expr {$pin eq "SI" ? [scan_source [$inst findITerm SI]] : ""}]
      if {[gated_flop $inst] || ($source ne "" && [regexp {^SDF} [[$source getMaster] getName]] && [gated_flop $source])} {
        incr gated_endpoints
        continue
      }
    }
  }
  fail "check_setup: $line"
}
if {$gated_endpoints} { puts "note: $gated_endpoints endpoints behind clock gates held open in $::env(CHECK_MODE) mode" }

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  puts "check_sdc $::env(CHECK_MODE): [llength $failures] failures"
  exit 1
}
puts "check_sdc $::env(CHECK_MODE): pass"
