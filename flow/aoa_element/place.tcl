source flow/common/setup.tcl
source flow/aoa_element/setup.tcl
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
# Every switching port but the lane pins, which their drivers serve, gets a buffer.
buffer_ports -inputs -outputs

# LANE REGISTERS
# Each lane pin register drives its pin gate and one buffer right beside it, which takes the
# register's other loads and the scan chain, so that the pin paths stay short and alike.
set fanout_master [[ord::get_db] findMaster $lane_fanout_buffer]
set group [[ord::get_db_block] findGroup lane_pins]
foreach {port rise fall pin} $lane_pin_registers {
  set gate [netlist_instance $pin.u_gate]
  foreach register [list $rise $fall] {
    set inst [netlist_instance $register\$*]
    set q_net [[$inst findITerm Q] getNet]
    set name [string map {[ _ ] {} . _} $register]
    set buffer [odb::dbInst_create [ord::get_db_block] $fanout_master lane_fanout_$name]
    set fanout_net [odb::dbNet_create [ord::get_db_block] lane_loads_$name]
    foreach iterm [$q_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $fanout_net
        $load setDoNotTouch $kept
      }
    }
    foreach bterm [$q_net getBTerms] {
      $bterm disconnect
      $bterm connect $fanout_net
    }
    [$buffer findITerm A] connect $q_net
    [$buffer findITerm X] connect $fanout_net
    lassign [$inst getLocation] x y
    $buffer setOrient [$inst getOrient]
    $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $buffer setPlacementStatus FIRM
    $group addInst $buffer
    lappend lane_registers [get_cells [$inst getName]] [get_cells [$buffer getName]]
  }
}
global_connect
foreach cell $lane_registers {
  set_dont_touch $cell
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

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
