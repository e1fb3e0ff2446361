# ==============================================================================
# views_check.tcl
# Port timing and pins of the hand-off views, one side
# ==============================================================================

# CHECK_SIDE=view reads the abstract LEF and the early and late Liberty
# views (or a single view) as a chip top would, with four copies of the
# block. CHECK_SIDE=flat reads the block's
# netlist and extraction. Both write the same port figures to CHECK_OUT.

set side    $::env(CHECK_SIDE)
set mode    $::env(CHECK_MODE)
set corner  $::env(CHECK_CORNER)
set views   $::env(CHECK_VIEWS)
set output  $::env(CHECK_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set period  [expr {$mode eq "func" ? 1250.0 : 10000.0}]
set copies  4
set load_ff 10

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
set failures 0

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Every port is timed against the edges of clk at the block's pin, as a top
# sees them. An AXI4-Lite port is thus launched or captured at a core edge,
# and its register-clock flop lies behind the divider's delay.
set skipped {clk core_rst_n reg_rst_n test_mode scan_en}

set table {}
set handle [open $views/umon_pins.csv]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string match name,* $line] || $line eq ""} continue
  lassign [split $line ,] name edge order layer x y width height
  dict set table $name [list $edge $order $layer $x $y $width $height]
}
close $handle
set timed {}
foreach name [dict keys $table] {
  regsub {\[\d+\]$} $name {} base
  if {$base ni $skipped} { lappend timed $name }
}

# Each port switches at its clock's edge and sees the same load outside.
proc constrain_port {port name} {
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock core_clk $port
  } else {
    set_output_delay 0 -clock core_clk $port
    set_load $::load_ff $port
  }
}

# ------------------------------------------------------------------------------
# View side
# ------------------------------------------------------------------------------

if {$side eq "view"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $views/umon.lef

  # A pair of views is read as the integration notes tell a top to, the
  # early one for hold and the late one for setup. A single view, as in
  # release 1.0, serves both.
  set base $views/umon_${mode}_[string tolower $corner]
  if {[file exists ${base}_late.lib] && [file exists ${base}_early.lib]} {
    read_liberty -max ${base}_late.lib
    read_liberty -min ${base}_early.lib
    set library_file ${base}_late.lib
    set library_name umon_${mode}_[string tolower $corner]_late
    puts "views: read ${base}_late.lib for setup and ${base}_early.lib for hold"
  } else {
    read_liberty ${base}.lib
    set library_file ${base}.lib
    set library_name umon_${mode}_[string tolower $corner]
    puts "views: read ${base}.lib for setup and hold"
  }
  set master [[ord::get_db] findMaster umon]
  if {$master eq "NULL"} { error "umon.lef defines no umon" }

  # Pins against the table
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set lef_order {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { dict set layers [[$box getTechLayer] getName] 1 }
      }
      if {[lsort [dict keys $layers]] ne {M8 M9}} { fail "pin $name: supply layers [dict keys $layers], not M8 and M9" }
      continue
    }
    lappend lef_order $name
    if {![dict exists $table $name]} { fail "pin $name: not in the pin table"; continue }
    lassign [dict get $table $name] edge order layer x y pin_width pin_height
    set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {[llength $boxes] != 1} { fail "pin $name: [llength $boxes] shapes"; continue }
    set box [lindex $boxes 0]
    set got_layer [[$box getTechLayer] getName]
    set got_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set got_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set got_w [expr {double([$box xMax] - [$box xMin]) / $dbu}]
    set got_h [expr {double([$box yMax] - [$box yMin]) / $dbu}]
    if {$got_layer ne $layer} { fail "pin $name: layer $got_layer, table $layer" }
    foreach {what got want} [list x $got_x $x y $got_y $y width $got_w $pin_width height $got_h $pin_height] {
      if {abs($got - $want) > 0.0015} { fail "pin $name: $what [format %.3f $got] um, table $want um" }
    }
    set got_edge [switch -- $edge {
      west  { expr {[$box xMin] == 0 ? "west" : "off"} }
      east  { expr {abs([$box xMax] / double($dbu) - $width) < 0.0015 ? "east" : "off"} }
      south { expr {[$box yMin] == 0 ? "south" : "off"} }
      north { expr {abs([$box yMax] / double($dbu) - $height) < 0.0015 ? "north" : "off"} }
      default { string cat off }
    }]
    if {$got_edge ne $edge} { fail "pin $name: not on the $edge edge" }

    # Direction against the Liberty view
    set lib_pin [get_lib_pins -quiet $library_name/umon/$name]
    if {![llength $lib_pin]} { fail "pin $name: not in $library_file"; continue }
    set lib_direction [get_property $lib_pin direction]
    set lef_direction [string tolower [$mterm getIoType]]
    if {$lef_direction ne $lib_direction} { fail "pin $name: LEF $lef_direction, Liberty $lib_direction" }
  }
  # Order as written in the file
  set handle [open $views/umon.lef]
  set file_order [lsearch -all -inline -not -regexp \
    [regexp -all -inline -line {^  PIN (\S+)$} [read $handle]] {^(  PIN .*|VDD|VSS)$}]
  close $handle
  set table_order [dict keys $table]
  if {$file_order ne $table_order} {
    fail "pin order of umon.lef differs from the table"
  }
  foreach name $table_order {
    if {[lsearch -exact $lef_order $name] < 0} { fail "pin $name: in the table, not in umon.lef" }
  }
  puts "pins: [llength $lef_order] checked against the table, $failures failures"

  # Four copies in a test top. Every bit of every copy goes to a port of
  # its own, and clk is shared.
  set netlist [file rootname $output].v
  set buses {}
  foreach name $table_order {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
    } else {
      dict set buses $name {}
    }
  }
  set handle [open $netlist w]
  set ports {clk}
  set declarations {"  input clk;"}
  set instances {}
  for {set copy 0} {$copy < $copies} {incr copy} {
    set connections {}
    dict for {base indices} $buses {
      set sample [expr {[llength $indices] ? "$base\[[lindex $indices 0]\]" : $base}]
      set direction [$master findMTerm $sample]
      set direction [string tolower [$direction getIoType]]
      if {$base eq "clk"} { lappend connections ".clk(clk)"; continue }
      set top u${copy}_$base
      lappend ports $top
      if {[llength $indices]} {
        set msb [tcl::mathfunc::max {*}$indices]
        set lsb [tcl::mathfunc::min {*}$indices]
        lappend declarations "  $direction \[$msb:$lsb\] $top;"
      } else {
        lappend declarations "  $direction $top;"
      }
      lappend connections ".$base\($top\)"
    }
    lappend instances "  umon u$copy ([join $connections {, }]);"
  }
  puts $handle "module umon_top ([join $ports {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle [join $instances "\n"]
  puts $handle "endmodule"
  close $handle
  read_verilog $netlist
  link_design umon_top
  set placed [llength [get_cells -filter "ref_name == umon" *]]
  if {$placed != $copies} { fail "$placed copies of umon linked, not $copies" }

  # Top constraints: ideal clocks at the shared port, zero budgets outside
  # Propagated, as at a routed top: with an ideal clock, OpenSTA puts the
  # arrival at the block's registers and subtracts the view's clock tree
  # path from its pin.
  create_clock -name core_clk -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
  for {set copy 0} {$copy < $copies} {incr copy} {
    foreach name $timed { constrain_port [get_ports u${copy}_$name] $name }
  }

  # The top's own derates, and the rule that the views state: their arcs
  # carry the block's derates, so the top sets 1.0 on the block's cells.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
  set blocks [get_cells -filter "ref_name == umon" *]
  foreach type {-cell_delay -cell_check} {
    set_timing_derate -early 1.0 $type $blocks
    set_timing_derate -late  1.0 $type $blocks
  }
} else {

  # ----------------------------------------------------------------------------
  # Flat side
  # ----------------------------------------------------------------------------

  set lib_dir $platform_dir/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
      if {[regexp {_(AO|INVBUF|OA|SIMPLE|SEQ)_} $file]} { read_liberty $file }
    }
  }
  foreach master {fakeram7_64x256 fakeregfile_128x64} { read_liberty $lib_dir/$master.lib }
  read_verilog $::env(CHECK_NETLIST)
  link_design umon
  read_spef $::env(CHECK_SPEF)

  # The mode's hand-off SDC for clocks, case analysis, exceptions and the
  # block's derates. Port budgets, drivers, loads and uncertainty are the
  # top's, so they are left out here as in the view.
  set handle [open $views/umon_$mode.sdc]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set kept [file rootname $output].sdc
  set handle [open $kept w]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_load|set_clock_uncertainty)\M} $line]} continue
    puts $handle $line
  }
  close $handle
  read_sdc $kept
  set_propagated_clock [all_clocks]
  foreach name $timed { constrain_port [get_ports $name] $name }
}

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------

