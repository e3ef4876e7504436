# CORE
# Square, at the specification's utilization (the plan's Floorplan section).
set core_width 1110.0
set core_height 1110.0
set core_margin 5.0

# MACROS
set frame_buffer_master RM_IHPSG13_2P_256x32_c2_bm_bist
set template_master RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_halo 25.0
# Room between the frame buffers for the accumulator's rows, halos included.
set accumulator_channel 170.0
# Between the template and frame buffer 0, for the template's pin wires on their way east.
set template_gap 40.0
# Frame buffer 0's halo on its north edge, which has no pins.
set template_row_margin 2.0

# PINS
# Release 2.0's pins (area.mk: make pin-tables); the floorplan places them from it, and the pin check
# holds the final DEF to it. The edges below are what the floorplan check holds the placed pins to.
set pin_table flow/aoa_element/pin_shapes.csv
set north_pins {core_clk core_rst_n stream_rst_n bcast_* frame_* host_* element_id* scan_* test_mode}
set lane_pins {lane_data[0] lane_data[1] lane_data[2] lane_data[3] lane_data[4] lane_data[5] lane_data[6] lane_data[7]
  lane_frame fwd_clk lane_data[8] lane_data[9] lane_clk
  lane_data[10] lane_data[11] lane_data[12] lane_data[13] lane_data[14] lane_data[15]}
set lane_control_pins {lane_rst_n lane_run lane_ready lane_error}

# SCAN
# Four chains of a quarter of the registers each. Chain 3 starts with the lane_clk registers,
# falling edge first, and fills up with core_clk registers behind a lockup latch; chains 0 to 2 hold
# core_clk registers only, in serpentine order over rows of the core.
set scan_chains {
  {0 {core_clk rise}}
  {1 {core_clk rise}}
  {2 {core_clk rise}}
  {3 {lane_clk fall} {lane_clk rise} {core_clk rise}}
}
set scan_order rows
set scan_band 40.0
set scan_partition_end {}
# No segment ends on a synchronizer's first stage or on a lane pin register.
set scan_end_avoid {*.stage1* u_ddr_output.*}
# Scan enable tree from the pin, of the 12 ns that capture leaves it (design.tcl).
set scan_enable_bound 4.0

# CLOCK TREE AND REPAIR
# The cells' fanout limit of 8 binds the tree's leaves too.
set clock_leaf_fanout 8
# Every size: shorter lists saved at most 6% of the tree and made the top's lane pins fail hold.
set clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set clock_max_skew 0.15
set hold_margin 0.1

# ROUTING
set signal_top_layer Metal5
set routing_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set cap_margin 20

# PLACEMENT
# Limit for the routed database; the placed one must stay under it.
set utilization_limit 52
set placement_density 0.62

# LANE PINS
# Each lane pin with its rising-edge and falling-edge registers and the ddr_pin instance that holds
# its gate and driver.
set lane_register_master sg13g2_sdfrbpq_2
set lane_fanout_buffer sg13g2_buf_1
set lane_group_height 30.0
set lane_pin_pitch 12.0
set lane_pin_registers {
  lane_frame u_ddr_output.frame_rise u_ddr_output.frame_fall u_ddr_output.u_frame_pin
  fwd_clk u_ddr_output.clock_rise u_ddr_output.clock_fall u_ddr_output.u_clock_pin
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend lane_pin_registers "lane_data\[$bit\]" "u_ddr_output.data_rise\[$bit\]" "u_ddr_output.data_fall\[$bit\]" \
    "u_ddr_output.g_data\[$bit\].u_pin"
}

# LANE CLOCK BRANCH
# Leaves driven straight from the lane_clk pin: buffers for the rising-edge registers, inverters for
# the falling-edge ones. The rest of lane_clk gets its tree behind one root buffer.
set lane_leaf_buffer sg13g2_buf_8
set lane_leaf_inverter sg13g2_inv_2
set lane_leaf_fanout 6
set lane_logic_root sg13g2_buf_4
