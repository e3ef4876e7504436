# CORE
# Four partitions of 1120 um with three 40 um channels and a 170 um east end; twice as wide as tall.
set core_width 4770.0
set core_height 2380.0
set core_margin 5.0

# PARTITIONS
set element_master aoa_element
set element_channel 40.0
# Rows under the partitions for the lane_clk spine and the lane pin stubs.
set lane_strip 50.0
# Band inside each partition's north edge kept free of the top's Via3 and Via4 (the pins are
# 0.72 um deep).
set north_pin_via_band 1.0

# MACROS
set state_table_master RM_IHPSG13_1P_64x64_c2_bm_bist
set segment_queue_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_halo 20.0
# Rows between the partitions' north pins and the SRAMs' pins, for the tracker and the broadcast.
set tracker_band 180.0

# PINS
set lane_pins {lane*_data* lane*_frame fwd_clk*}
set axi_pins {s_axi_*}
set clock_reset_pins {core_clk cfg_clk lane_clk core_rst_n cfg_rst_n lane_rst_n}
set test_pins {scan_en test_mode scan_in* scan_out*}

# SCAN
# Each chain runs through two of a partition's chains (the RTL joins them), then through an eighth
# of the top's own registers. The core_clk registers are split over the chains in columns of the
# core from west to east, in the partitions' order; chain 6 ends with the lane_clk registers and
# chain 7 with the cfg_clk registers, each behind a lockup latch. The partitions' chains that reach
# the top's registers (the partition's chains 0 and 2) end on core_clk registers.
set scan_chains {
  {0 {core_clk rise}}
  {1 {core_clk rise}}
  {2 {core_clk rise}}
  {3 {core_clk rise}}
  {4 {core_clk rise}}
  {5 {core_clk rise}}
  {6 {core_clk rise} {lane_clk rise}}
  {7 {core_clk rise} {cfg_clk rise}}
}
set scan_order columns
set scan_band 60.0
set scan_partition_end {core_clk rise}
# No segment ends on a synchronizer's first stage.
set scan_end_avoid {*.stage1*}
# Scan enable tree from the pin, of the 12 ns that capture leaves it (design.tcl): the top's
# 4.7 mm to the farthest partition pin and the partition's own 4 ns inside.
set scan_enable_bound 8.0

# LANE PINS
# buf_8: of buf_2 to buf_16 and inverter pairs, the one whose rising and falling delays into the
# 60 fF pin load match best at both corners, which the lane window needs (runs/04-lane-window.rst).
set lane_pin_buffer sg13g2_buf_8

# LANE CLOCK SPINE
set lane_spine_buffer sg13g2_buf_16
# The lane controller's eleven registers and the lane reset's synchronizer, fixed in the strip
set lane_register_count 13
set lane_spine_step 400.0
set lane_logic_root sg13g2_buf_4
set lane_logic_inner sg13g2_buf_16

# CLOCK TREE AND REPAIR
# The cells' fanout limit of 8 binds the tree's leaves too.
set clock_leaf_fanout 8
# Every size: shorter lists saved at most 6% of the tree and made the top's lane pins fail hold.
set clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set cfg_balance_buffer sg13g2_buf_8
set cfg_balance_tolerance 0.08
# 2.0's trees have taken 15 to 25 buffers, by placement and partition view; 1.1 took 22.
set cfg_balance_limit 32
set clock_max_skew 0.15
set hold_margin 0.1

# ROUTING
set signal_top_layer TopMetal1
# Metal3 keeps more of its tracks than in the partition: with 0.5, release 3.1's placement left
# horizontal overflow of 1 to 3 tracks in about 40 gcells of the rows above the partitions, and the
# router then chose its tight-track mode, in which three partition pins per partition had no access.
# Release 3.2's placement at 0.4 left 98 such gcell edges over, in the tracker's rows between
# x = 2.5 and 3.8 mm, with the same result.
set routing_layer_adjustments {Metal2 0.65 Metal3 0.3 Metal4-TopMetal1 0.15}
# A partition's host_rdata outputs, with their 300 fF limit, came to 307 fF once extracted in
# release 3.1's top with a fifth in hand, so the top keeps 30%.
set cap_margin 30

# PLACEMENT
# Limit for the routed database; the placed one must stay under it.
set utilization_limit 50
set placement_density 0.55
