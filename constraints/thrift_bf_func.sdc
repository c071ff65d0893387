# ------------------------------------------------------------------------------
# thrift_bf_func.sdc  Functional mode of thrift_bf
# ------------------------------------------------------------------------------

set here [file dirname [file normalize [info script]]]

source $here/thrift_bf_clocks.sdc

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# The resets pass through their synchronizers in functional mode
set_case_analysis 0 [get_ports test_mode]

source $here/thrift_bf_environment.sdc
source $here/thrift_bf_ports.sdc
source $here/thrift_bf_crossings.sdc

# ------------------------------------------------------------------------------
# Scan hops between the clocks
# ------------------------------------------------------------------------------

# A chain passes from one clock to the other once. With scan_en low such a hop
# carries no data, but the timer still sees a crossing into the scan data pin,
# so it keeps the bound of one clk period like the other crossings. The netlist
# has scan data pins only after the layout's scan swap.
set scan_data [get_pins -quiet */SCD]
if {[llength $scan_data] > 0} {
  # Scan hop from clk into reg_clk, bounded as a crossing
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -through $scan_data -to [get_clocks reg_clk]
  # The hop is asynchronous in functional mode, so it has no hold check
  set_false_path -hold -from [get_clocks clk] -through $scan_data -to [get_clocks reg_clk]
  # Scan hop from reg_clk into clk, bounded as a crossing
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks reg_clk] -through $scan_data -to [get_clocks clk]
  # The hop is asynchronous in functional mode, so it has no hold check
  set_false_path -hold -from [get_clocks reg_clk] -through $scan_data -to [get_clocks clk]
}
