name,figure,value
cst_bank_group,bench_back_to_back_cycles_per_op,8
cst_bank_group,bench_cycles,8539
cst_bank_group,bench_return_latency_max,21
cst_bank_group,bench_steady_end_ns,9427
cst_bank_group,bench_steady_start_ns,539
cst_bank_group,bench_wave_ops_per_kcycle,500
cst_bank_group,cell_area_um2,5188.89
cst_bank_group,core_area_um2,14264.8
cst_bank_group,die_area_um2,14505.6
cst_bank_group,excepted_endpoints,0
cst_bank_group,exceptions,4
cst_bank_group,hold_slack_ns,0.010318
cst_bank_group,period_ns,1.111
cst_bank_group,power_mw,37.8096
cst_bank_group,setup_slack_ns,0.046316
cst_bank_group,synth_cells,23709
cst_bank_group,timed_endpoints,33120
cst_bank_group,wire_length_um,207117
cst_top,bench_back_to_back_cycles_per_op,8
cst_top,bench_cycles,8539
cst_top,bench_return_latency_max,21
cst_top,bench_steady_end_ns,9427
cst_top,bench_steady_start_ns,539
cst_top,bench_wave_ops_per_kcycle,500
cst_top,cell_area_um2,5673.66
cst_top,core_area_um2,82989.8
cst_top,die_area_um2,83559
cst_top,excepted_endpoints,200
cst_top,exceptions,10
cst_top,hold_slack_ns,0.01696
cst_top,max_delays_ns,1.111
cst_top,period_ns,1.111
cst_top,power_mw,167.282
cst_top,setup_slack_ns,0.139075
cst_top,synth_cells,21510
cst_top,timed_endpoints,39072
cst_top,wire_length_um,598183
