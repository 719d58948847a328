name,figure,value
yadkin_nfa,bench_cycles_per_byte,8.045
yadkin_nfa,bench_full_load_end_ns,34898
yadkin_nfa,bench_full_load_start_ns,32698
yadkin_nfa,bench_idle_end_ns,7453
yadkin_nfa,bench_idle_start_ns,5253
yadkin_nfa,bench_loop_cycles_per_byte,7.036
yadkin_nfa,bench_partial_end_ns,7758
yadkin_nfa,bench_partial_quiet_end_ns,18072
yadkin_nfa,bench_partial_quiet_start_ns,15872
yadkin_nfa,bench_partial_start_ns,5558
yadkin_nfa,bench_rated_a_cycles_per_byte,7.038
yadkin_nfa,bench_rated_b_cycles_per_byte,8.045
yadkin_nfa,bench_rated_c_cycles_per_byte,6.041
yadkin_nfa,bench_rated_workload_cycles_per_byte,6.039
yadkin_nfa,bench_sparse_cycles_per_byte,8.055
yadkin_nfa,cell_area_um2,8497.21
yadkin_nfa,core_area_um2,22437.5
yadkin_nfa,die_area_um2,23761.3
yadkin_nfa,excepted_endpoints,1790
yadkin_nfa,exceptions,17
yadkin_nfa,hold_slack_ns,0.004463
yadkin_nfa,max_delays_ns,6
yadkin_nfa,period_ns,1
yadkin_nfa,power_mw,27.2163
yadkin_nfa,setup_slack_ns,0.011353
yadkin_nfa,synth_cells,52379
yadkin_nfa,timed_endpoints,35648
yadkin_nfa,wire_length_um,517606
