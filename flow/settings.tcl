# ==============================================================================
# settings.tcl
# Flow settings by stage for umon
# ==============================================================================

set design_name    umon
set platform_dir   $::env(FLOW_HOME)/platforms/asap7
set lib_dir        $platform_dir/lib/NLDM
set lef_dir        $platform_dir/lef
set build_dir      [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/umon"}]
set num_threads    [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first threshold voltage gives flops, ties and clock buffers.
set vt_flavors     {LVT RVT SLVT}
set vt_suffix      {LVT L RVT R SLVT SL}
set primary_suffix [dict get $vt_suffix [lindex $vt_flavors 0]]

# SLVT is left to timing repair, which keeps it to the paths that need it.
set synth_vt_flavors {LVT RVT}

set stdcell_libs {}
set synth_libs   {}
foreach vt $vt_flavors {
  lappend stdcell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  if {$vt in $synth_vt_flavors} {
    lappend synth_libs {*}[lrange $stdcell_libs end-4 end]
  }
}
set flop_lib       $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_flavors 0]_SS_nldm_220123.lib

# Hold is repaired against the fast corner, with the same file set at FF.
set fast_stdcell_libs [lmap lib $stdcell_libs {string map {_SS_ _FF_} $lib}]

set macro_masters  {fakeram7_64x256 fakeregfile_128x64}
set tag_master     fakeram7_64x256
set count_master   fakeregfile_128x64
set macro_libs     {}
set macro_lefs     {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}

set tech_lef       $lef_dir/asap7_tech_1x_201209.lef
set stdcell_lefs   {}
foreach vt $vt_flavors {
  lappend stdcell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin, so flops are mapped to the QN types
# that the floorplan stage swaps to SDFH.
set clock_period_ps 1250
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set tie_hi          [list TIEHIx1_ASAP7_75t_$primary_suffix H]
set tie_lo          [list TIELOx1_ASAP7_75t_$primary_suffix L]
set abc_driver      BUFx2_ASAP7_75t_$primary_suffix
set abc_load_ff     3.898

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site_name          asap7sc7p5t
# The outline is frozen as the first synthesis sized it for 52% starting
# utilization at about 3:2, so a later netlist cannot move it.
set die_size           {313.20 211.68}
set core_size          {304.56 203.04}
set macro_field_min_h  192.0
set grid_step          2.16
set pin_table          flow/umon_pins.csv
set channel_width      35.0
set column_pair_gap    8.0
# The west strip holds little beyond the sample port registers, so it is
# kept narrow. That leaves room for the dense east strip and brings the
# port registers nearer the clock root.
set strip_ratio        {20 75}
set macro_halo         1.08
set tap_cell           TAPCELL_ASAP7_75t_$primary_suffix
set tap_distance       25

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set min_signal_layer   M2
set max_signal_layer   M7
set min_clock_layer    M4
set power_layers       {M8 M9}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density      0.62
set scan_chains        8
set lockup_cell        DLLx1_ASAP7_75t_$primary_suffix
set sync_patterns      {u_core_rst_sync.* u_reg_rst_sync.*}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set core_insertion_cap_ps 350
set reg_insertion_cap_ps  420

# The neighbours balance to the insertion figure, so the tree lands inside a
# window under each cap (plan section 8). Delay at the root of each tree
# aims at the window's middle.
set core_insertion_floor_ps 330
set reg_insertion_floor_ps  400
set core_insertion_target_ps 340
set reg_insertion_target_ps  410

# The tree stage sees placement estimates, which read the clock late. The
# port registers came out earlier on the extraction than at the tree stage
# by 40.1 ps (core) and 36.7 ps (register clock) on r11, most of it on the
# trunk (29.6 ps to its last buffer), and by 48.8 ps and 46.0 ps on r13,
# whose trees both carried root delay. The core tree has no root delay
# since r15, so it takes the middle of the two, which puts the port
# registers inside their window with either.
set clock_estimate_offset_ps {core_clk 45 reg_clk 46}
set root_delay_buffer     BUFx4_ASAP7_75t_R
set root_delay_max        16

set core_skew_cap_ps      80
set trunk_buffer          BUFx12f_ASAP7_75t_SL

# Clock wires are estimated at M6's values, which put the routed tree of r08
# within 1.3 ps of its extraction on average (M5 read 27.6 ps late). The
# builder itself keeps M5, the model its settings were found with.
set clock_rc_layer        M6
set builder_rc_layer      M5

# Leaves are balanced to a 55 ps window on the estimate, which leaves
# 25 ps of the 80 ps skew target for the spread between estimate and
# extraction (10 ps per sink on r08).
set leaf_window_ps        55
set tree_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# ------------------------------------------------------------------------------
# Timing repair after the tree
# ------------------------------------------------------------------------------

set setup_margin_ps       10
set hold_margin_ps        15
set hold_modes            {shift bist}
set slvt_share_cap_pct    32
set hold_buffer_cap_pct   10

# Paths into and out of each macro must keep 60 ps of setup slack, so
# repair sees that margin as extra uncertainty on the macro clock pins and
# on the clock pins of flops that a macro path reaches with less. A pin's
# uncertainty replaces the clock's 38 ps, so both are added.
set macro_margin_ps       60
set setup_uncertainty_ps  38
set hold_uncertainty_ps   10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_layer_adjust    {M2 0.30 M3 0.25 M4 0.25 M5 0.20 M6 0.20 M7 0.20}
set trunk_layers          M6-M7
set detail_route_threads  [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set filler_cells          {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set rcx_rules             $platform_dir/rcx_patterns.rules
set klayout_tech          $platform_dir/KLayout/asap7.lyt
set cell_gds              [lmap vt $vt_flavors {string cat $platform_dir/gds/asap7sc7p5t_28_ [dict get $vt_suffix $vt] _220121a.gds}]

# ------------------------------------------------------------------------------
# Helpers shared by the OpenROAD stages
# ------------------------------------------------------------------------------

proc load_libraries {} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach lef [concat [list $::tech_lef] $::stdcell_lefs $::macro_lefs] { read_lef $lef }
  foreach lib [concat $::stdcell_libs $::macro_libs] { read_liberty $lib }
}

# Slow and fast corners in one session, for repair after the tree. The macros
# have one view, which serves both corners.
proc load_corner_libraries {} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach lef [concat [list $::tech_lef] $::stdcell_lefs $::macro_lefs] { read_lef $lef }
  define_corners slow fast
  foreach lib [concat $::stdcell_libs $::macro_libs] { read_liberty -corner slow $lib }
  foreach lib [concat $::fast_stdcell_libs $::macro_libs] { read_liberty -corner fast $lib }
}

proc set_dont_use_cells {} {
  foreach pattern $::dont_use_cells {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} { set_dont_use $cells }
  }
}

proc set_parasitic_layers {} {
  source $::platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the grid
  # analysis, so they take the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
  set_wire_rc -clock -layer $::clock_rc_layer
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
    -clock $::min_clock_layer-$::max_signal_layer
}

# Macro margin for repair only, never in the sign-off constraints
proc set_macro_margin {} {
  set uncertainty [expr {$::setup_uncertainty_ps + $::macro_margin_ps}]
  set macros [get_cells -filter "ref_name == [join $::macro_masters { || ref_name == }]" *]
  set pins [get_pins -of_objects $macros -filter "is_clock"]
  set capture {}
  foreach macro $macros {
    foreach path [find_timing_paths -path_delay max -from $macro -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max [expr {2 * $::macro_margin_ps}]] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port]} continue
      foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_clock"] {
        dict set capture [get_full_name $pin] $pin
      }
    }
  }
  set pins [concat $pins [dict values $capture]]

  # A pin's uncertainty replaces the clock's for hold as well, so these pins
  # get the constraints' hold uncertainty back. Without it the macro paths
  # read 10 ps of hold too many (r14: 12.3 ps in the ECO, 2.3 at sign-off).
  set_clock_uncertainty -setup $uncertainty $pins
  set_clock_uncertainty -hold $::hold_uncertainty_ps $pins
  puts "macro margin: $uncertainty ps setup uncertainty on [llength $pins] clock pins"
  set ::macro_margin_pins $pins
}

