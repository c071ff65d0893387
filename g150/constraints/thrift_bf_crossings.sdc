# ------------------------------------------------------------------------------
# thrift_bf_crossings.sdc  Clock crossings and asynchronous resets of thrift_bf_g150
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Into clk
# ------------------------------------------------------------------------------

# Request synchronizer
set request       [get_cells u_reg_port.request_q*]
set request_first [get_pins u_reg_port.u_request_sync.first_stage*/D]
# The request level is asynchronous to clk and enters a two-flop synchronizer.
# Its wire is held to one clk period, so that the synchronizer keeps its
# settling time.
set_max_delay 6.667 -ignore_clock_latency -from $request -to $request_first
# The request level is asynchronous to clk, so a hold check has no meaning
set_false_path -hold -from $request -to $request_first

# Access copy
set held_access [get_cells {u_reg_port.address_q* u_reg_port.write_q* u_reg_port.data_q*}]
set access_copy [get_pins u_reg_port.access_*/D]
# Address, data and write flag are held while the request is high, and the
# compute side copies them on the synchronized request, at least two clk cycles
# later. The bound of one clk period keeps them well inside that window.
set_max_delay 6.667 -ignore_clock_latency -from $held_access -to $access_copy
# The held access is stable whenever the copy loads, so it has no hold check
set_false_path -hold -from $held_access -to $access_copy

# ------------------------------------------------------------------------------
# Into reg_clk
# ------------------------------------------------------------------------------

# Acknowledge synchronizer
set acknowledge       [get_cells u_reg_port.ack_level_q*]
set acknowledge_first [get_pins u_reg_port.u_ack_sync.first_stage*/D]
# The acknowledge level is asynchronous to reg_clk and enters a two-flop
# synchronizer. Its wire is held to one clk period, well inside a reg_clk cycle.
set_max_delay 6.667 -ignore_clock_latency -from $acknowledge -to $acknowledge_first
# The acknowledge level is asynchronous to reg_clk, so a hold check has no meaning
set_false_path -hold -from $acknowledge -to $acknowledge_first

# Read data
set read_data    [get_cells u_reg_port.read_data_q*]
set read_capture [get_pins u_reg_port.reg_rdata*/D]
# read_data_q loads at the clk edge that raises the acknowledge level, and
# reg_rdata loads on the synchronized acknowledge, at least two reg_clk cycles
# later. The bound of one clk period keeps them well inside that window.
set_max_delay 6.667 -ignore_clock_latency -from $read_data -to $read_capture
# The read data are stable whenever reg_rdata loads, so they have no hold check
set_false_path -hold -from $read_data -to $read_capture

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set resets [get_ports {rst_n reg_rst_n}]
# rst_n and reg_rst_n are asserted asynchronously and released through the
# two reset synchronizers. Their wires are held to one clk period.
set_max_delay 6.667 -ignore_clock_latency -from $resets
# The resets are asynchronous to both clocks, so they have no removal check
set_false_path -hold -from $resets
