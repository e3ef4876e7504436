set test_period 40.0

# CORE CLOCK
create_clock -name core_clk -period $test_period [get_ports core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# CONFIGURATION CLOCK
# In the test modes cfg_clk is not the divided clock: the tester drives it at the test rate too, its
# rising edges with core_clk's, so the two are timed as one phase.
create_clock -name cfg_clk -period $test_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.5 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# LANE CLOCK
create_clock -name lane_clk -period $test_period [get_ports lane_clk]
set_clock_uncertainty -setup 0.5 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

# TEST MODE
# Capture holds test_mode high, so the reset synchronizers stay bypassed. scan_en switches between
# the shift cycles and the capture pulse, so it is timed below as an input; the clock gates then
# follow their functional enables.
set_case_analysis 1 [get_ports test_mode]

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
set core_inputs [get_ports {core_rst_n scan_in[1] scan_in[3] scan_in[5] scan_in[7]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 16.0 $core_inputs
set_input_delay {*}$outside -min 0.5 $core_inputs

# CONFIGURATION CLOCK INTERFACE
set cfg_inputs [get_ports {cfg_rst_n s_axi_*} -filter "direction == input"]
set cfg_outputs [get_ports {s_axi_*} -filter "direction == output"]
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 16.0 $cfg_inputs
set_input_delay {*}$outside -min 0.5 $cfg_inputs
set_output_delay {*}$outside -max 16.0 $cfg_outputs
set_output_delay {*}$outside -min 0.0 $cfg_outputs

# LANE CLOCK INTERFACE
set lane_outputs [get_ports {lane*_data[*] lane*_frame fwd_clk*}]
set outside [at_mean_arrival lane_clk]
# In the test modes the lane reset bypasses its synchronizer and reaches the falling-edge lane registers,
# whose recovery check is half a cycle, so the tester is given 12 ns rather than 16.
set_input_delay {*}$outside -max 12.0 [get_ports lane_rst_n]
set_input_delay {*}$outside -min 0.5 [get_ports lane_rst_n]
set_output_delay {*}$outside -max 16.0 $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs
# The even chains start with a partition's falling-edge registers, so their inputs are timed against
# the falling edge.
set falling_inputs [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6]}]
set_input_delay {*}$outside -clock_fall -max 8.0 $falling_inputs
set_input_delay {*}$outside -clock_fall -min 0.5 $falling_inputs

# SCAN OUTPUTS
# The tester strobes scan_out 16 ns after the rising edge, so 24 ns of the cycle are outside.
set_output_delay {*}[at_mean_arrival core_clk] -max 24.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}[at_mean_arrival lane_clk] -max 24.0 [get_ports {scan_out[6]}]
set_output_delay {*}[at_mean_arrival lane_clk] -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}[at_mean_arrival cfg_clk] -max 24.0 [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0.0 [get_ports {scan_out[7]}]

# SCAN ENABLE
# The tester changes scan_en only while the clocks are low, within 8 ns after a falling edge: it
# falls after the last shift pulse and before the capture pulse, and rises after the capture pulse.
# So the falling-edge registers keep shifting on the last shift pulse and capture on the capture
# pulse. Its paths to every scan flop's SCE and every clock gate's test enable, in the partitions
# too, are timed on both transitions.
foreach clock {core_clk cfg_clk lane_clk} {
  set_input_delay {*}[at_mean_arrival $clock] -clock_fall -max 8.0 -add_delay [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival $clock] -clock_fall -min 0.5 -add_delay [get_ports scan_en]
}

# CORE AND LANE CROSSINGS
# The test procedure pulses lane_clk and the core clocks (core_clk with cfg_clk) in separate
# captures, never in one. A path between them is launched at the last shift edge and taken at the
# other clock's capture pulse, at least one tester cycle later; it has no hold race, and the cycle
# bounds its setup.
set_max_delay $test_period -ignore_clock_latency -from [get_clocks {core_clk cfg_clk}] -to [get_clocks lane_clk]
set_max_delay $test_period -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks {core_clk cfg_clk}]
set_false_path -hold -from [get_clocks {core_clk cfg_clk}] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks {core_clk cfg_clk}]
