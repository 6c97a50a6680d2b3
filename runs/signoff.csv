name,figure,value
kirkwall_auth,bench_auth_latency_cycles,529430
kirkwall_auth,bench_lanes,6
kirkwall_auth,bench_modmul_cycles,88
kirkwall_auth,bench_pass_cycles,20460
kirkwall_auth,bench_pass_end_ns,1.52703e+07
kirkwall_auth,bench_pass_start_ns,1.50703e+07
kirkwall_auth,bench_verify_cycles,508926
kirkwall_auth,bench_verify_modmuls,4758
kirkwall_auth,cell_area_um2,742781
kirkwall_auth,core_area_um2,5.42293e+06
kirkwall_auth,die_area_um2,5.5264e+06
kirkwall_auth,excepted_endpoints,3002
kirkwall_auth,exceptions,30
kirkwall_auth,hold_slack_ns,0.084179
kirkwall_auth,max_delays_ns,48.775
kirkwall_auth,period_ns,9.775
kirkwall_auth,power_mw,22.9137
kirkwall_auth,setup_slack_ns,1.34201
kirkwall_auth,synth_cells,32575
kirkwall_auth,timed_endpoints,36780
kirkwall_auth,verify_bound_cycles,418704
kirkwall_auth,wire_length_um,2.98817e+06
kirkwall_auth_eco,bench_auth_latency_cycles,529430
kirkwall_auth_eco,bench_lanes,6
kirkwall_auth_eco,bench_modmul_cycles,88
kirkwall_auth_eco,bench_pass_cycles,20460
kirkwall_auth_eco,bench_pass_end_ns,1.52703e+07
kirkwall_auth_eco,bench_pass_start_ns,1.50703e+07
kirkwall_auth_eco,bench_verify_cycles,508926
kirkwall_auth_eco,bench_verify_modmuls,4758
kirkwall_auth_eco,cell_area_um2,744301
kirkwall_auth_eco,core_area_um2,5.42293e+06
kirkwall_auth_eco,die_area_um2,5.5264e+06
kirkwall_auth_eco,eco_instances,91
kirkwall_auth_eco,excepted_endpoints,3008
kirkwall_auth_eco,exceptions,30
kirkwall_auth_eco,hold_slack_ns,0.0836
kirkwall_auth_eco,max_delays_ns,48.775
kirkwall_auth_eco,period_ns,9.775
kirkwall_auth_eco,power_mw,22.8548
kirkwall_auth_eco,setup_slack_ns,1.342
kirkwall_auth_eco,synth_cells,32650
kirkwall_auth_eco,timed_endpoints,36836
kirkwall_auth_eco,verify_bound_cycles,418704
kirkwall_auth_eco,wire_length_um,3.00494e+06
kirkwall_auth_eco_c,bench_auth_latency_cycles,529430
kirkwall_auth_eco_c,bench_lanes,6
kirkwall_auth_eco_c,bench_modmul_cycles,88
kirkwall_auth_eco_c,bench_pass_cycles,20460
kirkwall_auth_eco_c,bench_pass_end_ns,1.52703e+07
kirkwall_auth_eco_c,bench_pass_start_ns,1.50703e+07
kirkwall_auth_eco_c,bench_verify_cycles,508926
kirkwall_auth_eco_c,bench_verify_modmuls,4758
kirkwall_auth_eco_c,cell_area_um2,745058
kirkwall_auth_eco_c,core_area_um2,5.42293e+06
kirkwall_auth_eco_c,die_area_um2,5.5264e+06
kirkwall_auth_eco_c,eco_instances,120
kirkwall_auth_eco_c,excepted_endpoints,3020
kirkwall_auth_eco_c,exceptions,30
kirkwall_auth_eco_c,hold_slack_ns,0.084225
kirkwall_auth_eco_c,max_delays_ns,48.775
kirkwall_auth_eco_c,period_ns,9.775
kirkwall_auth_eco_c,power_mw,22.8567
kirkwall_auth_eco_c,setup_slack_ns,1.342
kirkwall_auth_eco_c,synth_cells,32504
kirkwall_auth_eco_c,timed_endpoints,36883
kirkwall_auth_eco_c,verify_bound_cycles,418704
kirkwall_auth_eco_c,wire_length_um,3.01246e+06
kirkwall_auth_fast,bench_auth_latency_cycles,529430
kirkwall_auth_fast,bench_lanes,6
kirkwall_auth_fast,bench_modmul_cycles,88
kirkwall_auth_fast,bench_pass_cycles,20460
kirkwall_auth_fast,bench_pass_end_ns,1.43952e+07
kirkwall_auth_fast,bench_pass_start_ns,1.42286e+07
kirkwall_auth_fast,bench_verify_cycles,508926
kirkwall_auth_fast,bench_verify_modmuls,4758
kirkwall_auth_fast,cell_area_um2,758758
kirkwall_auth_fast,core_area_um2,5.42293e+06
kirkwall_auth_fast,die_area_um2,5.5264e+06
kirkwall_auth_fast,excepted_endpoints,3020
kirkwall_auth_fast,exceptions,30
kirkwall_auth_fast,hold_slack_ns,0.113305
kirkwall_auth_fast,max_delays_ns,56.92
kirkwall_auth_fast,period_ns,8.145
kirkwall_auth_fast,power_mw,28.2738
kirkwall_auth_fast,setup_slack_ns,0.361491
kirkwall_auth_fast,synth_cells,32717
kirkwall_auth_fast,timed_endpoints,36925
kirkwall_auth_fast,verify_bound_cycles,418704
kirkwall_auth_fast,wire_length_um,3.01279e+06
kirkwall_auth_fast_eco,bench_auth_latency_cycles,529430
kirkwall_auth_fast_eco,bench_lanes,6
kirkwall_auth_fast_eco,bench_modmul_cycles,88
kirkwall_auth_fast_eco,bench_pass_cycles,20460
kirkwall_auth_fast_eco,bench_pass_end_ns,1.43952e+07
kirkwall_auth_fast_eco,bench_pass_start_ns,1.42286e+07
kirkwall_auth_fast_eco,bench_verify_cycles,508926
kirkwall_auth_fast_eco,bench_verify_modmuls,4758
kirkwall_auth_fast_eco,cell_area_um2,758758
kirkwall_auth_fast_eco,core_area_um2,5.42293e+06
kirkwall_auth_fast_eco,die_area_um2,5.5264e+06
kirkwall_auth_fast_eco,excepted_endpoints,3020
kirkwall_auth_fast_eco,exceptions,30
kirkwall_auth_fast_eco,hold_slack_ns,0.113305
kirkwall_auth_fast_eco,max_delays_ns,56.92
kirkwall_auth_fast_eco,period_ns,8.145
kirkwall_auth_fast_eco,power_mw,28.2742
kirkwall_auth_fast_eco,setup_slack_ns,0.361491
kirkwall_auth_fast_eco,synth_cells,33159
kirkwall_auth_fast_eco,timed_endpoints,36925
kirkwall_auth_fast_eco,verify_bound_cycles,418704
kirkwall_auth_fast_eco,wire_length_um,3.01347e+06
kirkwall_auth_lanes8,bench_auth_latency_cycles,529434
kirkwall_auth_lanes8,bench_lanes,8
kirkwall_auth_lanes8,bench_modmul_cycles,88
kirkwall_auth_lanes8,bench_pass_cycles,20460
kirkwall_auth_lanes8,bench_pass_end_ns,1.52726e+07
kirkwall_auth_lanes8,bench_pass_start_ns,1.50726e+07
kirkwall_auth_lanes8,bench_verify_cycles,508926
kirkwall_auth_lanes8,bench_verify_modmuls,4758
kirkwall_auth_lanes8,cell_area_um2,844289
kirkwall_auth_lanes8,core_area_um2,5.65716e+06
kirkwall_auth_lanes8,die_area_um2,5.76282e+06
kirkwall_auth_lanes8,excepted_endpoints,3426
kirkwall_auth_lanes8,exceptions,30
kirkwall_auth_lanes8,hold_slack_ns,0.078941
kirkwall_auth_lanes8,max_delays_ns,48.775
kirkwall_auth_lanes8,period_ns,9.775
kirkwall_auth_lanes8,power_mw,26.9212
kirkwall_auth_lanes8,setup_slack_ns,1.32398
kirkwall_auth_lanes8,synth_cells,36825
kirkwall_auth_lanes8,timed_endpoints,42832
kirkwall_auth_lanes8,verify_bound_cycles,418704
kirkwall_auth_lanes8,wire_length_um,3.28904e+06
