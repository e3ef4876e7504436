source flow/common/setup.tcl
source flow/aoa_element/setup.tcl
source flow/common/scan.tcl
read_verilog $build_dir/synth/$block.v
link_design $block

# CORE AND ROWS
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
lassign [core_edges] west south east north
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
source flow/common/design.tcl

# MACROS
# The template in the north-west corner with its pins facing south, frame buffer 0 under it with its
# pins facing south, and frame buffer 1 mirrored below to face north across the accumulator
# channel. The east column beside them runs from the south part to the north edge.
set template [lindex [instances_of $template_master] 0]
lassign [master_size $template_master] template_width template_height
place_macro -macro_name $template -orientation R0 -exact \
  -location [list $west [expr {$north - $template_height}]]

lassign [instances_of $frame_buffer_master] frame_buffer0 frame_buffer1
lassign [master_size $frame_buffer_master] frame_buffer_width frame_buffer_height
set frame_buffer0_top [expr {$north - $template_height - $template_gap}]
place_macro -macro_name $frame_buffer0 -orientation R0 -exact \
  -location [list $west [expr {$frame_buffer0_top - $frame_buffer_height}]]
place_macro -macro_name $frame_buffer1 -orientation MX -exact \
  -location [list $west [expr {$frame_buffer0_top - 2 * $frame_buffer_height - $accumulator_channel}]]

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
keep_metal1_off_srams 1.0

# ROWS UNDER THE TEMPLATE
# Frame buffer 0 has no pins on its north edge, so its halo there shrinks to a small margin and the
# rows between it and the template's halo come back whole: the template's input drivers, capture
# registers and buffers stand there by its pins, rather than up to 440 um east of them.
set block_db [ord::get_db_block]
set core_rows [lsort -real -index 0 [lmap row [$block_db getRows] {list [ord::dbu_to_microns [lindex [$row getOrigin] 1]] $row}]]
set row_site [[lindex $core_rows 0 1] getSite]
set row_height [ord::dbu_to_microns [$row_site getHeight]]
set row_x [lindex [[lindex $core_rows 0 1] getOrigin] 0]
set site_count [[lindex $core_rows 0 1] getSiteCount]
set band_low [expr {$frame_buffer0_top + $template_row_margin}]
set band_high [expr {$north - $template_height - $macro_halo}]
for {set index 0} {$south + ($index + 1) * $row_height <= $band_high} {incr index} {
  set y [expr {$south + $index * $row_height}]
  if {$y < $band_low - 0.001} {
    continue
  }
  foreach item $core_rows {
    if {abs([lindex $item 0] - $y) < 0.001} {
      odb::dbRow_destroy [lindex $item 1]
    }
  }
  set orientation [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block_db template_row_$index $row_site $row_x [ord::microns_to_dbu $y] \
    $orientation HORIZONTAL $site_count [$row_site getWidth]
}

# PINS
# The partition keeps release 2.0's pins, which the top and the chip are built against: each pin but
# the lane pins (placed below) stands where the pin table, generated from 2.0's final DEF, has it.
# The pin placer gave those pins from the north-edge and lane-control regions in 2.0 and would move
# them with any change of the netlist.
set lane_start [expr {$west + 0.35 * $core_width}]
set lane_end [expr {$lane_start + ([llength $lane_pins] + 1) * $lane_pin_pitch}]
puts "pins: [place_pins_from_table $pin_table $lane_pins] placed from $pin_table"

# SCAN SWAP
scan_swap

# LANE PLACEMENT
# The lane pins stand at an even pitch, each with its driver and gate in the first row above it and
# its two registers in the rows above those. Neighbouring pins take alternate rows, since a register
# is wider than the pitch. These cells keep their places and cells through every later step, so that
# the pins' paths are alike.
set block_db [ord::get_db_block]
set rows [lsort -integer -index 0 [lmap row [$block_db getRows] {list [lindex [$row getOrigin] 1] $row}]]
set site_width [ord::dbu_to_microns [[[lindex $rows 0 1] getSite] getWidth]]
set register_master [[ord::get_db] findMaster $lane_register_master]
foreach {port rise fall pin} $lane_pin_registers {
  dict set lane_cells $port [list $rise $fall $pin]
}
set column 0
foreach port $lane_pins {
  set x [expr {round(($lane_start + ($column + 0.5) * $lane_pin_pitch) / 0.48) * 0.48}]
  place_pin -pin_name $port -layer Metal4 -location [list $x 0.0] -force_to_die_boundary
  if {[dict exists $lane_cells $port]} {
    lassign [dict get $lane_cells $port] rise fall pin
    set rise_cell [netlist_instance $rise\$*]
    set fall_cell [netlist_instance $fall\$*]
    $rise_cell swapMaster $register_master
    $fall_cell swapMaster $register_master
    set register_width [ord::dbu_to_microns [$register_master getWidth]]
    set driver_cell [netlist_instance $pin.u_driver]
    set gate_cell [netlist_instance $pin.u_gate]
    set driver_width [ord::dbu_to_microns [[$driver_cell getMaster] getWidth]]
    set places [list $driver_cell [expr {$x - $driver_width}] 0 $gate_cell $x 0 \
      $rise_cell [expr {$x - $register_width / 2}] [expr {1 + $column % 2}] \
      $fall_cell [expr {$x - $register_width / 2}] [expr {3 + $column % 2}]]
    foreach {inst left row_index} $places {
      set row [lindex $rows $row_index 1]
      set snapped [expr {round(($left - $west) / $site_width) * $site_width + $west}]
      $inst setOrient [$row getOrient]
      $inst setLocation [ord::microns_to_dbu $snapped] [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
    }
    set_dont_touch [get_cells [list [$gate_cell getName] [$driver_cell getName]]]
    set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells [$gate_cell getName]] -filter "direction == output"]]
    set_dont_touch [get_nets -of_objects [get_ports $port]]
  }
  incr column
}

# LANE GROUP
# The lane clock leaves and the registers' fanout buffers join the lane cells in a band of rows over
# the lane pins.
set region [odb::dbRegion_create $block_db lane_pins]
odb::dbBox_create $region [ord::microns_to_dbu $lane_start] [ord::microns_to_dbu $south] \
  [ord::microns_to_dbu $lane_end] [ord::microns_to_dbu [expr {$south + $lane_group_height}]]
odb::dbGroup_create $region lane_pins

source flow/aoa_element/pdn.tcl

# SAVE
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
