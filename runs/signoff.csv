name,figure,value
smr_lane,cell_area_um2,789316
smr_lane,core_area_um2,1.25356e+06
smr_lane,die_area_um2,1.27766e+06
smr_lane,excepted_endpoints,0
smr_lane,exceptions,2
smr_lane,hold_slack_ns,0.099709
smr_lane,period_ns,9.524
smr_lane,power_mw,31.0482
smr_lane,setup_slack_ns,0.266017
smr_lane,synth_cells,53254
smr_lane,timed_endpoints,69952
smr_lane,wire_length_um,3.41407e+06
