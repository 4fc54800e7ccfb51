name,figure,value
ctn_slice,bench_cycles,19535
ctn_slice,bench_samples_per_cycle,8
ctn_slice,cell_area_um2,1998.32
ctn_slice,core_area_um2,5694.77
ctn_slice,die_area_um2,13225.1
ctn_slice,excepted_endpoints,0
ctn_slice,exceptions,4
ctn_slice,hold_slack_ns,0.010079
ctn_slice,period_ns,0.8889
ctn_slice,power_mw,58.7708
ctn_slice,setup_slack_ns,0.036173
ctn_slice,synth_cells,10709
ctn_slice,timed_endpoints,11434
ctn_slice,wire_length_um,112341
ctn_slice_1250,bench_cycles,19535
ctn_slice_1250,bench_samples_per_cycle,8
ctn_slice_1250,cell_area_um2,1993.73
ctn_slice_1250,core_area_um2,5694.77
ctn_slice_1250,die_area_um2,13225.1
ctn_slice_1250,excepted_endpoints,0
ctn_slice_1250,exceptions,4
ctn_slice_1250,hold_slack_ns,0.009966
ctn_slice_1250,period_ns,0.8
ctn_slice_1250,power_mw,65.1383
ctn_slice_1250,setup_slack_ns,0.040878
ctn_slice_1250,synth_cells,10923
ctn_slice_1250,timed_endpoints,11466
ctn_slice_1250,wire_length_um,115285
ctn_slice_compact,bench_cycles,19535
ctn_slice_compact,bench_samples_per_cycle,8
ctn_slice_compact,cell_area_um2,1991.85
ctn_slice_compact,core_area_um2,3671.01
ctn_slice_compact,die_area_um2,11201.3
ctn_slice_compact,excepted_endpoints,0
ctn_slice_compact,exceptions,4
ctn_slice_compact,hold_slack_ns,0.009466
ctn_slice_compact,period_ns,0.8889
ctn_slice_compact,power_mw,58.7375
ctn_slice_compact,setup_slack_ns,0.019291
ctn_slice_compact,synth_cells,10657
ctn_slice_compact,timed_endpoints,11466
ctn_slice_compact,wire_length_um,111761
ctn_slice_eco,bench_cycles,19535
ctn_slice_eco,bench_samples_per_cycle,8
ctn_slice_eco,cell_area_um2,2002.78
ctn_slice_eco,core_area_um2,5694.77
ctn_slice_eco,die_area_um2,13225.1
ctn_slice_eco,excepted_endpoints,0
ctn_slice_eco,exceptions,4
ctn_slice_eco,hold_slack_ns,0.004966
ctn_slice_eco,period_ns,0.8889
ctn_slice_eco,power_mw,58.7862
ctn_slice_eco,setup_slack_ns,0.027178
ctn_slice_eco,synth_cells,10657
ctn_slice_eco,timed_endpoints,11466
ctn_slice_eco,wire_length_um,112636
ctn_slice_lp,bench_cycles,19535
ctn_slice_lp,bench_samples_per_cycle,8
ctn_slice_lp,bench_window_end_ns,200311
ctn_slice_lp,bench_window_start_ns,193028
ctn_slice_lp,cell_area_um2,1982.24
ctn_slice_lp,core_area_um2,5694.77
ctn_slice_lp,die_area_um2,13225.1
ctn_slice_lp,excepted_endpoints,0
ctn_slice_lp,exceptions,4
ctn_slice_lp,hold_slack_ns,0.010264
ctn_slice_lp,period_ns,0.8889
ctn_slice_lp,power_mw,57.0565
ctn_slice_lp,setup_slack_ns,0.041453
ctn_slice_lp,synth_cells,10659
ctn_slice_lp,timed_endpoints,11482
ctn_slice_lp,wire_length_um,110718
ctn_slice_lp_base,bench_cycles,19535
ctn_slice_lp_base,bench_samples_per_cycle,8
ctn_slice_lp_base,bench_window_end_ns,200311
ctn_slice_lp_base,bench_window_start_ns,193028
ctn_slice_lp_base,cell_area_um2,2002.78
ctn_slice_lp_base,core_area_um2,5694.77
ctn_slice_lp_base,die_area_um2,13225.1
ctn_slice_lp_base,excepted_endpoints,0
ctn_slice_lp_base,exceptions,4
ctn_slice_lp_base,hold_slack_ns,0.004713
ctn_slice_lp_base,period_ns,0.8889
ctn_slice_lp_base,power_mw,69.457
ctn_slice_lp_base,setup_slack_ns,0.027341
ctn_slice_lp_base,synth_cells,10713
ctn_slice_lp_base,timed_endpoints,11466
ctn_slice_lp_base,wire_length_um,112952
ctn_slice_lp_run,bench_cycles,19535
ctn_slice_lp_run,bench_samples_per_cycle,8
ctn_slice_lp_run,bench_window_end_ns,200311
ctn_slice_lp_run,bench_window_start_ns,193028
ctn_slice_lp_run,cell_area_um2,1982.24
ctn_slice_lp_run,core_area_um2,5694.77
ctn_slice_lp_run,die_area_um2,13225.1
ctn_slice_lp_run,excepted_endpoints,0
ctn_slice_lp_run,exceptions,4
ctn_slice_lp_run,hold_slack_ns,0.010264
ctn_slice_lp_run,period_ns,0.8889
ctn_slice_lp_run,power_mw,35.0715
ctn_slice_lp_run,setup_slack_ns,0.041453
ctn_slice_lp_run,synth_cells,10659
ctn_slice_lp_run,timed_endpoints,11482
ctn_slice_lp_run,wire_length_um,110718
ctn_slice_metal,bench_cycles,19535
ctn_slice_metal,bench_samples_per_cycle,8
ctn_slice_metal,cell_area_um2,2002.78
ctn_slice_metal,core_area_um2,5694.77
ctn_slice_metal,die_area_um2,13225.1
ctn_slice_metal,excepted_endpoints,0
ctn_slice_metal,exceptions,4
ctn_slice_metal,hold_slack_ns,0.004713
ctn_slice_metal,period_ns,0.8889
ctn_slice_metal,power_mw,58.786
ctn_slice_metal,setup_slack_ns,0.027341
ctn_slice_metal,synth_cells,10713
ctn_slice_metal,timed_endpoints,11466
ctn_slice_metal,wire_length_um,112952
ctn_slice_rf,bench_cycles,19535
ctn_slice_rf,bench_samples_per_cycle,8
ctn_slice_rf,cell_area_um2,1994.53
ctn_slice_rf,core_area_um2,5177.07
ctn_slice_rf,die_area_um2,11248.4
ctn_slice_rf,excepted_endpoints,0
ctn_slice_rf,exceptions,4
ctn_slice_rf,hold_slack_ns,0.006836
ctn_slice_rf,period_ns,0.8889
ctn_slice_rf,power_mw,36.2352
ctn_slice_rf,setup_slack_ns,0.027586
ctn_slice_rf,synth_cells,10161
ctn_slice_rf,timed_endpoints,12914
ctn_slice_rf,wire_length_um,112937
tobago_ctn,bench_cycles,19535
tobago_ctn,bench_samples_per_cycle,8
tobago_ctn,cell_area_um2,3218.11
tobago_ctn,core_area_um2,41925.6
tobago_ctn,die_area_um2,97116.3
tobago_ctn,excepted_endpoints,16
tobago_ctn,exceptions,8
tobago_ctn,hold_slack_ns,0.010474
tobago_ctn,max_delays_ns,0.8889
tobago_ctn,period_ns,0.8889
tobago_ctn,power_mw,359.776
tobago_ctn,setup_slack_ns,0.06118
tobago_ctn,synth_cells,8424
tobago_ctn,timed_endpoints,19794
tobago_ctn,wire_length_um,377120
tobago_ctn_1250,bench_cycles,19535
tobago_ctn_1250,bench_samples_per_cycle,8
tobago_ctn_1250,cell_area_um2,3024.74
tobago_ctn_1250,core_area_um2,41925.6
tobago_ctn_1250,die_area_um2,97116.3
tobago_ctn_1250,excepted_endpoints,16
tobago_ctn_1250,exceptions,8
tobago_ctn_1250,hold_slack_ns,0.013003
tobago_ctn_1250,max_delays_ns,0.8
tobago_ctn_1250,period_ns,0.8
tobago_ctn_1250,power_mw,399.019
tobago_ctn_1250,setup_slack_ns,0.071105
tobago_ctn_1250,synth_cells,8358
tobago_ctn_1250,timed_endpoints,19802
tobago_ctn_1250,wire_length_um,378694
tobago_ctn_compact,bench_cycles,19535
tobago_ctn_compact,bench_samples_per_cycle,8
tobago_ctn_compact,cell_area_um2,3194.26
tobago_ctn_compact,core_area_um2,38052.5
tobago_ctn_compact,die_area_um2,84916.2
tobago_ctn_compact,excepted_endpoints,16
tobago_ctn_compact,exceptions,8
tobago_ctn_compact,hold_slack_ns,0.014138
tobago_ctn_compact,max_delays_ns,0.8889
tobago_ctn_compact,period_ns,0.8889
tobago_ctn_compact,power_mw,359.691
tobago_ctn_compact,setup_slack_ns,0.031597
tobago_ctn_compact,synth_cells,8424
tobago_ctn_compact,timed_endpoints,19794
tobago_ctn_compact,wire_length_um,386033
tobago_ctn_eco,bench_cycles,19535
tobago_ctn_eco,bench_samples_per_cycle,8
tobago_ctn_eco,cell_area_um2,3218.11
tobago_ctn_eco,core_area_um2,41925.6
tobago_ctn_eco,die_area_um2,97116.3
tobago_ctn_eco,excepted_endpoints,16
tobago_ctn_eco,exceptions,8
tobago_ctn_eco,hold_slack_ns,0.010474
tobago_ctn_eco,max_delays_ns,0.8889
tobago_ctn_eco,period_ns,0.8889
tobago_ctn_eco,power_mw,359.838
tobago_ctn_eco,setup_slack_ns,0.06118
tobago_ctn_eco,synth_cells,8424
tobago_ctn_eco,timed_endpoints,19794
tobago_ctn_eco,wire_length_um,377120
tobago_ctn_lp,bench_cycles,19535
tobago_ctn_lp,bench_samples_per_cycle,8
tobago_ctn_lp,bench_window_end_ns,200311
tobago_ctn_lp,bench_window_start_ns,193028
tobago_ctn_lp,cell_area_um2,3132.8
tobago_ctn_lp,core_area_um2,41925.6
tobago_ctn_lp,die_area_um2,97116.3
tobago_ctn_lp,excepted_endpoints,16
tobago_ctn_lp,exceptions,8
tobago_ctn_lp,hold_slack_ns,0.012054
tobago_ctn_lp,max_delays_ns,0.8889
tobago_ctn_lp,period_ns,0.8889
tobago_ctn_lp,power_mw,334.834
tobago_ctn_lp,setup_slack_ns,0.052316
tobago_ctn_lp,synth_cells,8676
tobago_ctn_lp,timed_endpoints,19810
tobago_ctn_lp,wire_length_um,380402
tobago_ctn_lp_base,power_mw,407.287
tobago_ctn_metal,bench_cycles,19535
tobago_ctn_metal,bench_samples_per_cycle,8
tobago_ctn_metal,cell_area_um2,3218.11
tobago_ctn_metal,core_area_um2,41925.6
tobago_ctn_metal,die_area_um2,97116.3
tobago_ctn_metal,excepted_endpoints,16
tobago_ctn_metal,exceptions,8
tobago_ctn_metal,hold_slack_ns,0.010474
tobago_ctn_metal,max_delays_ns,0.8889
tobago_ctn_metal,period_ns,0.8889
tobago_ctn_metal,power_mw,359.837
tobago_ctn_metal,setup_slack_ns,0.06118
tobago_ctn_metal,synth_cells,8424
tobago_ctn_metal,timed_endpoints,19794
tobago_ctn_metal,wire_length_um,377120
tobago_ctn_rf,bench_cycles,19535
tobago_ctn_rf,bench_samples_per_cycle,8
tobago_ctn_rf,cell_area_um2,3174.59
tobago_ctn_rf,core_area_um2,41925.6
tobago_ctn_rf,die_area_um2,88982.9
tobago_ctn_rf,excepted_endpoints,16
tobago_ctn_rf,exceptions,8
tobago_ctn_rf,hold_slack_ns,0.009585
tobago_ctn_rf,max_delays_ns,0.8889
tobago_ctn_rf,period_ns,0.8889
tobago_ctn_rf,power_mw,269.708
tobago_ctn_rf,setup_slack_ns,0.058999
tobago_ctn_rf,synth_cells,8424
tobago_ctn_rf,timed_endpoints,19794
tobago_ctn_rf,wire_length_um,382549
