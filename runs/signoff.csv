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
