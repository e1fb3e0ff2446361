# ==============================================================================
# umon_common.sdc
# Margins, derates, port budgets and resets for every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Uncertainty
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry 10% each way on their
# delays and 10% more on their setup checks.
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_check [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

set test_inputs    [get_ports {test_mode scan_en scan_in* bist_start}]
set test_outputs   [get_ports {scan_out* bist_done bist_pass}]
set sample_inputs  [get_ports {smp0_valid smp0_class* smp0_addr* smp1_valid smp1_class* smp1_addr*}]
set sample_outputs [get_ports {smp0_ready smp1_ready}]
set mask_outputs   [get_ports way_mask*]
set axi_inputs     [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
                               axi_arvalid axi_araddr* axi_rready}]
set axi_outputs    [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid
                               axi_rdata* axi_rresp*}]
set phase_output   [get_ports axi_phase]
set reset_inputs   [get_ports {core_rst_n reg_rst_n}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set test_budget [expr {0.4 * $core_period}]
set_input_delay  {*}$core_outside -max $test_budget $test_inputs
set_input_delay  {*}$core_outside -min 0            $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0            $test_outputs

# Scan shift and capture run at 100 MHz with every interface idle, so in
# those modes the functional ports take the test pins' 40% as well.
if {$umon_mode in {shift capture}} {
  set shift_inputs  [concat $sample_inputs $axi_inputs]
  set shift_outputs [concat $sample_outputs $mask_outputs $axi_outputs $phase_output]
  set_input_delay  {*}$core_outside -max $test_budget $shift_inputs
  set_input_delay  {*}$core_outside -min 0            $shift_inputs
  set_output_delay {*}$core_outside -max $test_budget $shift_outputs
  set_output_delay {*}$core_outside -min 0            $shift_outputs
} else {

  # ----------------------------------------------------------------------------
  # Sample ports, west edge
  # ----------------------------------------------------------------------------

  set_input_delay  {*}$core_outside -max 625 $sample_inputs
  set_input_delay  {*}$core_outside -min 0   $sample_inputs
  set_output_delay {*}$core_outside -max 625 $sample_outputs
  set_output_delay {*}$core_outside -min 0   $sample_outputs

  # ----------------------------------------------------------------------------
  # Way masks, east edge
  # ----------------------------------------------------------------------------

  set_output_delay {*}$core_outside -max 560 $mask_outputs
  set_output_delay {*}$core_outside -min 0   $mask_outputs

  # ----------------------------------------------------------------------------
  # AXI4-Lite, south edge
  # ----------------------------------------------------------------------------

  set axi_outside [at_mean_arrival reg_clk]
  set_input_delay  {*}$axi_outside -max 1000 $axi_inputs
  set_input_delay  {*}$axi_outside -min 0    $axi_inputs
  set_output_delay {*}$axi_outside -max 1000 $axi_outputs
  set_output_delay {*}$axi_outside -min 0    $axi_outputs

  # The phase output is timed on the core clock against the AXI4-Lite budget.
  set_output_delay {*}$core_outside -max 1000 $phase_output
  set_output_delay {*}$core_outside -min 0    $phase_output
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are asserted asynchronously at the synchronizers and released
# through them, so the path from the pin is bounded to one core period and
# has no hold check.
set_input_delay {*}$core_outside 0 $reset_inputs
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
