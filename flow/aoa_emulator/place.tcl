source flow/common/setup.tcl
source flow/aoa_emulator/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
read_db $build_dir/floorplan.odb
source flow/common/design.tcl

# FIRST PLACEMENT
global_placement -density $placement_density
write_db $build_dir/place_first.odb

# LANE CLOCK REGISTERS
# The top's own lane_clk registers are fixed in the lane strip, in its upper whole row, in the
# placer's order from west to east, so that their tree from the fork runs along the strip. Left
# above the partitions they took a tree of 1.96 ns round the row's east end, later than the
# partitions' lane data, and the lane outputs missed hold in shift by 0.21 ns.
set block_db [ord::get_db_block]
lassign [core_edges] west south east north
set lane_register_y [ord::microns_to_dbu [expr {$south + $lane_strip * 2 / 3}]]
set core_width [[$block_db getCoreArea] dx]
set lane_row ""
foreach row [$block_db getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {[[$row getBBox] dx] != $core_width} {
    continue
  }
  if {$lane_row eq "" || abs($row_y - $lane_register_y) < abs([lindex [$lane_row getOrigin] 1] - $lane_register_y)} {
    set lane_row $row
  }
}
lassign [$lane_row getOrigin] row_x row_y
set site_width [[$lane_row getSite] getWidth]
set lane_registers {}
foreach inst [scan_registers] {
  if {[lindex [clock_class $inst] 0] eq "lane_clk"} {
    lappend lane_registers [list [lindex [$inst getLocation] 0] $inst]
  }
}
if {[llength $lane_registers] != $lane_register_count} {
  error "[llength $lane_registers] lane_clk registers at the top, expected $lane_register_count"
}
set next_x $row_x
foreach entry [lsort -integer -index 0 $lane_registers] {
  lassign $entry x inst
  set x [expr {max($x, $next_x)}]
  set x [expr {$row_x + int(ceil(double($x - $row_x) / $site_width)) * $site_width}]
  $inst setOrient [$lane_row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  set next_x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
}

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
