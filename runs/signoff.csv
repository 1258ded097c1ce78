name,figure,value
cgd_slice,bench_slice_latency,27
cgd_slice,cell_area_um2,8888.84
cgd_slice,core_area_um2,16908.1
cgd_slice,die_area_um2,17489
cgd_slice,excepted_endpoints,0
cgd_slice,exceptions,2
cgd_slice,hold_slack_ns,0.006204
cgd_slice,period_ns,0.709
cgd_slice,power_mw,90.1241
cgd_slice,setup_slack_ns,0.029738
cgd_slice,synth_cells,57312
cgd_slice,timed_endpoints,33136
cgd_slice,wire_length_um,355331
cgd_slice_eco,bench_slice_latency,27
cgd_slice_eco,cell_area_um2,8964.18
cgd_slice_eco,core_area_um2,16908.1
cgd_slice_eco,die_area_um2,17489
cgd_slice_eco,excepted_endpoints,0
cgd_slice_eco,exceptions,2
cgd_slice_eco,hold_slack_ns,0.009612
cgd_slice_eco,period_ns,0.709
cgd_slice_eco,power_mw,90.3424
cgd_slice_eco,setup_slack_ns,0.029648
cgd_slice_eco,synth_cells,57217
cgd_slice_eco,timed_endpoints,33200
cgd_slice_eco,wire_length_um,364347
cgd_top,bench_cg_iteration_cycles,68
cgd_top,bench_lanes,8
cgd_top,bench_subcarrier_cycles,64
cgd_top,cell_area_um2,15122.5
cgd_top,cg_iteration_overhead_cycles,36
cgd_top,core_area_um2,41009.9
cgd_top,die_area_um2,118958
cgd_top,excepted_endpoints,296
cgd_top,exceptions,10
cgd_top,hold_slack_ns,0.003775
cgd_top,max_delays_ns,10.709
cgd_top,period_ns,0.709
cgd_top,power_mw,419.029
cgd_top,setup_slack_ns,0.022943
cgd_top,subcarrier_cycles_times_lanes,512
cgd_top,synth_cells,90871
cgd_top,timed_endpoints,63012
cgd_top,wire_length_um,1.50439e+06
cgd_top_eco,bench_cg_iteration_cycles,68
cgd_top_eco,bench_lanes,8
cgd_top_eco,bench_subcarrier_cycles,64
cgd_top_eco,cell_area_um2,15124.5
cgd_top_eco,cg_iteration_overhead_cycles,36
cgd_top_eco,core_area_um2,41009.9
cgd_top_eco,die_area_um2,118958
cgd_top_eco,excepted_endpoints,296
cgd_top_eco,exceptions,10
cgd_top_eco,hold_slack_ns,0.003775
cgd_top_eco,max_delays_ns,10.709
cgd_top_eco,period_ns,0.709
cgd_top_eco,power_mw,419.034
cgd_top_eco,setup_slack_ns,0.022962
cgd_top_eco,subcarrier_cycles_times_lanes,512
cgd_top_eco,synth_cells,90871
cgd_top_eco,timed_endpoints,63012
cgd_top_eco,wire_length_um,1.50427e+06
