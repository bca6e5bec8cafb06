name,figure,value
tsf_fabric,bench_egress_gbps,1073.74
tsf_fabric,bench_window_from_ns,77682.5
tsf_fabric,bench_window_to_ns,79635.6
tsf_fabric,cell_area_um2,3178.85
tsf_fabric,core_area_um2,9797.29
tsf_fabric,die_area_um2,10953.9
tsf_fabric,excepted_endpoints,21348
tsf_fabric,exceptions,7
tsf_fabric,hold_slack_ns,0.01378
tsf_fabric,max_delays_ns,10.9537
tsf_fabric,period_ns,0.953674
tsf_fabric,power_mw,33.5465
tsf_fabric,setup_slack_ns,0.029672
tsf_fabric,synth_cells,12608
tsf_fabric,timed_endpoints,32186
tsf_fabric,wire_length_um,188859
tsf_slice,bench_egress_gbps,1073.74
tsf_slice,bench_window_from_ns,77682.5
tsf_slice,bench_window_to_ns,79635.6
tsf_slice,cell_area_um2,7490.52
tsf_slice,core_area_um2,27930.6
tsf_slice,die_area_um2,29393.3
tsf_slice,excepted_endpoints,52269
tsf_slice,exceptions,11
tsf_slice,hold_slack_ns,0.010445
tsf_slice,max_delays_ns,10.9537
tsf_slice,period_ns,0.953674
tsf_slice,power_mw,56.1962
tsf_slice,setup_slack_ns,0.006352
tsf_slice,synth_cells,30928
tsf_slice,timed_endpoints,75896
tsf_slice,wire_length_um,432181
tsf_slice-respin,bench_egress_gbps,1073.74
tsf_slice-respin,bench_window_from_ns,128464
tsf_slice-respin,bench_window_to_ns,129928
tsf_slice-respin,cell_area_um2,7490.52
tsf_slice-respin,core_area_um2,27930.6
tsf_slice-respin,die_area_um2,29393.3
tsf_slice-respin,excepted_endpoints,52269
tsf_slice-respin,exceptions,11
tsf_slice-respin,hold_slack_ns,0.010445
tsf_slice-respin,max_delays_ns,10.9537
tsf_slice-respin,period_ns,0.953674
tsf_slice-respin,power_mw,59.5384
tsf_slice-respin,setup_slack_ns,0.006439
tsf_slice-respin,synth_cells,44383
tsf_slice-respin,timed_endpoints,75898
tsf_slice-respin,wire_length_um,432515
tsf_top,bench_egress_gbps,1073.74
tsf_top,bench_window_from_ns,77682.5
tsf_top,bench_window_to_ns,79635.6
tsf_top,cell_area_um2,903.377
tsf_top,core_area_um2,148406
tsf_top,die_area_um2,151763
tsf_top,excepted_endpoints,4965
tsf_top,exceptions,13
tsf_top,hold_slack_ns,0.020589
tsf_top,max_delays_ns,10.9537
tsf_top,period_ns,0.953674
tsf_top,power_mw,258.895
tsf_top,setup_slack_ns,0.099426
tsf_top,synth_cells,1966
tsf_top,timed_endpoints,15064
tsf_top,wire_length_um,105802
tsf_top-respin,bench_egress_gbps,1073.74
tsf_top-respin,bench_window_from_ns,128464
tsf_top-respin,bench_window_to_ns,129928
tsf_top-respin,cell_area_um2,903.377
tsf_top-respin,core_area_um2,148406
tsf_top-respin,die_area_um2,151763
tsf_top-respin,excepted_endpoints,4965
tsf_top-respin,exceptions,13
tsf_top-respin,hold_slack_ns,0.020584
tsf_top-respin,max_delays_ns,10.9537
tsf_top-respin,period_ns,0.953674
tsf_top-respin,power_mw,272.206
tsf_top-respin,setup_slack_ns,0.027285
tsf_top-respin,synth_cells,7772
tsf_top-respin,timed_endpoints,15064
tsf_top-respin,wire_length_um,106089
