# ==============================================================================
# handoff_scan.tcl
# STIL scan description of the final layout
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]

set output       $::env(HANDOFF_SCAN)
set database     $build_dir/7_final.odb
set chain_report $build_dir/reports/eco_scan_chains.rpt
if {[info exists ::env(HANDOFF_SCAN_DB)]}     { set database $::env(HANDOFF_SCAN_DB) }
if {[info exists ::env(HANDOFF_SCAN_REPORT)]} { set chain_report $::env(HANDOFF_SCAN_REPORT) }

read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Chain trace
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

# From a net, follow buffers and inverters to the next scan input, scan
# multiplexer, lockup latch or scan output. Hold repair put delay cells on
# many links, and the functional fanout of each QN is left behind at its
# first gate.
proc next_scan_stop {block net} {
  set found {}
  set frontier [list [list $net 0]]
  set seen [dict create]
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        lappend found [list port [$bterm getName] $inverted ""]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[regexp {^SDF[HL]x} $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted ""]
      } elseif {[string match AOI22* $master] && [set flop [scan_mux_flop $iterm]] ne ""} {
        lappend found [list flop $flop $inverted $inst]
      } elseif {[string match DLL* $master] && $pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        lappend found [list latch $inst $inverted ""]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend frontier [list $out $inverted] }
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend frontier [list $out [expr {!$inverted}]] }
      }
    }
  }
  if {[llength $found] != 1} {
    error "net [$net getName]: [llength $found] scan stops, expected one"
  }
  return [lindex $found 0]
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set cells {}
  set latches {}
  set link 0
  set parity 0
  while 1 {
    lassign [next_scan_stop $block $net] kind object path_inverted mux
    set link [expr {$link ^ $path_inverted}]
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} { error "chain $chain ends at $object" }
      break
    }
    if {$kind eq "latch"} {
      lappend latches [list [llength $cells] [$object getName] [[$object getMaster] getName] \
                         [clock_domain $object]]
      set net [[$object findITerm Q] getNet]
      continue
    }
    # The AOI22 of a scan multiplexer inverts into D.
    if {$mux ne ""} {
      set link [expr {!$link}]
      set mux [$mux getName]
    }
    set parity [expr {$parity ^ $link}]
    lappend cells [list [$object getName] $link $parity [clock_domain $object] [[$object getMaster] getName] $mux]

    # Every flop drives only QN, so it inverts its stored state.
    set link 1
    set net [[$object findITerm QN] getNet]
  }
  set parity [expr {$parity ^ $link}]
  dict set chains $chain cells $cells
  dict set chains $chain latches $latches
  dict set chains $chain out_inverted $parity
  puts [format "chain %d: %d cells, %d lockup latches, scan_out %s" $chain [llength $cells] \
          [llength $latches] [expr {$parity ? "inverted" : "true"}]]
}

# ------------------------------------------------------------------------------
# Agreement with the flow's chain report
# ------------------------------------------------------------------------------

set handle [open $chain_report]
gets $handle
set mismatches 0
set rows 0
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $line -> chain length core reg lockups]} {
    error "$chain_report: cannot read '$line'"
  }
  if {![dict exists $chains $chain]} { error "$chain_report: no chain $chain" }
  incr rows
  set cells [dict get $chains $chain cells]
  set traced_core [llength [lsearch -all -index 3 $cells core]]
  set traced_reg  [llength [lsearch -all -index 3 $cells reg]]
  set traced [list [llength $cells] $traced_core $traced_reg [llength [dict get $chains $chain latches]]]
  if {$traced ne [list $length $core $reg $lockups]} {
    puts "chain $chain: traced $traced, report [list $length $core $reg $lockups]"
    incr mismatches
  }
}
close $handle
if {$rows != [dict size $chains]} { error "$chain_report: $rows chains, traced [dict size $chains]" }
if {$mismatches} { error "$mismatches chains differ from $chain_report" }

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

# Flip-flops outside the chains must be the reset synchronizers or
# unconnected spares.
set chained [dict create]
dict for {chain data} $chains {
  foreach cell [dict get $data cells] { dict set chained [lindex $cell 0] 1 }
}
set outside {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  if {[dict exists $chained [$inst getName]]} continue
  set name [$inst getName]
  set known 0
  foreach pattern $sync_patterns { if {[string match $pattern $name]} { set known 1 } }
  if {$known} {
    lappend outside $name
  } elseif {[unconnected_spare $inst]} {
    lappend spare_flops $name
  } else {
    error "flip-flop $name is on no chain"
  }
}

# ------------------------------------------------------------------------------
# STIL
# ------------------------------------------------------------------------------

proc quoted {name} { return "\"[string map {\\ {}} $name]\"" }

set inputs  {}
set outputs {}
foreach bterm [lsort -dictionary -index 0 [lmap b [$block getBTerms] { list [$b getName] $b }]] {
  lassign $bterm name object
  if {[$object getSigType] in {POWER GROUND}} continue
  if {[$object getIoType] eq "OUTPUT"} { lappend outputs $name } else { lappend inputs $name }
}

set handle [open $output w]
puts $handle "STIL 1.0;"
puts $handle ""
puts $handle "// Generated by make handoff (scripts/handoff_scan.tcl) from the final layout."
puts $handle "// Do not edit."
puts $handle ""
puts $handle "Header {"
puts $handle "  Title \"umon scan chains and test protocol\";"
puts $handle "  Ann {* Generated by make handoff from the final layout *}"
puts $handle "}"
puts $handle ""

# Signals
puts $handle "Signals {"
foreach name $inputs  { puts $handle "  [quoted $name] In;" }
foreach name $outputs { puts $handle "  [quoted $name] Out;" }
puts $handle "}"
puts $handle ""

