name,figure,value
ilf,bench_ctu_cycles,4227
ilf,bench_latency_cycles,10
ilf,bench_traffic_end_ns,16934
ilf,bench_traffic_start_ns,5648
ilf,cell_area_um2,17969.8
ilf,core_area_um2,51268.1
ilf,die_area_um2,53366.4
ilf,excepted_endpoints,224
ilf,exceptions,9
ilf,hold_slack_ns,0.015318
ilf,max_delays_ns,0.66667
ilf,period_ns,0.66667
ilf,power_mw,92.782
ilf,setup_slack_ns,0.090539
ilf,synth_cells,81574
ilf,timed_endpoints,126966
ilf,wire_length_um,776689
ilf_eco,bench_ctu_cycles,4227
ilf_eco,bench_latency_cycles,10
ilf_eco,bench_traffic_end_ns,16934
ilf_eco,bench_traffic_start_ns,5648
ilf_eco,cell_area_um2,17825.4
ilf_eco,core_area_um2,51268.1
ilf_eco,die_area_um2,53366.4
ilf_eco,excepted_endpoints,224
ilf_eco,exceptions,9
ilf_eco,hold_slack_ns,0.010018
ilf_eco,max_delays_ns,0.66667
ilf_eco,period_ns,0.66667
ilf_eco,power_mw,134.112
ilf_eco,setup_slack_ns,0.014864
ilf_eco,synth_cells,82355
ilf_eco,timed_endpoints,126516
ilf_eco,wire_length_um,803548
ilf_fast,bench_ctu_cycles,4227
ilf_fast,bench_latency_cycles,10
ilf_fast,bench_traffic_end_ns,16934
ilf_fast,bench_traffic_start_ns,5648
ilf_fast,cell_area_um2,17969.8
ilf_fast,core_area_um2,51268.1
ilf_fast,die_area_um2,53366.4
ilf_fast,excepted_endpoints,224
ilf_fast,exceptions,9
ilf_fast,hold_slack_ns,0.015318
ilf_fast,max_delays_ns,1.25491
ilf_fast,period_ns,0.58824
ilf_fast,power_mw,104.769
ilf_fast,setup_slack_ns,0.012109
ilf_fast,synth_cells,81574
ilf_fast,timed_endpoints,126966
ilf_fast,wire_length_um,776689
