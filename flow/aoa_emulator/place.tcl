source flow/common/setup.tcl
source flow/aoa_emulator/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
read_db $build_dir/floorplan.odb
source flow/common/design.tcl

# FIRST PLACEMENT
global_placement -density $placement_density
write_db $build_dir/place_first.odb

# SCAN STITCH
scan_stitch $scan_chains $scan_band $scan_order $scan_end_avoid $scan_partition_end

# PORT BUFFERS
# Every switching port but the lane pins, which have theirs from the floorplan, gets a buffer.
buffer_ports -inputs -outputs

# TIMED PLACEMENT
global_placement -incremental -timing_driven -density $placement_density
source flow/common/clock_gates.tcl
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# SAVE
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v

# REPORTS
estimate_parasitics -placement
report_clock_slack $build_dir/place.slack.txt
report_checks -path_delay max -group_path_count 3 -corner slow -format full_clock_expanded > $build_dir/place.paths.txt
report_design_area
