name,figure,value
thrift_bf,bench_frame_cycles,1048
thrift_bf,cell_area_um2,625687
thrift_bf,core_area_um2,2.25895e+06
thrift_bf,die_area_um2,2.31196e+06
thrift_bf,excepted_endpoints,2990
thrift_bf,exceptions,20
thrift_bf,hold_slack_ns,0.05471
thrift_bf,max_delays_ns,8.51
thrift_bf,period_ns,8.51
thrift_bf,power_mw,31.1331
thrift_bf,setup_slack_ns,1.19909
thrift_bf,synth_cells,27602
thrift_bf,timed_endpoints,25808
thrift_bf,wire_length_um,1.76083e+06
