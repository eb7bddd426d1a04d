name,figure,value
bank_partition,bench_fingerprints_per_kcycle,985
bank_partition,bench_idle_end_ns,6880
bank_partition,bench_idle_start_ns,4293
bank_partition,bench_load_end_ns,4238
bank_partition,bench_load_start_ns,710
bank_partition,bench_uncontended_latency_cycles,11
bank_partition,cell_area_um2,2460.52
bank_partition,core_area_um2,15117.1
bank_partition,die_area_um2,15685.2
bank_partition,excepted_endpoints,0
bank_partition,exceptions,2
bank_partition,hold_slack_ns,0.013015
bank_partition,period_ns,1.176
bank_partition,power_mw,14.8526
bank_partition,setup_slack_ns,0.074579
bank_partition,synth_cells,17052
bank_partition,timed_endpoints,11780
bank_partition,wire_length_um,112749
cancrinite_bf,bench_fingerprints_per_kcycle,985
cancrinite_bf,bench_idle_end_ns,6880
cancrinite_bf,bench_idle_start_ns,4293
cancrinite_bf,bench_load_end_ns,4238
cancrinite_bf,bench_load_start_ns,710
cancrinite_bf,bench_uncontended_latency_cycles,11
cancrinite_bf,cell_area_um2,7862.03
cancrinite_bf,core_area_um2,95626.1
cancrinite_bf,die_area_um2,98446
cancrinite_bf,excepted_endpoints,598
cancrinite_bf,exceptions,16
cancrinite_bf,hold_slack_ns,0.015659
cancrinite_bf,max_delays_ns,1.176
cancrinite_bf,period_ns,1.176
cancrinite_bf,power_mw,103.784
cancrinite_bf,setup_slack_ns,0.01531
cancrinite_bf,synth_cells,45675
cancrinite_bf,timed_endpoints,33262
cancrinite_bf,wire_length_um,514744
