name,figure,value
aoa_element,bench_commit_lane_cycles,571
aoa_element,bench_frame_lane_cycles,256
aoa_element,cell_area_um2,356961
aoa_element,core_area_um2,1.22438e+06
aoa_element,die_area_um2,1.2544e+06
aoa_element,excepted_endpoints,6680
aoa_element,exceptions,15
aoa_element,hold_slack_ns,0.024254
aoa_element,max_delays_ns,48.333
aoa_element,multicycles,-1
aoa_element,period_ns,8.333
aoa_element,power_mw,8.45678
aoa_element,setup_slack_ns,0.026596
aoa_element,synth_cells,14301
aoa_element,timed_endpoints,23772
aoa_element,wire_length_um,1.24219e+06
aoa_emulator,bench_commit_lane_cycles,571
aoa_emulator,bench_frame_lane_cycles,256
aoa_emulator,cell_area_um2,407222
aoa_emulator,core_area_um2,1.13215e+07
aoa_emulator,die_area_um2,1.14242e+07
aoa_emulator,excepted_endpoints,7193
aoa_emulator,exceptions,21
aoa_emulator,hold_slack_ns,0.02308
aoa_emulator,max_delays_ns,48.333
aoa_emulator,multicycles,-1
aoa_emulator,period_ns,8.333
aoa_emulator,power_mw,40.6677
aoa_emulator,setup_slack_ns,0.024351
aoa_emulator,synth_cells,16874
aoa_emulator,timed_endpoints,28678
aoa_emulator,wire_length_um,2.58674e+06
