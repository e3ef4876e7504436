# Grid over the core, as fractions of its width and height, and the radius within which a grid
# point must find free rows (points over the partitions and SRAMs drop out).
set spare_grid_x {0.1 0.3 0.5 0.7 0.9}
set spare_grid_y {0.6 0.85}
set spare_grid_radius 60.0

# Units that most changes touch: one more cluster at the centre of each one's registers.
set spare_units {
  axi_slave {u_axi.*}
  bridge {u_bridge.*}
  sequencer {u_sequencer.*}
  tracker {u_tracker.frame* u_tracker.pass_stage* u_tracker.path* u_tracker.slot_armed* u_tracker.u_scanner.*}
}

# Keep-outs: the fixed lane pin buffers with a margin, and sites beside each clock tree cell.
set spare_fixed_margin 20.0
set spare_clock_margin 1.92

# A tie-high in each cluster gives a constant 1 without spending an inverter; its output stays open
# until a change uses it.
set spare_tie_high_cell sg13g2_tiehi
