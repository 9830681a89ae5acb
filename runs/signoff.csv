name,figure,value
trace_decoder,bench_latency_max_cycles,9
trace_decoder,bench_message_bits_per_cycle,64
trace_decoder,bench_messages_per_cycle,2
trace_decoder,cell_area_um2,411725
trace_decoder,core_area_um2,1.58714e+06
trace_decoder,die_area_um2,1.6425e+06
trace_decoder,excepted_endpoints,8746
trace_decoder,exceptions,14
trace_decoder,hold_slack_ns,0.016652
trace_decoder,max_delays_ns,7.14
trace_decoder,period_ns,7.14
trace_decoder,power_mw,55.5068
trace_decoder,setup_slack_ns,1.10054
trace_decoder,synth_cells,16840
trace_decoder,timed_endpoints,24975
trace_decoder,wire_length_um,1.76637e+06
trace_decoder-ecob,bench_latency_max_cycles,9
trace_decoder-ecob,bench_message_bits_per_cycle,64
trace_decoder-ecob,bench_messages_per_cycle,2
trace_decoder-ecob,cell_area_um2,412286
trace_decoder-ecob,core_area_um2,1.58714e+06
trace_decoder-ecob,die_area_um2,1.6425e+06
trace_decoder-ecob,excepted_endpoints,8770
trace_decoder-ecob,exceptions,14
trace_decoder-ecob,hold_slack_ns,0.016652
trace_decoder-ecob,max_delays_ns,7.14
trace_decoder-ecob,period_ns,7.14
trace_decoder-ecob,power_mw,55.5566
trace_decoder-ecob,setup_slack_ns,1.09923
trace_decoder-ecob,synth_cells,16870
trace_decoder-ecob,timed_endpoints,24999
trace_decoder-ecob,wire_length_um,1.77785e+06
trace_decoder-revb,bench_latency_max_cycles,9
trace_decoder-revb,bench_message_bits_per_cycle,64
trace_decoder-revb,bench_messages_per_cycle,2
trace_decoder-revb,cell_area_um2,414315
trace_decoder-revb,core_area_um2,1.58714e+06
trace_decoder-revb,die_area_um2,1.6425e+06
trace_decoder-revb,excepted_endpoints,8794
trace_decoder-revb,exceptions,14
trace_decoder-revb,hold_slack_ns,0.016755
trace_decoder-revb,max_delays_ns,7.14
trace_decoder-revb,period_ns,7.14
trace_decoder-revb,power_mw,55.8004
trace_decoder-revb,setup_slack_ns,0.113247
trace_decoder-revb,synth_cells,17065
trace_decoder-revb,timed_endpoints,25071
trace_decoder-revb,wire_length_um,1.8075e+06
trace_decoder_compact,bench_latency_max_cycles,9
trace_decoder_compact,bench_message_bits_per_cycle,64
trace_decoder_compact,bench_messages_per_cycle,2
trace_decoder_compact,cell_area_um2,411872
trace_decoder_compact,core_area_um2,1.42028e+06
trace_decoder_compact,die_area_um2,1.47233e+06
trace_decoder_compact,die_aspect,1.20852
trace_decoder_compact,excepted_endpoints,8794
trace_decoder_compact,exceptions,14
trace_decoder_compact,hold_slack_ns,0.069484
trace_decoder_compact,max_delays_ns,7.14
trace_decoder_compact,period_ns,7.14
trace_decoder_compact,power_mw,54.1857
trace_decoder_compact,setup_slack_ns,0.329677
trace_decoder_compact,synth_cells,17065
trace_decoder_compact,timed_endpoints,25071
trace_decoder_compact,wire_length_um,1.53572e+06
trace_decoder_deep,bench_drain_last_word_cycles,4784
trace_decoder_deep,bench_drain_start_cycles,8
trace_decoder_deep,bench_drain_words,2048
trace_decoder_deep,bench_drain_words_per_cycle,0.4286
trace_decoder_deep,bench_latency_max_cycles,9
trace_decoder_deep,bench_message_bits_per_cycle,64
trace_decoder_deep,bench_messages_per_cycle,2
trace_decoder_deep,cell_area_um2,410951
trace_decoder_deep,core_area_um2,2.05676e+06
trace_decoder_deep,die_area_um2,2.12271e+06
trace_decoder_deep,die_aspect,1.82902
trace_decoder_deep,excepted_endpoints,8894
trace_decoder_deep,exceptions,14
trace_decoder_deep,hold_slack_ns,0.092845
trace_decoder_deep,max_delays_ns,7.14
trace_decoder_deep,period_ns,7.14
trace_decoder_deep,power_mw,56.4335
trace_decoder_deep,setup_slack_ns,0.320657
trace_decoder_deep,synth_cells,16950
trace_decoder_deep,timed_endpoints,25271
trace_decoder_deep,wire_length_um,1.82746e+06
trace_decoder_fast,bench_latency_max_cycles,9
trace_decoder_fast,bench_message_bits_per_cycle,64
trace_decoder_fast,bench_messages_per_cycle,2
trace_decoder_fast,cell_area_um2,414930
trace_decoder_fast,core_area_um2,1.42028e+06
trace_decoder_fast,die_area_um2,1.47233e+06
trace_decoder_fast,excepted_endpoints,8794
trace_decoder_fast,exceptions,14
trace_decoder_fast,hold_slack_ns,0.078453
trace_decoder_fast,max_delays_ns,5.714
trace_decoder_fast,period_ns,5.714
trace_decoder_fast,power_mw,67.8744
trace_decoder_fast,setup_slack_ns,0.079899
trace_decoder_fast,synth_cells,16990
trace_decoder_fast,timed_endpoints,25071
trace_decoder_fast,wire_length_um,1.6196e+06
trace_decoder_lp,bench_latency_max_cycles,9
trace_decoder_lp,bench_message_bits_per_cycle,64
trace_decoder_lp,bench_messages_per_cycle,2
trace_decoder_lp,cell_area_um2,428890
trace_decoder_lp,core_area_um2,1.42028e+06
trace_decoder_lp,die_area_um2,1.47233e+06
trace_decoder_lp,excepted_endpoints,8966
trace_decoder_lp,exceptions,14
trace_decoder_lp,hold_slack_ns,0.073402
trace_decoder_lp,max_delays_ns,7.14
trace_decoder_lp,period_ns,7.14
trace_decoder_lp,power_mw,37.1467
trace_decoder_lp,setup_slack_ns,1.31404
trace_decoder_lp,synth_cells,16650
trace_decoder_lp,timed_endpoints,25321
trace_decoder_lp,wire_length_um,1.60597e+06
trace_decoder_lp-ecoc,bench_latency_max_cycles,9
trace_decoder_lp-ecoc,bench_message_bits_per_cycle,64
trace_decoder_lp-ecoc,bench_messages_per_cycle,2
trace_decoder_lp-ecoc,cell_area_um2,428890
trace_decoder_lp-ecoc,core_area_um2,1.42028e+06
trace_decoder_lp-ecoc,die_area_um2,1.47233e+06
trace_decoder_lp-ecoc,excepted_endpoints,8982
trace_decoder_lp-ecoc,exceptions,14
trace_decoder_lp-ecoc,hold_slack_ns,0.07393
trace_decoder_lp-ecoc,max_delays_ns,7.14
trace_decoder_lp-ecoc,period_ns,7.14
trace_decoder_lp-ecoc,power_mw,37.1917
trace_decoder_lp-ecoc,setup_slack_ns,1.21561
trace_decoder_lp-ecoc,synth_cells,16679
trace_decoder_lp-ecoc,timed_endpoints,25329
trace_decoder_lp-ecoc,wire_length_um,1.61867e+06
