set test_period 40.0

# CORE CLOCK
create_clock -name core_clk -period $test_period [get_ports core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# LANE CLOCK
create_clock -name lane_clk -period $test_period [get_ports lane_clk]
set_clock_uncertainty -setup 0.5 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

# TEST MODE
# Capture: scan_en switches between the shift cycles and the capture pulse, so it is timed below as
# an input; the clock gates then follow their functional enables. No logic in the partition reads
# test_mode.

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

# SCAN ENABLE
# The tester changes scan_en only while the clocks are low, within 8 ns after a falling edge: it
# falls after the last shift pulse and before the capture pulse, and rises after the capture pulse.
# So the falling-edge registers keep shifting on the last shift pulse and capture on the capture
# pulse. Its paths to every scan flop's SCE and every clock gate's test enable are timed on both
# transitions.
foreach clock {core_clk lane_clk} {
  set_input_delay {*}[at_mean_arrival $clock] -clock_fall -max 8.0 -add_delay [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival $clock] -clock_fall -min 0.5 -add_delay [get_ports scan_en]
}

# CORE AND LANE CROSSINGS
# The test procedure pulses core_clk and lane_clk in separate captures, never in one. A path between
# them is launched at the last shift edge and taken at the other clock's capture pulse, at least one
# tester cycle later; it has no hold race, and the cycle bounds its setup.
set_max_delay $test_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_max_delay $test_period -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
