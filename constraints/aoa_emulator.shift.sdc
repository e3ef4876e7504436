set shift_period 40.0

# CORE CLOCK
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# CONFIGURATION CLOCK
# In shift mode cfg_clk is not the divided clock: the tester drives it at the shift rate too, its
# rising edges with core_clk's, so the two are timed as one phase.
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.5 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# LANE CLOCK
create_clock -name lane_clk -period $shift_period [get_ports lane_clk]
set_clock_uncertainty -setup 0.5 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

# TEST MODE
# Shift mode holds the scan enable and test mode high, so flops load from the chains, clock gates are
# open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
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
# In shift mode the lane reset bypasses its synchronizer and reaches the falling-edge lane registers,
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

# FUNCTIONAL INPUTS
# The tester pulses all three clocks together in shift, so the chains' steps between clocks, through
# their lockup latches (core_clk to lane_clk and to cfg_clk at the top, lane_clk to core_clk in each
# partition), are timed for setup and hold. With scan_en held at 1 every scan flop loads its scan
# input SCD, so its functional input D loads nothing in shift: the paths from lane_clk's registers
# and from lane_rst_n (the stream reset's synchronizer) into D, whose core_clk and cfg_clk captures
# come later down their trees, have no hold to keep. Their setup stays bounded by the shift cycle.
set lane_starts [concat [all_registers -clock lane_clk -edge_triggered] [get_ports lane_rst_n]]
set later_inputs [get_pins -of_objects [all_registers -clock {core_clk cfg_clk} -edge_triggered] -filter "direction == input && name == D"]
set_false_path -hold -from $lane_starts -to $later_inputs
