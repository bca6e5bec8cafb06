name,figure,value
tsf_slice,bench_egress_gbps,1073.74
tsf_slice,bench_window_from_ns,77682.5
tsf_slice,bench_window_to_ns,79635.6
tsf_slice,cell_area_um2,7208.91
tsf_slice,core_area_um2,27202.8
tsf_slice,die_area_um2,28646.8
tsf_slice,excepted_endpoints,3800
tsf_slice,exceptions,11
tsf_slice,hold_slack_ns,0.011113
tsf_slice,max_delays_ns,10.9537
tsf_slice,period_ns,0.953674
tsf_slice,power_mw,55.5148
tsf_slice,setup_slack_ns,0.007691
tsf_slice,synth_cells,30970
tsf_slice,timed_endpoints,74944
tsf_slice,wire_length_um,426355
