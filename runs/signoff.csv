name,figure,value
avellino_fps,bench_pass_cycles,256
avellino_fps,cell_area_um2,12435.7
avellino_fps,core_area_um2,50220.5
avellino_fps,die_area_um2,52195
avellino_fps,excepted_endpoints,324
avellino_fps,exceptions,26
avellino_fps,hold_slack_ns,0.006853
avellino_fps,max_delays_ns,6
avellino_fps,period_ns,1
avellino_fps,power_mw,125.561
avellino_fps,setup_slack_ns,0.003397
avellino_fps,synth_cells,73609
avellino_fps,timed_endpoints,54236
avellino_fps,wire_length_um,732899
