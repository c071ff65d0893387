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
