name,figure,value
ofdr_engine,bench_lanes,3
ofdr_engine,bench_passes,22
ofdr_engine,bench_window_cycles,90156
ofdr_engine,cell_area_um2,503814
ofdr_engine,core_area_um2,6.49275e+06
ofdr_engine,die_area_um2,6.71238e+06
ofdr_engine,excepted_endpoints,1732
ofdr_engine,exceptions,19
ofdr_engine,hold_slack_ns,0.075032
ofdr_engine,lane_slots,66
ofdr_engine,max_delays_ns,77.764
ofdr_engine,pass_cycles,4098
ofdr_engine,period_ns,11.764
ofdr_engine,power_mw,85.6225
ofdr_engine,setup_slack_ns,1.25508
ofdr_engine,synth_cells,63961
ofdr_engine,timed_endpoints,28387
ofdr_engine,wire_length_um,2.36799e+06