set scan_ins  [lmap chain [dict keys $chains] { quoted "scan_in\[$chain\]" }]
set scan_outs [lmap chain [dict keys $chains] { quoted "scan_out\[$chain\]" }]
puts $handle "SignalGroups {"
puts $handle "  _pi = '[join [lmap name $inputs { quoted $name }] { + }]';"
puts $handle "  _po = '[join [lmap name $outputs { quoted $name }] { + }]';"
puts $handle "  _si = '[join $scan_ins { + }]' { ScanIn; }"
puts $handle "  _so = '[join $scan_outs { + }]' { ScanOut; }"
puts $handle "}"
puts $handle ""

# Timing: one 10 ns cycle for shift and capture alike. Inputs change at
# 0 ns and clk rises at 6 ns, which gives the 4 ns input budget of the test
# constraints. Outputs launched at the previous rise are strobed at 5 ns,
# 9 ns after it.
puts $handle "Timing {"
puts $handle "  WaveformTable \"_default_WFT_\" {"
puts $handle "    Period '10ns';"
puts $handle "    Waveforms {"
puts $handle "      \"_pi\" { 01 { '0ns' D/U; } }"
puts $handle "      \"_po\" { XHTL { '0ns' X; '5ns' X/H/T/L; } }"
puts $handle "      \"clk\" { P { '0ns' D; '6ns' U; '9ns' D; } }"
puts $handle "    }"
puts $handle "  }"
puts $handle "}"
puts $handle ""

# Chains
puts $handle "ScanStructures {"
dict for {chain data} $chains {
  set cells   [dict get $data cells]
  set latches [dict get $data latches]
  puts $handle "  ScanChain \"chain$chain\" {"
  puts $handle "    ScanLength [llength $cells];"
  puts $handle "    ScanIn \"scan_in\[$chain\]\";"
  puts $handle "    ScanOut \"scan_out\[$chain\]\";"
  puts $handle "    ScanInversion [dict get $data out_inverted];"
  puts $handle "    ScanMasterClock \"clk\";"
  foreach latch $latches {
    lassign $latch position name master domain
    puts $handle "    // lockup latch $name ($master) on the $domain clock tree, after cell $position"
  }
  puts $handle "    ScanCells"
  set index 0
  foreach cell $cells {
    lassign $cell name link parity domain master mux
    set mark [expr {$link ? "! " : ""}]
    set state [expr {$parity ? "inverted" : "true"}]
    set via ""
    if {$mux ne ""} { set via ", behind scan multiplexer [string map {\\ {}} $mux]" }
    puts $handle "      $mark[quoted $name]  // [incr index] $domain $master, $state$via"
  }
  puts $handle "    ;"
  puts $handle "  }"
}
puts $handle "}"
puts $handle ""

# Setup, shift and capture
puts $handle "PatternBurst \"_burst_\" { PatList { \"_pattern_\"; } }"
puts $handle "PatternExec { PatternBurst \"_burst_\"; }"
puts $handle ""
puts $handle "Procedures {"
puts $handle "  // Shift: test_mode and scan_en high, so clk reaches every flip-flop"
puts $handle "  // through the test multiplexer and each SDFH takes SI."
puts $handle "  \"load_unload\" {"
puts $handle "    W \"_default_WFT_\";"
puts $handle "    V { \"clk\" = 0; \"test_mode\" = 1; \"scan_en\" = 1; \"core_rst_n\" = 1; \"reg_rst_n\" = 1; }"
puts $handle "    Shift { V { _si = [string repeat # [dict size $chains]]; _so = [string repeat # [dict size $chains]]; \"clk\" = P; } }"
puts $handle "  }"
puts $handle "  // Capture: test_mode high and scan_en low, one clk pulse; the register"
puts $handle "  // block stays on clk and the clock gates are held open."
puts $handle "  \"capture\" {"
puts $handle "    W \"_default_WFT_\";"
puts $handle "    F { \"test_mode\" = 1; \"scan_en\" = 0; \"core_rst_n\" = 1; \"reg_rst_n\" = 1; }"
puts $handle "    V { _pi = \\r[llength $inputs] #; _po = \\r[llength $outputs] #; }"
puts $handle "    V { \"clk\" = P; }"
puts $handle "  }"
puts $handle "}"
puts $handle ""
puts $handle "MacroDefs {"
puts $handle "  // Both resets are pulsed low and released with test_mode high, and clk"
puts $handle "  // then runs for 16 cycles, so the reset synchronizers (on no chain) and"
puts $handle "  // the reset sequencer release. Both resets stay high afterwards."
puts $handle "  \"test_setup\" {"
puts $handle "    W \"_default_WFT_\";"
puts $handle "    V { \"clk\" = 0; \"test_mode\" = 1; \"scan_en\" = 0; \"core_rst_n\" = 0; \"reg_rst_n\" = 0; }"
puts $handle "    V { \"core_rst_n\" = 1; \"reg_rst_n\" = 1; }"
puts $handle "    Loop 16 { V { \"clk\" = P; } }"
puts $handle "  }"
puts $handle "}"
puts $handle ""
puts $handle "// Flip-flops on no chain (reset synchronizers, asynchronous set and clear):"
foreach name [lsort $outside] { puts $handle "//   $name" }
if {[llength $spare_flops]} {
  puts $handle "//"
  puts $handle "// Spare flip-flops on no chain. They are placed unconnected for later"
  puts $handle "// metal-only changes, with D and CLK tied low and QN open, so they hold"
  puts $handle "// no state that a pattern sets or observes:"
  foreach name [lsort -dictionary $spare_flops] { puts $handle "//   $name" }
}
close $handle

puts "wrote $output: [dict size $chains] chains, [dict size $chained] cells, [llength $outside] flip-flops outside,\
 [llength $spare_flops] spare flip-flops outside"
