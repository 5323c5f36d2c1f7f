name,figure,value
smr_lane,cell_area_um2,788160
smr_lane,core_area_um2,1.25368e+06
smr_lane,die_area_um2,1.27748e+06
smr_lane,excepted_endpoints,0
smr_lane,exceptions,2
smr_lane,hold_slack_ns,0.101363
smr_lane,period_ns,9.524
smr_lane,power_mw,30.02
smr_lane,setup_slack_ns,0.303992
smr_lane,synth_cells,53254
smr_lane,timed_endpoints,69952
smr_lane,wire_length_um,2.9486e+06
