name,figure,value
margay_pqe,bench_cycles,43118
margay_pqe,bench_latency_cycles,29
margay_pqe,bench_max_latency_cycles,29
margay_pqe,bench_min_latency_cycles,29
margay_pqe,bench_mpix_per_s,1247.7
margay_pqe,cell_area_um2,5175.45
margay_pqe,core_area_um2,11842.6
margay_pqe,die_area_um2,11842.6
margay_pqe,excepted_endpoints,8
margay_pqe,exceptions,5
margay_pqe,hold_slack_ns,0.005421
margay_pqe,latency_spread_cycles,0
margay_pqe,max_delays_ns,0.3
margay_pqe,period_ns,0.8
margay_pqe,power_mw,51.1058
margay_pqe,setup_slack_ns,0.021891
margay_pqe,synth_cells,30308
margay_pqe,timed_endpoints,25056
margay_pqe,wire_length_um,177530
margay_pqe_eco,bench_cycles,43118
margay_pqe_eco,bench_latency_cycles,29
margay_pqe_eco,bench_max_latency_cycles,29
margay_pqe_eco,bench_min_latency_cycles,29
margay_pqe_eco,bench_mpix_per_s,1247.7
margay_pqe_eco,cell_area_um2,5157.44
margay_pqe_eco,core_area_um2,14011.4
margay_pqe_eco,die_area_um2,14011.4
margay_pqe_eco,excepted_endpoints,8
margay_pqe_eco,exceptions,6
margay_pqe_eco,hold_slack_ns,0.005803
margay_pqe_eco,latency_spread_cycles,0
margay_pqe_eco,max_delays_ns,0.3
margay_pqe_eco,period_ns,0.8
margay_pqe_eco,power_mw,68.8719
margay_pqe_eco,setup_slack_ns,0.021712
margay_pqe_eco,synth_cells,30277
margay_pqe_eco,timed_endpoints,20224
margay_pqe_eco,wire_length_um,173662
