name,figure,value
smr_lane,cell_area_um2,446847
smr_lane,core_area_um2,713735
smr_lane,die_area_um2,732337
smr_lane,excepted_endpoints,0
smr_lane,exceptions,2
smr_lane,hold_slack_ns,0.070085
smr_lane,period_ns,9.524
smr_lane,power_mw,20.6743
smr_lane,setup_slack_ns,0.175887
smr_lane,synth_cells,36645
smr_lane,timed_endpoints,31438
smr_lane,wire_length_um,1.70418e+06
