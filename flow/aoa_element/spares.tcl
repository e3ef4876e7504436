# Grid over the core, as fractions of its width and height, and the radius within which a grid
# point must find free rows (points over the SRAMs drop out).
set spare_grid_x {0.2 0.5 0.8}
set spare_grid_y {0.2 0.5 0.8}
set spare_grid_radius 60.0

# Units that most changes touch: one more cluster at the centre of each one's registers.
set spare_units {
  host_port {u_host_port.*}
  projector {u_path_projector.*}
  stream_reader {u_stream_reader.*}
  accumulator_control {u_tap_accumulator.s*_address* u_tap_accumulator.*valid* u_tap_accumulator.*state*}
}

# Keep-outs: the lane group and fixed cells with a margin, and sites beside each clock tree cell.
set spare_fixed_margin 20.0
set spare_clock_margin 1.92
