name,figure,value
cmc_tracker,bench_cycles,11494
cmc_tracker,bench_dual_bank_rate,2
cmc_tracker,bench_fill_bank_cycles,1
cmc_tracker,bench_line_rate,0.5
cmc_tracker,bench_mixed_end_ns,12396.4
cmc_tracker,bench_mixed_start_ns,8242.6
cmc_tracker,bench_single_bank_rate,1
cmc_tracker,bench_trigger_latency_cycles,8
cmc_tracker,cell_area_um2,8318.69
cmc_tracker,core_area_um2,17415.5
cmc_tracker,die_area_um2,17995.6
cmc_tracker,excepted_endpoints,0
cmc_tracker,exceptions,1
cmc_tracker,hold_slack_ns,-0.009715
cmc_tracker,period_ns,1.149
cmc_tracker,power_mw,15.0944
cmc_tracker,setup_slack_ns,-0.077251
cmc_tracker,synth_cells,46102
cmc_tracker,timed_endpoints,37984
cmc_tracker,wire_length_um,514512
