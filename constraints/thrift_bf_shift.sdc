# ------------------------------------------------------------------------------
# thrift_bf_shift.sdc  Scan shift mode of thrift_bf
# ------------------------------------------------------------------------------

set here [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Tester clock, 25 MHz on both clock ports, in phase
# ------------------------------------------------------------------------------

create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.2  [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk reg_clk}]

# Scan enable is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# Test mode drives every flip-flop's reset from its reset pin
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while the chains shift, so no reset
# path is timed in this mode. A reset during shift is not a test step.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

source $here/thrift_bf_environment.sdc
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# Scan chains, 40% of the shift clock
set_input_delay  {*}$outside -max 16.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0  [get_ports scan_in*]
set_output_delay {*}$outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0  [get_ports scan_out*]

# Stave stream, 35% of the shift clock
set stave_inputs [get_ports {stave_tvalid stave_tlast stave_tdata*}]
set_input_delay  {*}$outside -max 14.0 $stave_inputs
set_input_delay  {*}$outside -min 0.0  $stave_inputs
set_output_delay {*}$outside -max 14.0 [get_ports stave_tready]
set_output_delay {*}$outside -min 0.0  [get_ports stave_tready]

# Beam stream, 50% of the shift clock
set beam_outputs [get_ports {beam_tvalid beam_tlast beam_tdata* beam_tuser*}]
set_input_delay  {*}$outside -max 20.0 [get_ports beam_tready]
set_input_delay  {*}$outside -min 0.0  [get_ports beam_tready]
set_output_delay {*}$outside -max 20.0 $beam_outputs
set_output_delay {*}$outside -min 0.0  $beam_outputs

# ------------------------------------------------------------------------------
# reg_clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival reg_clk]

# Register port, 45% of the shift clock
set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$outside -max 18.0 $register_inputs
set_input_delay  {*}$outside -min 0.0  $register_inputs
set_output_delay {*}$outside -max 18.0 $register_outputs
set_output_delay {*}$outside -min 0.0  $register_outputs
