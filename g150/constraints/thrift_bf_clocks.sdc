# ------------------------------------------------------------------------------
# thrift_bf_clocks.sdc  Functional clocks of thrift_bf_g150
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# clk, 150 MHz
# ------------------------------------------------------------------------------

create_clock -name clk -period 6.667 [get_ports clk]
set_clock_uncertainty -setup 0.200 [get_clocks clk]
set_clock_uncertainty -hold  0.05  [get_clocks clk]

# ------------------------------------------------------------------------------
# reg_clk, 50 MHz, asynchronous to clk
# ------------------------------------------------------------------------------

create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6  [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks reg_clk]