# Worst slack of the paths from an input or to an output that switch the
# port in one direction; none where no path exists, as at the unread
# address bits.
proc port_slack {port direction side rf} {
  set from_to [expr {$direction eq "input" ? "-${rf}_from" : "-${rf}_to"}]
  set path [find_timing_paths $from_to $port -path_delay $side]
  if {![llength $path]} { return none }
  return [get_property $path slack]
}

# For an input, setup is the period less the worst setup slack and hold the
# negative hold slack, with the port switching at the clock edge. For an
# output, the clock-to-output delay is the period less the setup slack
# (latest) and the hold slack (earliest). Rising and falling ports are
# judged apart, and each copy is read in turn.
set handle [open $output w]
set prefixes {""}
if {$side eq "view"} {
  set prefixes {}
  for {set copy 0} {$copy < $copies} {incr copy} { lappend prefixes u${copy}_ }
}
foreach prefix $prefixes {
  foreach name $timed {
    set port [get_ports $prefix$name]
    set direction [get_property $port direction]
    set copy [expr {$prefix eq "" ? "flat" : [string trimright $prefix _]}]
    foreach rf {rise fall} {
      set setup [port_slack $port $direction max $rf]
      set hold  [port_slack $port $direction min $rf]
      if {$setup ne "none"} { set setup [expr {$period - $setup}] }
      if {$direction eq "input"} {
        set figures [list setup $setup hold [expr {$hold eq "none" ? "none" : -$hold}]]
      } else {
        set figures [list latest $setup earliest $hold]
      }
      foreach {kind value} $figures { puts $handle "$copy $name $rf $kind $value" }
    }
  }
}
close $handle
puts "wrote $output"
if {$failures} {
  puts "views check ($side $mode $corner): $failures failures"
  exit 1
}
exit 0
