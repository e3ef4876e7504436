name,figure,value
aoa_element,bench_commit_lane_cycles,635
aoa_element,bench_frame_lane_cycles,256
aoa_element,cell_area_um2,357275
aoa_element,core_area_um2,1.22438e+06
aoa_element,die_area_um2,1.2544e+06
aoa_element,excepted_endpoints,248
aoa_element,exceptions,16
aoa_element,hold_slack_ns,0.028026
aoa_element,max_delays_ns,48.333
aoa_element,multicycles,-1
aoa_element,period_ns,8.333
aoa_element,power_mw,19.3911
aoa_element,setup_slack_ns,0.029672
aoa_element,synth_cells,16154
aoa_element,timed_endpoints,13229
aoa_element,wire_length_um,1.33695e+06
aoa_element.eco1,bench_commit_lane_cycles,635
aoa_element.eco1,bench_frame_lane_cycles,256
aoa_element.eco1,cell_area_um2,361086
aoa_element.eco1,core_area_um2,1.22438e+06
aoa_element.eco1,die_area_um2,1.2544e+06
aoa_element.eco1,excepted_endpoints,248
aoa_element.eco1,exceptions,16
aoa_element.eco1,hold_slack_ns,0.028026
aoa_element.eco1,max_delays_ns,48.333
aoa_element.eco1,multicycles,-1
aoa_element.eco1,period_ns,8.333
aoa_element.eco1,power_mw,19.394
aoa_element.eco1,setup_slack_ns,0.029672
aoa_element.eco1,synth_cells,16154
aoa_element.eco1,timed_endpoints,13229
aoa_element.eco1,wire_length_um,1.34098e+06
aoa_emulator,bench_commit_lane_cycles,635
aoa_emulator,bench_frame_lane_cycles,256
aoa_emulator,cell_area_um2,363203
aoa_emulator,core_area_um2,1.13215e+07
aoa_emulator,die_area_um2,1.14242e+07
aoa_emulator,excepted_endpoints,336
aoa_emulator,exceptions,19
aoa_emulator,hold_slack_ns,0.011954
aoa_emulator,max_delays_ns,48.333
aoa_emulator,multicycles,-1
aoa_emulator,period_ns,8.333
aoa_emulator,power_mw,92.4394
aoa_emulator,setup_slack_ns,0.021497
aoa_emulator,synth_cells,16394
aoa_emulator,timed_endpoints,13212
aoa_emulator,wire_length_um,2.63924e+06
aoa_emulator.eco1,bench_commit_lane_cycles,635
aoa_emulator.eco1,bench_frame_lane_cycles,256
aoa_emulator.eco1,cell_area_um2,367331
aoa_emulator.eco1,core_area_um2,1.13215e+07
aoa_emulator.eco1,die_area_um2,1.14242e+07
aoa_emulator.eco1,excepted_endpoints,336
aoa_emulator.eco1,exceptions,19
aoa_emulator.eco1,hold_slack_ns,0.011948
aoa_emulator.eco1,max_delays_ns,48.333
aoa_emulator.eco1,multicycles,-1
aoa_emulator.eco1,period_ns,8.333
aoa_emulator.eco1,power_mw,92.4522
aoa_emulator.eco1,setup_slack_ns,0.021497
aoa_emulator.eco1,synth_cells,16394
aoa_emulator.eco1,timed_endpoints,13212
aoa_emulator.eco1,wire_length_um,2.64261e+06
aoa_emulator.eco2,bench_commit_lane_cycles,635
aoa_emulator.eco2,bench_frame_lane_cycles,256
aoa_emulator.eco2,cell_area_um2,367331
aoa_emulator.eco2,core_area_um2,1.13215e+07
aoa_emulator.eco2,die_area_um2,1.14242e+07
aoa_emulator.eco2,excepted_endpoints,336
aoa_emulator.eco2,exceptions,19
aoa_emulator.eco2,hold_slack_ns,0.016198
aoa_emulator.eco2,max_delays_ns,48.333
aoa_emulator.eco2,multicycles,-1
aoa_emulator.eco2,period_ns,8.333
aoa_emulator.eco2,power_mw,92.4537
aoa_emulator.eco2,setup_slack_ns,0.021497
aoa_emulator.eco2,synth_cells,16395
aoa_emulator.eco2,timed_endpoints,13212
aoa_emulator.eco2,wire_length_um,2.65129e+06
