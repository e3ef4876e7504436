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
set core_inputs [get_ports {core_rst_n scan_in[0] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {scan_out[0] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 16.0 $core_inputs
set_input_delay {*}$outside -min 0.5 $core_inputs
set_output_delay {*}$outside -max 16.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# CONFIGURATION CLOCK INTERFACE
set cfg_inputs [get_ports {cfg_rst_n scan_in[1] s_axi_*} -filter "direction == input"]
set cfg_outputs [get_ports {scan_out[1] s_axi_*} -filter "direction == output"]
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 16.0 $cfg_inputs
set_input_delay {*}$outside -min 0.5 $cfg_inputs
set_output_delay {*}$outside -max 16.0 $cfg_outputs
set_output_delay {*}$outside -min 0.0 $cfg_outputs

# LANE CLOCK INTERFACE
set lane_inputs [get_ports {scan_in[2]}]
set lane_outputs [get_ports {scan_out[2] lane*_data[*] lane*_frame fwd_clk*}]
set outside [at_mean_arrival lane_clk]
set_input_delay {*}$outside -max 16.0 $lane_inputs
set_input_delay {*}$outside -min 0.5 $lane_inputs
# In shift mode the lane reset bypasses its synchronizer and reaches the falling-edge lane registers,
# whose recovery check is half a cycle, so the tester is given 12 ns rather than 16.
set_input_delay {*}$outside -max 12.0 [get_ports lane_rst_n]
set_input_delay {*}$outside -min 0.5 [get_ports lane_rst_n]
set_output_delay {*}$outside -max 16.0 $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs
# The falling-edge chain is timed against the falling edge that clocks it.
set_input_delay {*}$outside -clock_fall -max 8.0 [get_ports scan_in[3]]
set_input_delay {*}$outside -clock_fall -min 0.5 [get_ports scan_in[3]]
set_output_delay {*}$outside -clock_fall -max 8.0 [get_ports scan_out[3]]
set_output_delay {*}$outside -clock_fall -min 0.0 [get_ports scan_out[3]]

# CORE AND LANE CROSSINGS
# The tester runs lane_clk apart from the other two; functional crossings stay bounded as in
# functional mode.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks {core_clk cfg_clk}] -to [get_clocks lane_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks {core_clk cfg_clk}]
# Hold between asynchronous clocks has no meaning; the bounds above hold the setup side.
set_false_path -hold -from [get_clocks {core_clk cfg_clk}] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks {core_clk cfg_clk}]
