name,figure,value
fhc_lane,bench_lane_samples_per_cycle,1
fhc_lane,cell_area_um2,5948.14
fhc_lane,core_area_um2,10073.8
fhc_lane,die_area_um2,10520.2
fhc_lane,excepted_endpoints,2672
fhc_lane,exceptions,8
fhc_lane,hold_slack_ns,-0.140452
fhc_lane,max_delays_ns,0.8
fhc_lane,period_ns,4.069
fhc_lane,power_mw,5.02326
fhc_lane,setup_slack_ns,-0.029169
fhc_lane,synth_cells,30648
fhc_lane,timed_endpoints,35819
fhc_lane,wire_length_um,289813
