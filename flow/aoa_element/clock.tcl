source flow/common/setup.tcl
source flow/aoa_element/setup.tcl
source flow/common/report.tcl
read_db $build_dir/place.odb
source flow/common/design.tcl

# CLOCK TREE
# The cells' fanout limit of 8 binds the tree's leaves too.
clock_tree_synthesis -sink_clustering_size 8 -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers once the tree stands.
set ::clock_tree_built 1
source flow/common/design.tcl
estimate_parasitics -placement

# REPAIR
repair_timing -setup
# The SRAMs' inputs need about 1 ns of hold at the slow corner; keep a margin on every end.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# SAVE
write_db $build_dir/cts.odb
write_def $build_dir/cts.def

# REPORTS
estimate_parasitics -placement
report_clock_slack $build_dir/cts.slack.txt
report_clock_skew > $build_dir/cts.skew.txt
report_checks -path_delay min_max -group_path_count 3 -corner slow -format full_clock_expanded > $build_dir/cts.paths.txt
