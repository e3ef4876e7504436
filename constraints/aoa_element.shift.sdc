set shift_period 40.0

# CORE CLOCK
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# LANE CLOCK
create_clock -name lane_clk -period $shift_period [get_ports lane_clk]
set_clock_uncertainty -setup 0.5 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

# TEST MODE
# Shift mode holds the scan enable high, so flops load from the chains and clock gates are open. No
# logic in the partition reads test_mode.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# CORE CLOCK INTERFACE
set core_inputs [get_ports {core_rst_n stream_rst_n bcast_* frame_start frame_accumulate frame_stream frame_path_count[*] host_valid host_tag host_write host_addr[*] host_wdata[*] element_id[*] scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {frame_acc_done frame_stream_done host_ack host_ack_tag host_rdata[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 16.0 $core_inputs
set_input_delay {*}$outside -min 0.5 $core_inputs
set_output_delay {*}$outside -max 16.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# LANE CLOCK INTERFACE
set lane_inputs [get_ports {lane_rst_n lane_run}]
set lane_outputs [get_ports {lane_ready lane_error lane_data[*] lane_frame fwd_clk}]
set outside [at_mean_arrival lane_clk]
set_input_delay {*}$outside -max 16.0 $lane_inputs
set_input_delay {*}$outside -min 0.5 $lane_inputs
set_output_delay {*}$outside -max 16.0 $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs
# Chain 3 starts with its falling-edge registers, so its input is timed against the falling edge.
set_input_delay {*}$outside -clock_fall -max 8.0 [get_ports scan_in[3]]
set_input_delay {*}$outside -clock_fall -min 0.5 [get_ports scan_in[3]]

# FUNCTIONAL INPUTS
# The tester pulses both clocks together in shift, so chain 3's step from lane_clk to core_clk,
# through its lockup latch, is timed for setup and hold. With scan_en held at 1 every scan flop loads
# its scan input SCD, so its functional input D loads nothing in shift: the paths from lane_clk into
# D, whose core_clk captures come later down their tree, have no hold to keep. Their setup stays
# bounded by the shift cycle.
set lane_registers [all_registers -clock lane_clk -edge_triggered]
set later_inputs [get_pins -of_objects [all_registers -clock {core_clk} -edge_triggered] -filter "direction == input && name == D"]
set_false_path -hold -from $lane_registers -to $later_inputs
