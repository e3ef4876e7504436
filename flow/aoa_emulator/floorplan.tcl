source flow/common/setup.tcl
source flow/aoa_emulator/setup.tcl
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

# PARTITIONS
# Four elements in a row along the south edge, element 0 at the west end, above the lane strip.
# Each origin sits on the routing grid (0.48 um across, 0.42 um up), so that the partitions' pins
# stand on the top's tracks; the channels come out a little under their width for it.
lassign [master_size $element_master] element_width element_height
set element_x [expr {ceil($west / 0.48) * 0.48}]
set element_y [expr {ceil(($south + $lane_strip) / 0.42) * 0.42}]
set element_pitch [expr {floor(($element_width + $element_channel) / 0.48) * 0.48}]
foreach element [instances_of $element_master] {
  place_macro -macro_name $element -orientation R0 -exact -location [list $element_x $element_y]
  lappend element_origins $element_x
  set element_x [expr {$element_x + $element_pitch}]
}

# NORTH PIN EDGE
# The top reaches each partition's north pins on Metal4 from outside the partition. A via inside a
# pin lands a Metal4 enclosure 5 nm wider than the 0.2 um pin, onto the partition's obstruction
# beside it, which the router reported as shorts at one pin of each partition in run 10's first
# route. Via3 and Via4 are kept out of a band inside each partition's north edge, a pin deep and
# more.
set element_top [expr {$element_y + $element_height}]
foreach layer_name {Via3 Via4} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach origin $element_origins {
    odb::dbObstruction_create [ord::get_db_block] $layer [ord::microns_to_dbu $origin] \
      [ord::microns_to_dbu [expr {$element_top - $north_pin_via_band}]] \
      [ord::microns_to_dbu [expr {$origin + $element_width}]] [ord::microns_to_dbu $element_top]
  }
}

# SRAMS
# Both SRAMs face south over the tracker's band: the state table centred over the partitions' north
# pins, which the broadcast reaches, and the segment queue over element 3, toward the AXI pins.
set north_pins {}
foreach mterm [[[ord::get_db] findMaster $element_master] getMTerms] {
  if {[regexp {^(bcast|frame|host)_} [$mterm getName]]} {
    lappend north_pins [$mterm getName]
  }
}
lassign [master_pin_span $element_master $north_pins] north_low north_high
set north_middle [expr {([tcl::mathop::+ {*}$element_origins] / 4.0) + ($north_low + $north_high) / 2}]
set sram_y [expr {$element_y + $element_height + $tracker_band}]
set state_table [lindex [instances_of $state_table_master] 0]
lassign [master_size $state_table_master] table_width table_height
place_macro -macro_name $state_table -orientation R0 -exact \
  -location [list [expr {round(($north_middle - $table_width / 2) / 0.48) * 0.48}] $sram_y]
set segment_queue [lindex [instances_of $segment_queue_master] 0]
lassign [master_size $segment_queue_master] queue_width queue_height
place_macro -macro_name $segment_queue -orientation R0 -exact \
  -location [list [expr {round(([lindex $element_origins end] + $element_width - $queue_width) / 0.48) * 0.48}] $sram_y]

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
keep_metal1_off_srams 1.0

# PINS
# Every pin stands where the pin-order file puts it, all on the south edge.
set pin_file [open flow/aoa_emulator/pin_order.csv]
gets $pin_file
set pin_x {}
while {[gets $pin_file line] >= 0} {
  lassign [split $line ,] order pin interface direction layer x y
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
  dict set pin_x $pin $x
}
close $pin_file
set block_db [ord::get_db_block]
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $pin_x [$bterm getName]]} {
    error "pin [$bterm getName] is not in the pin-order file"
  }
}

# LANE PIN BUFFERS
# Each lane pin must stand right under its partition's pin, and takes a buffer in the first row
# above it, so that every lane stub is the same short wire and every port has its own driver.
# Repair leaves these cells and wires as they are.
set first_row [lindex [lsort -integer -index 0 [lmap row [$block_db getRows] {list [lindex [$row getOrigin] 1] $row}]] 0 1]
set site_width [ord::dbu_to_microns [[$first_row getSite] getWidth]]
set buffer_master [[ord::get_db] findMaster $lane_pin_buffer]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
foreach lane {0 1 2 3} origin $element_origins {
  set pairs [list lane_frame lane${lane}_frame fwd_clk fwd_clk$lane]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend pairs "lane_data\[$bit\]" "lane${lane}_data\[$bit\]"
  }
  foreach {partition_pin top_pin} $pairs {
    lassign [master_pin_span $element_master [list $partition_pin]] low high
    set x [expr {round(($origin + ($low + $high) / 2) / 0.48) * 0.48}]
    if {abs($x - [dict get $pin_x $top_pin]) > 0.001} {
      error "the pin-order file puts $top_pin at [dict get $pin_x $top_pin] um, its partition's pin is at $x um"
    }

    set name [string map {[ _ ] {}} $top_pin]
    set port_net [[$block_db findBTerm $top_pin] getNet]
    set buffer [odb::dbInst_create $block_db $buffer_master lane_pin_buffer_$name]
    set stub [odb::dbNet_create $block_db lane_stub_$name]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $stub
    }
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $port_net
    set left [expr {round(($x - $buffer_width / 2 - $west) / $site_width) * $site_width + $west}]
    $buffer setOrient [$first_row getOrient]
    $buffer setLocation [ord::microns_to_dbu $left] [lindex [$first_row getOrigin] 1]
    $buffer setPlacementStatus FIRM
    foreach object [list $buffer $stub $port_net] {
      $object setDoNotTouch 1
    }
  }
}

# SCAN SWAP
scan_swap

source flow/aoa_emulator/pdn.tcl

# SAVE
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
