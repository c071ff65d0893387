# ------------------------------------------------------------------------------
# thrift_bf_ports.sdc  Functional port budgets of thrift_bf_g150
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# Stave stream, 35% of clk
set stave_inputs [get_ports {stave_tvalid stave_tlast stave_tdata*}]
set_input_delay  {*}$outside -max 2.333 $stave_inputs
set_input_delay  {*}$outside -min 0.0  $stave_inputs
set_output_delay {*}$outside -max 2.333 [get_ports stave_tready]
set_output_delay {*}$outside -min 0.0  [get_ports stave_tready]

# Beam stream, 50% of clk
set beam_outputs [get_ports {beam_tvalid beam_tlast beam_tdata* beam_tuser*}]
set_input_delay  {*}$outside -max 3.333 [get_ports beam_tready]
set_input_delay  {*}$outside -min 0.0  [get_ports beam_tready]
set_output_delay {*}$outside -max 3.333 $beam_outputs
set_output_delay {*}$outside -min 0.0  $beam_outputs

# Scan chains, 40% of clk. Case analysis blocks them in functional mode, but
# scan_out carries a functional register once the chains are stitched.
set_input_delay  {*}$outside -max 2.667 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0  [get_ports scan_in*]
set_output_delay {*}$outside -max 2.667 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0  [get_ports scan_out*]

# ------------------------------------------------------------------------------
# reg_clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival reg_clk]

# Register port, 45% of reg_clk
set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$outside -max 9.0 $register_inputs
set_input_delay  {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 9.0 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs
