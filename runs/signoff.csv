name,figure,value
speke_tsr,bench_dropped_packets,0
speke_tsr,bench_out_packet_cycles,376
speke_tsr,bench_pcr_error_ticks,1.45
speke_tsr,cell_area_um2,1.27217e+06
speke_tsr,core_area_um2,4.46473e+06
speke_tsr,die_area_um2,8.03156e+06
speke_tsr,excepted_endpoints,972
speke_tsr,exceptions,15
speke_tsr,hold_slack_ns,0.049507
speke_tsr,max_delays_ns,21.01
speke_tsr,multicycles,3
speke_tsr,period_ns,8.51
speke_tsr,power_mw,97.1699
speke_tsr,setup_slack_ns,0.255078
speke_tsr,synth_cells,47609
speke_tsr,timed_endpoints,81733
speke_tsr,wire_length_um,4.48602e+06
