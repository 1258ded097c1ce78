name,figure,value
cgd_slice,bench_slice_latency,27
cgd_slice,cell_area_um2,8888.84
cgd_slice,core_area_um2,16908.1
cgd_slice,die_area_um2,17489
cgd_slice,excepted_endpoints,0
cgd_slice,exceptions,1
cgd_slice,hold_slack_ns,0.006204
cgd_slice,period_ns,0.709
cgd_slice,power_mw,90.1241
cgd_slice,setup_slack_ns,0.029738
cgd_slice,synth_cells,57312
cgd_slice,timed_endpoints,40998
cgd_slice,wire_length_um,355331
cgd_slice_eco,bench_slice_latency,27
cgd_slice_eco,cell_area_um2,8964.18
cgd_slice_eco,core_area_um2,16908.1
cgd_slice_eco,die_area_um2,17489
cgd_slice_eco,excepted_endpoints,0
cgd_slice_eco,exceptions,1
cgd_slice_eco,hold_slack_ns,0.009612
cgd_slice_eco,period_ns,0.709
cgd_slice_eco,power_mw,90.3424
cgd_slice_eco,setup_slack_ns,0.029648
cgd_slice_eco,synth_cells,57217
cgd_slice_eco,timed_endpoints,41078
cgd_slice_eco,wire_length_um,364347
cgd_top,bench_cg_iteration_cycles,68
cgd_top,bench_lanes,8
cgd_top,bench_subcarrier_cycles,64
cgd_top,cell_area_um2,15163.3
cgd_top,cg_iteration_overhead_cycles,36
cgd_top,core_area_um2,41009.9
cgd_top,die_area_um2,118958
cgd_top,excepted_endpoints,538
cgd_top,exceptions,9
cgd_top,hold_slack_ns,0.002091
cgd_top,max_delays_ns,10.709
cgd_top,period_ns,0.709
cgd_top,power_mw,419.586
cgd_top,setup_slack_ns,0.008307
cgd_top,subcarrier_cycles_times_lanes,512
cgd_top,synth_cells,88068
cgd_top,timed_endpoints,77639
cgd_top,wire_length_um,1.52759e+06
cgd_top_eco,bench_cg_iteration_cycles,68
cgd_top_eco,bench_lanes,8
cgd_top_eco,bench_subcarrier_cycles,64
cgd_top_eco,cell_area_um2,15163.4
cgd_top_eco,cg_iteration_overhead_cycles,36
cgd_top_eco,core_area_um2,41009.9
cgd_top_eco,die_area_um2,118958
cgd_top_eco,excepted_endpoints,538
cgd_top_eco,exceptions,9
cgd_top_eco,hold_slack_ns,0.001806
cgd_top_eco,max_delays_ns,10.709
cgd_top_eco,period_ns,0.709
cgd_top_eco,power_mw,419.59
cgd_top_eco,setup_slack_ns,0.008859
cgd_top_eco,subcarrier_cycles_times_lanes,512
cgd_top_eco,synth_cells,88068
cgd_top_eco,timed_endpoints,77639
cgd_top_eco,wire_length_um,1.52678e+06
