# ------------------------------------------------------------------------------
# thrift_bf_environment.sdc  Port drivers, loads and derates of thrift_bf
# ------------------------------------------------------------------------------

# Drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Loads in pF
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports beam_t* -filter "direction == output"]

# On-chip variation, 5% on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
