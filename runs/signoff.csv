name,figure,value
speke_tsr,cell_area_um2,1.24131e+06
speke_tsr,core_area_um2,4.46473e+06
speke_tsr,die_area_um2,8.03156e+06
speke_tsr,hold_slack_ns,0.019349
speke_tsr,period_ns,8.51
speke_tsr,power_mw,93.9887
speke_tsr,setup_slack_ns,0.211767
speke_tsr,synth_cells,47609
