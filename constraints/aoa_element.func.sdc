set core_period 8.333
set lane_period 20.0

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# LANE CLOCK
create_clock -name lane_clk -period $lane_period [get_ports lane_clk]
set_clock_uncertainty -setup 0.4 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

# FORWARDED CLOCK
create_generated_clock -name fwd_clk -source [get_ports lane_clk] -divide_by 1 [get_ports fwd_clk]
set_clock_uncertainty -setup 0.05 [get_clocks fwd_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fwd_clk]

# TEST MODE
# Functional mode holds the scan enable low. No logic in the partition reads test_mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.060 [get_ports {lane_data[*] lane_frame fwd_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# CORE CLOCK INTERFACE
set core_inputs [get_ports {core_rst_n stream_rst_n bcast_* frame_start frame_accumulate frame_stream frame_path_count[*] host_valid host_tag host_write host_addr[*] host_wdata[*] element_id[*] scan_en scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {frame_acc_done frame_stream_done host_ack host_ack_tag host_rdata[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4.0 $core_inputs
set_input_delay {*}$outside -min 0.5 $core_inputs
set_output_delay {*}$outside -max 4.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# LANE CLOCK INTERFACE
set lane_inputs [get_ports {lane_rst_n lane_run}]
set lane_status [get_ports {lane_ready lane_error}]
set outside [at_mean_arrival lane_clk]
set_input_delay {*}$outside -max 8.0 $lane_inputs
set_input_delay {*}$outside -min 0.5 $lane_inputs
set_output_delay {*}$outside -max 8.0 $lane_status
set_output_delay {*}$outside -min 0.0 $lane_status
# Chain 3 starts with its falling-edge registers, so its input is timed against the falling edge.
set_input_delay {*}$outside -clock_fall -max 4.0 [get_ports scan_in[3]]
set_input_delay {*}$outside -clock_fall -min 0.5 [get_ports scan_in[3]]

# LANE PINS
set lane_outputs [get_ports {lane_data[*] lane_frame}]
set_output_delay -clock fwd_clk -max -0.25 $lane_outputs
set_output_delay -clock fwd_clk -min 0.25 -add_delay $lane_outputs
set_output_delay -clock fwd_clk -max -0.25 -clock_fall -add_delay $lane_outputs
set_output_delay -clock fwd_clk -min 0.25 -clock_fall -add_delay $lane_outputs

# Data leave on the lane_clk edge that also makes the forwarded clock edge they are read against, so
# setup and hold are both checked on that one edge. Opposite edges keep the default half-period checks.
# The bench samples every lane in the middle of each forwarded-clock half and checks the taps against
# the model, which holds only if data and clock leave on the same edge.
set_multicycle_path 0 -setup -rise_from [get_clocks lane_clk] -rise_to [get_clocks fwd_clk]
set_multicycle_path 0 -setup -fall_from [get_clocks lane_clk] -fall_to [get_clocks fwd_clk]
set_multicycle_path -1 -hold -rise_from [get_clocks lane_clk] -rise_to [get_clocks fwd_clk]
set_multicycle_path -1 -hold -fall_from [get_clocks lane_clk] -fall_to [get_clocks fwd_clk]

# CORE AND LANE CROSSINGS
# FIFO pointers and the underflow flag cross through two-flop synchronizers; one core period keeps a Gray
# pointer within one destination cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning; the bounds above hold the setup side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
