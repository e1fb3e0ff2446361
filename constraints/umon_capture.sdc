# ==============================================================================
# umon_capture.sdc
# Scan capture mode constraints for umon
# ==============================================================================

set umon_mode        capture
set core_period      10000
set umon_sdc_dir     [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Stuck-at capture: the test mux passes clk to the register domain and the
# clock gates are held open, so one clock reaches every flip-flop, and the
# scan enable selects the functional inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports clk]

source $umon_sdc_dir/umon_common.sdc
