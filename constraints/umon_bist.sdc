# ==============================================================================
# umon_bist.sdc
# Memory BIST mode constraints for umon
# ==============================================================================

set umon_mode        bist
set core_period      1250
set umon_sdc_dir     [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Memory test runs at speed in functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Collars in test position: bist_mode is held high for the whole run, so
# every macro sees the controller's address, data and enables. The flop has
# only an inverted output, so its QN is held low.
set_case_analysis 0 [get_pins u_bist.bist_mode_reg/QN]

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports clk]

# ------------------------------------------------------------------------------
# Register clock
# ------------------------------------------------------------------------------

# The core clock gated on every other edge: it rises with the core clock
# and falls half a core cycle later. It is defined on the buffer after the
# clock gate, because the tree builder starts the register tree there.
create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clk_div.u_reg_clk_buf/Y]

source $umon_sdc_dir/umon_common.sdc
