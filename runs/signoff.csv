name,figure,value
thrift_bf,bench_frame_cycles,1048
thrift_bf,cell_area_um2,626970
thrift_bf,core_area_um2,2.25895e+06
thrift_bf,die_area_um2,2.31196e+06
thrift_bf,excepted_endpoints,144
thrift_bf,exceptions,19
thrift_bf,hold_slack_ns,0.114924
thrift_bf,max_delays_ns,8.51
thrift_bf,period_ns,8.51
thrift_bf,power_mw,40.1117
thrift_bf,setup_slack_ns,0.905195
thrift_bf,synth_cells,27620
thrift_bf,timed_endpoints,24395
thrift_bf,wire_length_um,1.79455e+06
thrift_bf_eco,bench_frame_cycles,1048
thrift_bf_eco,cell_area_um2,626970
thrift_bf_eco,core_area_um2,2.25895e+06
thrift_bf_eco,die_area_um2,2.31196e+06
thrift_bf_eco,excepted_endpoints,144
thrift_bf_eco,exceptions,19
thrift_bf_eco,hold_slack_ns,0.114556
thrift_bf_eco,max_delays_ns,8.51
thrift_bf_eco,period_ns,8.51
thrift_bf_eco,power_mw,40.119
thrift_bf_eco,setup_slack_ns,0.905238
thrift_bf_eco,synth_cells,27648
thrift_bf_eco,timed_endpoints,24399
thrift_bf_eco,wire_length_um,1.7968e+06
thrift_bf_g150,bench_frame_cycles,1048
thrift_bf_g150,cell_area_um2,637974
thrift_bf_g150,core_area_um2,2.25895e+06
thrift_bf_g150,die_area_um2,2.31196e+06
thrift_bf_g150,excepted_endpoints,144
thrift_bf_g150,exceptions,19
thrift_bf_g150,hold_slack_ns,0.117011
thrift_bf_g150,max_delays_ns,6.667
thrift_bf_g150,period_ns,6.667
thrift_bf_g150,power_mw,51.7301
thrift_bf_g150,setup_slack_ns,0.176598
thrift_bf_g150,synth_cells,28330
thrift_bf_g150,timed_endpoints,24587
thrift_bf_g150,wire_length_um,1.76727e+06
thrift_bf_h64,bench_frame_cycles,1048
thrift_bf_h64,cell_area_um2,643526
thrift_bf_h64,core_area_um2,2.63255e+06
thrift_bf_h64,die_area_um2,2.68975e+06
thrift_bf_h64,excepted_endpoints,146
thrift_bf_h64,exceptions,19
thrift_bf_h64,hold_slack_ns,0.117539
thrift_bf_h64,max_delays_ns,8.51
thrift_bf_h64,period_ns,8.51
thrift_bf_h64,power_mw,47.0962
thrift_bf_h64,setup_slack_ns,0.476261
thrift_bf_h64,synth_cells,27775
thrift_bf_h64,timed_endpoints,24777
thrift_bf_h64,wire_length_um,1.79508e+06
thrift_bf_l4,bench_frame_cycles,2072
thrift_bf_l4,cell_area_um2,483875
thrift_bf_l4,core_area_um2,1.87433e+06
thrift_bf_l4,die_area_um2,1.92265e+06
thrift_bf_l4,excepted_endpoints,144
thrift_bf_l4,exceptions,19
thrift_bf_l4,hold_slack_ns,0.114962
thrift_bf_l4,max_delays_ns,8.51
thrift_bf_l4,period_ns,8.51
thrift_bf_l4,power_mw,20.3147
thrift_bf_l4,setup_slack_ns,1.35953
thrift_bf_l4,synth_cells,17948
thrift_bf_l4,timed_endpoints,21200
thrift_bf_l4,wire_length_um,1.34012e+06
thrift_bf_u65,bench_frame_cycles,1048
thrift_bf_u65,cell_area_um2,631830
thrift_bf_u65,core_area_um2,1.7457e+06
thrift_bf_u65,die_area_um2,1.79234e+06
thrift_bf_u65,excepted_endpoints,144
thrift_bf_u65,exceptions,19
thrift_bf_u65,hold_slack_ns,0.117211
thrift_bf_u65,max_delays_ns,8.51
thrift_bf_u65,period_ns,8.51
thrift_bf_u65,power_mw,40.0839
thrift_bf_u65,setup_slack_ns,1.254
thrift_bf_u65,synth_cells,27648
thrift_bf_u65,timed_endpoints,24399
thrift_bf_u65,wire_length_um,1.6575e+06
