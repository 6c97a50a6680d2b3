name,figure,value
kirkwall_auth,bench_auth_latency_cycles,529430
kirkwall_auth,bench_lanes,6
kirkwall_auth,bench_modmul_cycles,88
kirkwall_auth,bench_pass_cycles,20460
kirkwall_auth,bench_pass_end_ns,1.52703e+07
kirkwall_auth,bench_pass_start_ns,1.50703e+07
kirkwall_auth,bench_verify_cycles,508926
kirkwall_auth,bench_verify_modmuls,4758
kirkwall_auth,cell_area_um2,746725
kirkwall_auth,core_area_um2,5.42293e+06
kirkwall_auth,die_area_um2,5.5264e+06
kirkwall_auth,excepted_endpoints,3006
kirkwall_auth,exceptions,30
kirkwall_auth,hold_slack_ns,0.099728
kirkwall_auth,max_delays_ns,48.775
kirkwall_auth,period_ns,9.775
kirkwall_auth,power_mw,23.1345
kirkwall_auth,setup_slack_ns,1.38313
kirkwall_auth,synth_cells,34142
kirkwall_auth,timed_endpoints,36826
kirkwall_auth,verify_bound_cycles,418704
kirkwall_auth,wire_length_um,2.98698e+06
kirkwall_auth_eco,bench_auth_latency_cycles,529430
kirkwall_auth_eco,bench_lanes,6
kirkwall_auth_eco,bench_modmul_cycles,88
kirkwall_auth_eco,bench_pass_cycles,20460
kirkwall_auth_eco,bench_pass_end_ns,1.52703e+07
kirkwall_auth_eco,bench_pass_start_ns,1.50703e+07
kirkwall_auth_eco,bench_verify_cycles,508926
kirkwall_auth_eco,bench_verify_modmuls,4758
kirkwall_auth_eco,cell_area_um2,748273
kirkwall_auth_eco,core_area_um2,5.42293e+06
kirkwall_auth_eco,die_area_um2,5.5264e+06
kirkwall_auth_eco,eco_instances,94
kirkwall_auth_eco,excepted_endpoints,3012
kirkwall_auth_eco,exceptions,30
kirkwall_auth_eco,hold_slack_ns,0.099918
kirkwall_auth_eco,max_delays_ns,48.775
kirkwall_auth_eco,period_ns,9.775
kirkwall_auth_eco,power_mw,23.0736
kirkwall_auth_eco,setup_slack_ns,1.38305
kirkwall_auth_eco,synth_cells,33043
kirkwall_auth_eco,timed_endpoints,36882
kirkwall_auth_eco,verify_bound_cycles,418704
kirkwall_auth_eco,wire_length_um,3.00183e+06
kirkwall_auth_eco_c,bench_auth_latency_cycles,529430
kirkwall_auth_eco_c,bench_lanes,6
kirkwall_auth_eco_c,bench_modmul_cycles,88
kirkwall_auth_eco_c,bench_pass_cycles,20460
kirkwall_auth_eco_c,bench_pass_end_ns,1.52703e+07
kirkwall_auth_eco_c,bench_pass_start_ns,1.50703e+07
kirkwall_auth_eco_c,bench_verify_cycles,508926
kirkwall_auth_eco_c,bench_verify_modmuls,4758
kirkwall_auth_eco_c,cell_area_um2,749044
kirkwall_auth_eco_c,core_area_um2,5.42293e+06
kirkwall_auth_eco_c,die_area_um2,5.5264e+06
kirkwall_auth_eco_c,eco_instances,125
kirkwall_auth_eco_c,excepted_endpoints,3024
kirkwall_auth_eco_c,exceptions,30
kirkwall_auth_eco_c,hold_slack_ns,0.100482
kirkwall_auth_eco_c,max_delays_ns,48.775
kirkwall_auth_eco_c,period_ns,9.775
kirkwall_auth_eco_c,power_mw,23.0757
kirkwall_auth_eco_c,setup_slack_ns,1.38305
kirkwall_auth_eco_c,synth_cells,34224
kirkwall_auth_eco_c,timed_endpoints,36929
kirkwall_auth_eco_c,verify_bound_cycles,418704
kirkwall_auth_eco_c,wire_length_um,3.0073e+06
kirkwall_auth_fast,bench_auth_latency_cycles,529430
kirkwall_auth_fast,bench_lanes,6
kirkwall_auth_fast,bench_modmul_cycles,88
kirkwall_auth_fast,bench_pass_cycles,20460
kirkwall_auth_fast,bench_pass_end_ns,1.43952e+07
kirkwall_auth_fast,bench_pass_start_ns,1.42286e+07
kirkwall_auth_fast,bench_verify_cycles,508926
kirkwall_auth_fast,bench_verify_modmuls,4758
kirkwall_auth_fast,cell_area_um2,757946
kirkwall_auth_fast,core_area_um2,5.42293e+06
kirkwall_auth_fast,die_area_um2,5.5264e+06
kirkwall_auth_fast,excepted_endpoints,3024
kirkwall_auth_fast,exceptions,30
kirkwall_auth_fast,hold_slack_ns,0.115618
kirkwall_auth_fast,max_delays_ns,56.92
kirkwall_auth_fast,period_ns,8.145
kirkwall_auth_fast,power_mw,28.2468
kirkwall_auth_fast,setup_slack_ns,0.354284
kirkwall_auth_fast,synth_cells,33731
kirkwall_auth_fast,timed_endpoints,36884
kirkwall_auth_fast,verify_bound_cycles,418704
kirkwall_auth_fast,wire_length_um,3.03478e+06
kirkwall_auth_fast_eco,bench_auth_latency_cycles,529430
kirkwall_auth_fast_eco,bench_lanes,6
kirkwall_auth_fast_eco,bench_modmul_cycles,88
kirkwall_auth_fast_eco,bench_pass_cycles,20460
kirkwall_auth_fast_eco,bench_pass_end_ns,1.43952e+07
kirkwall_auth_fast_eco,bench_pass_start_ns,1.42286e+07
kirkwall_auth_fast_eco,bench_verify_cycles,508926
kirkwall_auth_fast_eco,bench_verify_modmuls,4758
kirkwall_auth_fast_eco,cell_area_um2,757946
kirkwall_auth_fast_eco,core_area_um2,5.42293e+06
kirkwall_auth_fast_eco,die_area_um2,5.5264e+06
kirkwall_auth_fast_eco,excepted_endpoints,3024
kirkwall_auth_fast_eco,exceptions,30
kirkwall_auth_fast_eco,hold_slack_ns,0.115618
kirkwall_auth_fast_eco,max_delays_ns,56.92
kirkwall_auth_fast_eco,period_ns,8.145
kirkwall_auth_fast_eco,power_mw,28.2474
kirkwall_auth_fast_eco,setup_slack_ns,0.354285
kirkwall_auth_fast_eco,synth_cells,32762
kirkwall_auth_fast_eco,timed_endpoints,36884
kirkwall_auth_fast_eco,verify_bound_cycles,418704
kirkwall_auth_fast_eco,wire_length_um,3.03549e+06
kirkwall_auth_lanes8,bench_auth_latency_cycles,529434
kirkwall_auth_lanes8,bench_lanes,8
kirkwall_auth_lanes8,bench_modmul_cycles,88
kirkwall_auth_lanes8,bench_pass_cycles,20460
kirkwall_auth_lanes8,bench_pass_end_ns,1.52726e+07
kirkwall_auth_lanes8,bench_pass_start_ns,1.50726e+07
kirkwall_auth_lanes8,bench_verify_cycles,508926
kirkwall_auth_lanes8,bench_verify_modmuls,4758
kirkwall_auth_lanes8,cell_area_um2,859487
kirkwall_auth_lanes8,core_area_um2,5.65716e+06
kirkwall_auth_lanes8,die_area_um2,5.76282e+06
kirkwall_auth_lanes8,excepted_endpoints,3430
kirkwall_auth_lanes8,exceptions,30
kirkwall_auth_lanes8,hold_slack_ns,0.104973
kirkwall_auth_lanes8,max_delays_ns,48.775
kirkwall_auth_lanes8,period_ns,9.775
kirkwall_auth_lanes8,power_mw,27.0524
kirkwall_auth_lanes8,setup_slack_ns,1.39509
kirkwall_auth_lanes8,synth_cells,38949
kirkwall_auth_lanes8,timed_endpoints,42881
kirkwall_auth_lanes8,verify_bound_cycles,418704
kirkwall_auth_lanes8,wire_length_um,3.32938e+06
