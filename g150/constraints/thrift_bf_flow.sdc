# ------------------------------------------------------------------------------
# thrift_bf_flow.sdc  Layout constraints of thrift_bf_g150, scan controls free
# ------------------------------------------------------------------------------

set here [file dirname [file normalize [info script]]]

# The functional constraints without their case analysis, so that the layout
# times and repairs the shift paths and the scan enable too
source $here/thrift_bf_clocks.sdc
source $here/thrift_bf_environment.sdc
source $here/thrift_bf_ports.sdc
source $here/thrift_bf_crossings.sdc

# ------------------------------------------------------------------------------
# Scan controls
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# Scan enable, 40% of clk
set_input_delay {*}$outside -max 2.667 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0  [get_ports scan_en]
# clk and reg_clk have no common period, so scan_en is held to one clk period
# on its way into reg_clk as well, as a static control
set_max_delay 6.667 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
# A static control has no hold check into reg_clk
set_false_path -hold -from [get_ports scan_en] -to [get_clocks reg_clk]

# test_mode is static in each of sign-off's modes, which hold it by case
# analysis. Its wire is held to one clk period, so that the layout buffers it.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports test_mode]
# A static control has no hold check
set_false_path -hold -from [get_ports test_mode]
