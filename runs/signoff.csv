name,figure,value
thrift_bf,bench_frame_cycles,1048
thrift_bf,cell_area_um2,631901
thrift_bf,core_area_um2,2.25895e+06
thrift_bf,die_area_um2,2.31196e+06
thrift_bf,excepted_endpoints,144
thrift_bf,exceptions,19
thrift_bf,hold_slack_ns,0.117601
thrift_bf,max_delays_ns,8.51
thrift_bf,period_ns,8.51
thrift_bf,power_mw,40.0809
thrift_bf,setup_slack_ns,1.21399
thrift_bf,synth_cells,27639
thrift_bf,timed_endpoints,24400
thrift_bf,wire_length_um,1.8161e+06
thrift_bf_eco,bench_frame_cycles,1048
thrift_bf_eco,cell_area_um2,631901
thrift_bf_eco,core_area_um2,2.25895e+06
thrift_bf_eco,die_area_um2,2.31196e+06
thrift_bf_eco,excepted_endpoints,144
thrift_bf_eco,exceptions,19
thrift_bf_eco,hold_slack_ns,0.117601
thrift_bf_eco,max_delays_ns,8.51
thrift_bf_eco,period_ns,8.51
thrift_bf_eco,power_mw,40.0879
thrift_bf_eco,setup_slack_ns,1.21399
thrift_bf_eco,synth_cells,27642
thrift_bf_eco,timed_endpoints,24404
thrift_bf_eco,wire_length_um,1.818e+06
thrift_bf_g150,bench_frame_cycles,1048
thrift_bf_g150,cell_area_um2,632132
thrift_bf_g150,core_area_um2,2.25895e+06
thrift_bf_g150,die_area_um2,2.31196e+06
thrift_bf_g150,excepted_endpoints,144
thrift_bf_g150,exceptions,19
thrift_bf_g150,hold_slack_ns,0.118269
thrift_bf_g150,max_delays_ns,6.667
thrift_bf_g150,period_ns,6.667
thrift_bf_g150,power_mw,51.5664
thrift_bf_g150,setup_slack_ns,0.117286
thrift_bf_g150,synth_cells,28283
thrift_bf_g150,timed_endpoints,24592
thrift_bf_g150,wire_length_um,1.77176e+06
thrift_bf_h64,bench_frame_cycles,1048
thrift_bf_h64,cell_area_um2,633452
thrift_bf_h64,core_area_um2,2.63255e+06
thrift_bf_h64,die_area_um2,2.68975e+06
thrift_bf_h64,excepted_endpoints,146
thrift_bf_h64,exceptions,19
thrift_bf_h64,hold_slack_ns,0.118473
thrift_bf_h64,max_delays_ns,8.51
thrift_bf_h64,period_ns,8.51
thrift_bf_h64,power_mw,46.3735
thrift_bf_h64,setup_slack_ns,0.431296
thrift_bf_h64,synth_cells,27756
thrift_bf_h64,timed_endpoints,24782
thrift_bf_h64,wire_length_um,1.74731e+06
thrift_bf_l4,bench_frame_cycles,2072
thrift_bf_l4,cell_area_um2,485666
thrift_bf_l4,core_area_um2,1.87433e+06
thrift_bf_l4,die_area_um2,1.92265e+06
thrift_bf_l4,excepted_endpoints,144
thrift_bf_l4,exceptions,19
thrift_bf_l4,hold_slack_ns,0.109452
thrift_bf_l4,max_delays_ns,8.51
thrift_bf_l4,period_ns,8.51
thrift_bf_l4,power_mw,20.3529
thrift_bf_l4,setup_slack_ns,1.31486
thrift_bf_l4,synth_cells,17901
thrift_bf_l4,timed_endpoints,21205
thrift_bf_l4,wire_length_um,1.35494e+06
thrift_bf_u65,bench_frame_cycles,1048
thrift_bf_u65,cell_area_um2,623649
thrift_bf_u65,core_area_um2,1.7457e+06
thrift_bf_u65,die_area_um2,1.79234e+06
thrift_bf_u65,excepted_endpoints,144
thrift_bf_u65,exceptions,19
thrift_bf_u65,hold_slack_ns,0.11798
thrift_bf_u65,max_delays_ns,8.51
thrift_bf_u65,period_ns,8.51
thrift_bf_u65,power_mw,39.7488
thrift_bf_u65,setup_slack_ns,1.15501
thrift_bf_u65,synth_cells,27642
thrift_bf_u65,timed_endpoints,24404
thrift_bf_u65,wire_length_um,1.67878e+06