proc unset_macro_margin {} {
  set_clock_uncertainty -setup $::setup_uncertainty_ps $::macro_margin_pins
}

# Worst setup and hold of the loaded mode, both corners
proc report_mode_slack {mode label} {
  puts [format "%s %s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $::stage_name $mode $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# A SPEF reader takes NAME:INDEX as a pin of the instance NAME, so a net
# that shares its name with an instance (the trunk, west branch and macro
# clock nets share their buffers' names) loses its parasitics. Such nets
# are renamed.
proc rename_clock_nets {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "nets renamed apart from instances: $renamed"
}

# First trunk buffer and the divider beside it, near the north-east clock pin
proc trunk_start {block} {
  set dbu  [$block getDefUnits]
  set pin  [[$block findBTerm clk] getBBox]
  set core [$block getCoreArea]
  return [list [expr {([$pin xMin] + [$pin xMax]) / 2 - 2 * $dbu}] [expr {[$core yMax] - 12 * $dbu}]]
}

proc divider_site {block} {
  set dbu [$block getDefUnits]
  lassign [trunk_start $block] x y
  return [list [expr {$x - 6 * $dbu}] [expr {$y - 3 * $dbu}]]
}

proc stage_start {stage} {
  set_thread_count $::num_threads
  set ::stage_name  $stage
  set ::stage_clock [clock seconds]
  file mkdir $::build_dir/reports
}

proc stage_finish {odb} {
  if {[llength [[ord::get_db_block] getGlobalConnects]]} { global_connect }
  write_db $odb
  puts "stage $::stage_name finished in [expr {[clock seconds] - $::stage_clock}] s"
}
