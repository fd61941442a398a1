name,figure,value
margay_pqe,bench_cycles,43118
margay_pqe,bench_latency_cycles,29
margay_pqe,bench_max_latency_cycles,29
margay_pqe,bench_min_latency_cycles,29
margay_pqe,bench_mpix_per_s,1247.7
margay_pqe,cell_area_um2,5157.44
margay_pqe,core_area_um2,14011.4
margay_pqe,die_area_um2,14011.4
margay_pqe,excepted_endpoints,8
margay_pqe,exceptions,6
margay_pqe,hold_slack_ns,0.005875
margay_pqe,latency_spread_cycles,0
margay_pqe,max_delays_ns,0.3
margay_pqe,period_ns,0.8
margay_pqe,power_mw,68.8715
margay_pqe,setup_slack_ns,0.021712
margay_pqe,synth_cells,30215
margay_pqe,timed_endpoints,20216
margay_pqe,wire_length_um,173419
