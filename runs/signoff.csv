name,figure,value
dtu_tx,bench_ack_to_read_ps,132640
dtu_tx,bench_gate_reopenings_line1,32
dtu_tx,bench_oversubscribed_drops,99
dtu_tx,bench_oversubscribed_other_words_per_kcycle,750
dtu_tx,bench_packets65_words_per_kcycle,1000
dtu_tx,bench_quiet_ack_to_read_ps,132010
dtu_tx,bench_replay_cycles,2956
dtu_tx,bench_replay_words_per_kcycle,866
dtu_tx,bench_short_dtus_expired_bound_line0,206
dtu_tx,bench_short_dtus_words_per_kcycle,1000
dtu_tx,bench_single_packet_cycles,2417
dtu_tx,bench_sym_words_per_kcycle,1000
dtu_tx,cell_area_um2,2.50712e+06
dtu_tx,core_area_um2,6.72979e+06
dtu_tx,die_area_um2,6.84407e+06
dtu_tx,excepted_endpoints,49786
dtu_tx,exceptions,20
dtu_tx,hold_slack_ns,0.138044
dtu_tx,max_delays_ns,84.935
dtu_tx,period_ns,9.435
dtu_tx,power_mw,146.679
dtu_tx,setup_slack_ns,0.667315
dtu_tx,synth_cells,118149
dtu_tx,timed_endpoints,141440
dtu_tx,wire_length_um,1.08121e+07
dtu_tx_eco,bench_ack_to_read_ps,132640
dtu_tx_eco,bench_expired_at_full_rate,118
dtu_tx_eco,bench_gate_reopenings_line1,32
dtu_tx_eco,bench_oversubscribed_drops,91
dtu_tx_eco,bench_oversubscribed_other_words_per_kcycle,750
dtu_tx_eco,bench_packets65_words_per_kcycle,1000
dtu_tx_eco,bench_quiet_ack_to_read_ps,132010
dtu_tx_eco,bench_replay_cycles,2956
dtu_tx_eco,bench_replay_words_per_kcycle,866
dtu_tx_eco,bench_short_dtus_expired_bound_line0,230
dtu_tx_eco,bench_short_dtus_words_per_kcycle,1000
dtu_tx_eco,bench_single_packet_cycles,2417
dtu_tx_eco,bench_sym_words_per_kcycle,1000
dtu_tx_eco,cell_area_um2,2.54238e+06
dtu_tx_eco,core_area_um2,6.72979e+06
dtu_tx_eco,die_area_um2,6.84407e+06
dtu_tx_eco,excepted_endpoints,23416
dtu_tx_eco,exceptions,16
dtu_tx_eco,hold_slack_ns,0.13739
dtu_tx_eco,max_delays_ns,84.935
dtu_tx_eco,period_ns,9.435
dtu_tx_eco,power_mw,150.602
dtu_tx_eco,setup_slack_ns,0.647123
dtu_tx_eco,synth_cells,119022
dtu_tx_eco,timed_endpoints,135618
dtu_tx_eco,wire_length_um,9.91318e+06
dtu_tx_w64,bench_ack_to_read_ps,132640
dtu_tx_w64,bench_expired_at_full_rate,0
dtu_tx_w64,bench_gate_reopenings_line1,32
dtu_tx_w64,bench_oversubscribed_drops,91
dtu_tx_w64,bench_oversubscribed_other_words_per_kcycle,750
dtu_tx_w64,bench_packets65_words_per_kcycle,1000
dtu_tx_w64,bench_quiet_ack_to_read_ps,132010
dtu_tx_w64,bench_replay_cycles,2956
dtu_tx_w64,bench_replay_words_per_kcycle,866
dtu_tx_w64,bench_short_dtus_expired_bound_line0,178
dtu_tx_w64,bench_short_dtus_words_per_kcycle,1000
dtu_tx_w64,bench_single_packet_cycles,2417
dtu_tx_w64,bench_sym_words_per_kcycle,1000
dtu_tx_w64,cell_area_um2,2.623e+06
dtu_tx_w64,core_area_um2,6.86958e+06
dtu_tx_w64,die_area_um2,6.98503e+06
dtu_tx_w64,excepted_endpoints,23884
dtu_tx_w64,exceptions,16
dtu_tx_w64,hold_slack_ns,0.128039
dtu_tx_w64,max_delays_ns,84.935
dtu_tx_w64,period_ns,9.435
dtu_tx_w64,power_mw,155.309
dtu_tx_w64,setup_slack_ns,0.420918
dtu_tx_w64,synth_cells,122762
dtu_tx_w64,timed_endpoints,138380
dtu_tx_w64,wire_length_um,1.18819e+07
