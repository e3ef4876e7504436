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
# Frame buffer 0 in the north-west corner with its pins facing south, frame buffer 1 below it
# mirrored to face north across the accumulator channel, the template SRAM on the east edge with
# its pins level with the channel.
lassign [instances_of $frame_buffer_master] frame_buffer0 frame_buffer1
lassign [master_size $frame_buffer_master] frame_buffer_width frame_buffer_height
place_macro -macro_name $frame_buffer0 -orientation R0 -exact \
  -location [list $west [expr {$north - $frame_buffer_height}]]
place_macro -macro_name $frame_buffer1 -orientation MX -exact \
  -location [list $west [expr {$north - 2 * $frame_buffer_height - $accumulator_channel}]]

set template [lindex [instances_of $template_master] 0]
lassign [master_size $template_master] template_width template_height
set channel_middle [expr {$north - $frame_buffer_height - $accumulator_channel / 2}]
place_macro -macro_name $template -orientation MX -exact \
  -location [list [expr {$east - $template_width}] [expr {$channel_middle - $template_height}]]

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set north_start [expr {$west + $frame_buffer_width + $macro_halo}]
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:$north_start-$east
set lane_start [expr {$west + 0.35 * $core_width}]
set lane_end [expr {$west + 0.55 * $core_width}]
set_io_pin_constraint -pin_names [get_ports $lane_pins] -region bottom:$lane_start-$lane_end -group -order
set_io_pin_constraint -pin_names [get_ports $lane_control_pins] -region bottom:$lane_end-[expr {$lane_end + 40}]
place_pins -hor_layers Metal3 -ver_layers Metal4

# SCAN SWAP
scan_swap

source flow/aoa_element/eco.tcl

source flow/aoa_element/pdn.tcl

# SAVE
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
