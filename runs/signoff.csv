name,figure,value
aoa_element,bench_commit_lane_cycles,571
aoa_element,bench_frame_lane_cycles,256
aoa_element,cell_area_um2,352182
aoa_element,core_area_um2,1.22438e+06
aoa_element,die_area_um2,1.2544e+06
aoa_element,excepted_endpoints,248
aoa_element,exceptions,16
aoa_element,hold_slack_ns,0.029073
aoa_element,max_delays_ns,48.333
aoa_element,multicycles,-1
aoa_element,period_ns,8.333
aoa_element,power_mw,8.28053
aoa_element,setup_slack_ns,0.029519
aoa_element,synth_cells,14301
aoa_element,timed_endpoints,13705
aoa_element,wire_length_um,1.24022e+06
aoa_emulator,bench_commit_lane_cycles,571
aoa_emulator,bench_frame_lane_cycles,256
aoa_emulator,cell_area_um2,357803
aoa_emulator,core_area_um2,1.13215e+07
aoa_emulator,die_area_um2,1.14242e+07
aoa_emulator,excepted_endpoints,336
aoa_emulator,exceptions,19
aoa_emulator,hold_slack_ns,0.025079
aoa_emulator,max_delays_ns,48.333
aoa_emulator,multicycles,-1
aoa_emulator,period_ns,8.333
aoa_emulator,power_mw,39.8665
aoa_emulator,setup_slack_ns,0.017533
aoa_emulator,synth_cells,14248
aoa_emulator,timed_endpoints,13734
aoa_emulator,wire_length_um,2.68323e+06
