name,figure,value
smr_lane,cell_area_um2,807702
smr_lane,core_area_um2,1.25324e+06
smr_lane,die_area_um2,1.28035e+06
smr_lane,excepted_endpoints,0
smr_lane,exceptions,2
smr_lane,hold_slack_ns,0.093738
smr_lane,period_ns,9.524
smr_lane,power_mw,34.4868
smr_lane,setup_slack_ns,0.06407
smr_lane,synth_cells,53121
smr_lane,timed_endpoints,69856
smr_lane,wire_length_um,3.97598e+06
