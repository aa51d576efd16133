name,figure,value
cmc_bank,bench_cycles,12389
cmc_bank,bench_dual_bank_rate,2
cmc_bank,bench_dual_bank_rate_table_full,2
cmc_bank,bench_fill_bank_cycles,1
cmc_bank,bench_line_rate,0.5
cmc_bank,bench_mixed_end_ns,13417.6
cmc_bank,bench_mixed_start_ns,9277.6
cmc_bank,bench_single_bank_rate,1
cmc_bank,bench_trigger_latency_cycles,8
cmc_bank,cell_area_um2,4519.09
cmc_bank,core_area_um2,17851.5
cmc_bank,die_area_um2,18440.6
cmc_bank,excepted_endpoints,0
cmc_bank,exceptions,1
cmc_bank,hold_slack_ns,0.005801
cmc_bank,period_ns,1.149
cmc_bank,power_mw,36.3097
cmc_bank,setup_slack_ns,0.04797
cmc_bank,synth_cells,29510
cmc_bank,timed_endpoints,21950
cmc_bank,wire_length_um,324072
cmc_bank_900,bench_cycles,12610
cmc_bank_900,bench_dual_bank_rate,2
cmc_bank_900,bench_dual_bank_rate_table_full,2
cmc_bank_900,bench_fill_bank_cycles,1
cmc_bank_900,bench_line_rate,0.5
cmc_bank_900,bench_mixed_end_ns,13181.1
cmc_bank_900,bench_mixed_start_ns,9147.6
cmc_bank_900,bench_single_bank_rate,1
cmc_bank_900,bench_trigger_latency_cycles,8
cmc_bank_900,cell_area_um2,4519.09
cmc_bank_900,core_area_um2,17851.5
cmc_bank_900,die_area_um2,18440.6
cmc_bank_900,eco_touched_pct,0
cmc_bank_900,excepted_endpoints,0
cmc_bank_900,exceptions,1
cmc_bank_900,hold_slack_ns,0.005801
cmc_bank_900,period_ns,1.111
cmc_bank_900,power_mw,37.0132
cmc_bank_900,setup_slack_ns,0.01123
cmc_bank_900,synth_cells,29510
cmc_bank_900,timed_endpoints,21950
cmc_bank_900,wire_length_um,324072
cmc_top,bench_cycles,12389
cmc_top,bench_dual_bank_rate,2
cmc_top,bench_dual_bank_rate_table_full,2
cmc_top,bench_fill_bank_cycles,1
cmc_top,bench_line_rate,0.5
cmc_top,bench_mixed_end_ns,13417.6
cmc_top,bench_mixed_start_ns,9277.6
cmc_top,bench_single_bank_rate,1
cmc_top,bench_trigger_latency_cycles,8
cmc_top,cell_area_um2,4704.21
cmc_top,core_area_um2,132656
cmc_top,die_area_um2,133909
cmc_top,excepted_endpoints,683
cmc_top,exceptions,12
cmc_top,hold_slack_ns,0.002819
cmc_top,max_delays_ns,16.149
cmc_top,period_ns,1.149
cmc_top,power_mw,167.094
cmc_top,setup_slack_ns,0.02388
cmc_top,synth_cells,13224
cmc_top,timed_endpoints,23720
cmc_top,wire_length_um,703426
cmc_top_900,bench_cycles,12610
cmc_top_900,bench_dual_bank_rate,2
cmc_top_900,bench_dual_bank_rate_table_full,2
cmc_top_900,bench_fill_bank_cycles,1
cmc_top_900,bench_line_rate,0.5
cmc_top_900,bench_mixed_end_ns,13181.1
cmc_top_900,bench_mixed_start_ns,9147.6
cmc_top_900,bench_single_bank_rate,1
cmc_top_900,bench_trigger_latency_cycles,8
cmc_top_900,cell_area_um2,4704.21
cmc_top_900,core_area_um2,132656
cmc_top_900,die_area_um2,133909
cmc_top_900,eco_touched_pct,0.00388772
cmc_top_900,excepted_endpoints,683
cmc_top_900,exceptions,12
cmc_top_900,hold_slack_ns,0.002819
cmc_top_900,max_delays_ns,16.111
cmc_top_900,period_ns,1.111
cmc_top_900,power_mw,170.502
cmc_top_900,setup_slack_ns,0.001042
cmc_top_900,synth_cells,13224
cmc_top_900,timed_endpoints,23720
cmc_top_900,wire_length_um,703426
cmc_tracker,bench_cycles,12389
cmc_tracker,bench_dual_bank_rate,2
cmc_tracker,bench_dual_bank_rate_table_full,2
cmc_tracker,bench_fill_bank_cycles,1
cmc_tracker,bench_line_rate,0.5
cmc_tracker,bench_mixed_end_ns,13417.6
cmc_tracker,bench_mixed_start_ns,9277.6
cmc_tracker,bench_single_bank_rate,1
cmc_tracker,bench_trigger_latency_cycles,8
cmc_tracker,cell_area_um2,6401.09
cmc_tracker,core_area_um2,12921.4
cmc_tracker,die_area_um2,13442.5
cmc_tracker,excepted_endpoints,0
cmc_tracker,exceptions,1
cmc_tracker,hold_slack_ns,0.004471
cmc_tracker,period_ns,1.149
cmc_tracker,power_mw,14.978
cmc_tracker,setup_slack_ns,0.008221
cmc_tracker,synth_cells,35937
cmc_tracker,timed_endpoints,29462
cmc_tracker,wire_length_um,384900
cmc_tracker_900,bench_cycles,12610
cmc_tracker_900,bench_dual_bank_rate,2
cmc_tracker_900,bench_dual_bank_rate_table_full,2
cmc_tracker_900,bench_fill_bank_cycles,1
cmc_tracker_900,bench_line_rate,0.5
cmc_tracker_900,bench_mixed_end_ns,13181.1
cmc_tracker_900,bench_mixed_start_ns,9147.6
cmc_tracker_900,bench_single_bank_rate,1
cmc_tracker_900,bench_trigger_latency_cycles,8
cmc_tracker_900,cell_area_um2,6404.59
cmc_tracker_900,core_area_um2,12921.4
cmc_tracker_900,die_area_um2,13442.5
cmc_tracker_900,eco_touched_pct,0.970116
cmc_tracker_900,excepted_endpoints,0
cmc_tracker_900,exceptions,1
cmc_tracker_900,hold_slack_ns,0.005258
cmc_tracker_900,period_ns,1.111
cmc_tracker_900,power_mw,15.3799
cmc_tracker_900,setup_slack_ns,0.008066
cmc_tracker_900,synth_cells,35937
cmc_tracker_900,timed_endpoints,29462
cmc_tracker_900,wire_length_um,384922
