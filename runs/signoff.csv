name,figure,value
speke_tsr,bench_dropped_packets,0
speke_tsr,bench_flows,1024
speke_tsr,bench_out_packet_cycles,376
speke_tsr,bench_pcr_error_ticks,1.45
speke_tsr,bench_slots,85
speke_tsr,cell_area_um2,1.3373e+06
speke_tsr,core_area_um2,4.46473e+06
speke_tsr,die_area_um2,8.03156e+06
speke_tsr,excepted_endpoints,972
speke_tsr,exceptions,15
speke_tsr,hold_slack_ns,0.065441
speke_tsr,max_delays_ns,21.01
speke_tsr,multicycles,3
speke_tsr,period_ns,8.51
speke_tsr,power_mw,69.4075
speke_tsr,setup_slack_ns,0.550505
speke_tsr,synth_cells,40284
speke_tsr,timed_endpoints,87395
speke_tsr,wire_length_um,4.54706e+06
speke_tsr_125,bench_dropped_packets,0
speke_tsr_125,bench_flows,1024
speke_tsr_125,bench_out_packet_cycles,376
speke_tsr_125,bench_pcr_error_ticks,0.93
speke_tsr_125,bench_slots,85
speke_tsr_125,cell_area_um2,1.3373e+06
speke_tsr_125,core_area_um2,4.46473e+06
speke_tsr_125,core_power_mw,39.1598
speke_tsr_125,die_area_um2,8.03156e+06
speke_tsr_125,excepted_endpoints,972
speke_tsr_125,exceptions,15
speke_tsr_125,hold_slack_ns,0.065441
speke_tsr_125,max_delays_ns,20.5
speke_tsr_125,multicycles,3
speke_tsr_125,period_ns,8
speke_tsr_125,power_mw,72.1305
speke_tsr_125,setup_slack_ns,0.206935
speke_tsr_125,synth_cells,40284
speke_tsr_125,timed_endpoints,87395
speke_tsr_125,wire_length_um,4.54706e+06
speke_tsr_2k,bench_dropped_packets,0
speke_tsr_2k,bench_flows,2048
speke_tsr_2k,bench_out_packet_cycles,376
speke_tsr_2k,bench_pcr_error_ticks,1.53
speke_tsr_2k,bench_slots,170
speke_tsr_2k,cell_area_um2,1.34594e+06
speke_tsr_2k,core_area_um2,5.70828e+06
speke_tsr_2k,die_area_um2,9.6721e+06
speke_tsr_2k,excepted_endpoints,972
speke_tsr_2k,exceptions,15
speke_tsr_2k,hold_slack_ns,0.030754
speke_tsr_2k,max_delays_ns,21.01
speke_tsr_2k,multicycles,3
speke_tsr_2k,period_ns,8.51
speke_tsr_2k,power_mw,68.282
speke_tsr_2k,setup_slack_ns,0.199121
speke_tsr_2k,synth_cells,40558
speke_tsr_2k,timed_endpoints,88975
speke_tsr_2k,wire_length_um,4.46334e+06
