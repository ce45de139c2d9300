name,figure,value
cst_bank_group,bench_back_to_back_cycles_per_op,8
cst_bank_group,bench_cycles,8539
cst_bank_group,bench_return_latency_max,21
cst_bank_group,bench_steady_end_ns,9427
cst_bank_group,bench_steady_start_ns,539
cst_bank_group,bench_wave_ops_per_kcycle,500
cst_bank_group,cell_area_um2,5258.82
cst_bank_group,core_area_um2,13943.1
cst_bank_group,die_area_um2,14180.4
cst_bank_group,excepted_endpoints,0
cst_bank_group,exceptions,4
cst_bank_group,hold_slack_ns,0.006322
cst_bank_group,period_ns,1.111
cst_bank_group,power_mw,37.4839
cst_bank_group,setup_slack_ns,0.062014
cst_bank_group,synth_cells,23796
cst_bank_group,timed_endpoints,33016
cst_bank_group,wire_length_um,189467
cst_top,bench_back_to_back_cycles_per_op,8
cst_top,bench_cycles,8539
cst_top,bench_return_latency_max,21
cst_top,bench_steady_end_ns,9427
cst_top,bench_steady_start_ns,539
cst_top,bench_wave_ops_per_kcycle,500
cst_top,cell_area_um2,6069.7
cst_top,core_area_um2,86839.2
cst_top,die_area_um2,87421.4
cst_top,excepted_endpoints,200
cst_top,exceptions,10
cst_top,hold_slack_ns,0.010554
cst_top,max_delays_ns,1.111
cst_top,period_ns,1.111
cst_top,power_mw,165.26
cst_top,setup_slack_ns,0.080634
cst_top,synth_cells,23835
cst_top,timed_endpoints,40380
cst_top,wire_length_um,532068
