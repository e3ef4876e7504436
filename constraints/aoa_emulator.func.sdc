set core_period 8.333
set lane_period 20.0

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# CONFIGURATION CLOCK
# The clock block divides core_clk by two outside the chip, rising edges aligned, so cfg and core
# paths are timed as synchronous.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.5 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# LANE CLOCK
create_clock -name lane_clk -period $lane_period [get_ports lane_clk]
set_clock_uncertainty -setup 0.4 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

# FORWARDED CLOCKS
foreach lane {0 1 2 3} {
  create_generated_clock -name fwd_clk$lane -source [get_ports lane_clk] -divide_by 1 [get_ports fwd_clk$lane]
}
set_clock_uncertainty -setup 0.05 [get_clocks fwd_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks fwd_clk*]

# A forwarded clock rises on lane_clk's rising edge and falls on its falling edge, since its two
# registers hold constant data. The partition's arcs to fwd_clk are an exclusive-or's, so without
# this the timer also derives a rising forwarded edge from a falling lane_clk edge and gives the
# shared lane_clk spine no common-path credit. The bench checks every forwarded clock high in
# lane_clk's high half and low in its low half.
foreach lane {0 1 2 3} {
  set_sense -type clock -positive -clocks [get_clocks lane_clk] [get_pins u_element$lane/fwd_clk]
}

# TEST MODE
# Functional mode holds the test pins low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports s_axi_* -filter "direction == input"]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports s_axi_* -filter "direction == output"]
set_load 0.060 [get_ports {lane*_data[*] lane*_frame fwd_clk*}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# AXI4-LITE INTERFACE
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 7.5 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$outside -min 0.0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$outside -max 7.5 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports s_axi_* -filter "direction == output"]

# SCAN PORTS
# Each chain's input feeds a partition: the even chains start on its falling-edge lane_clk
# registers, the odd ones on its core_clk registers. Chains 0 to 5 end on the top's core_clk
# registers, chain 6 on its lane_clk registers and chain 7 on its cfg_clk registers.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4.0 [get_ports {scan_en scan_in[1] scan_in[3] scan_in[5] scan_in[7]}]
set_input_delay {*}$outside -min 0.5 [get_ports {scan_en scan_in[1] scan_in[3] scan_in[5] scan_in[7]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set outside [at_mean_arrival cfg_clk]
set_output_delay {*}$outside -max 8.0 [get_ports scan_out[7]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[7]]
set outside [at_mean_arrival lane_clk]
set_output_delay {*}$outside -max 8.0 [get_ports scan_out[6]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[6]]
set_input_delay {*}$outside -clock_fall -max 4.0 [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6]}]
set_input_delay {*}$outside -clock_fall -min 0.5 [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6]}]

# LANE PINS
foreach lane {0 1 2 3} {
  set lane_outputs [get_ports "lane${lane}_data[*] lane${lane}_frame"]
  set_output_delay -clock fwd_clk$lane -max -0.25 $lane_outputs
  set_output_delay -clock fwd_clk$lane -min 0.25 -add_delay $lane_outputs
  set_output_delay -clock fwd_clk$lane -max -0.25 -clock_fall -add_delay $lane_outputs
  set_output_delay -clock fwd_clk$lane -min 0.25 -clock_fall -add_delay $lane_outputs
}

# Data leave on the lane_clk edge that also makes the forwarded clock edge they are read against, so
# setup and hold are both checked on that one edge. Opposite edges keep the default half-period checks.
# The bench samples every lane in the middle of each forwarded-clock half and checks the taps against
# the model, which holds only if data and clock leave on the same edge.
set_multicycle_path 0 -setup -rise_from [get_clocks lane_clk] -rise_to [get_clocks fwd_clk*]
set_multicycle_path 0 -setup -fall_from [get_clocks lane_clk] -fall_to [get_clocks fwd_clk*]
set_multicycle_path -1 -hold -rise_from [get_clocks lane_clk] -rise_to [get_clocks fwd_clk*]
set_multicycle_path -1 -hold -fall_from [get_clocks lane_clk] -fall_to [get_clocks fwd_clk*]

# RESET INPUTS
# The resets are asserted at any time and released through a synchronizer in each domain they reach;
# bound them to one core period and drop hold, which has no meaning for an asynchronous input.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]
set_input_delay -clock lane_clk 0.0 [get_ports lane_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n lane_rst_n}]

# CORE AND LANE CROSSINGS
# The run request, the lane status and the lane FIFOs cross through two-flop synchronizers; one core
# period keeps a Gray pointer within one destination cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {core_clk cfg_clk}] -to [get_clocks lane_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks {core_clk cfg_clk}]
# Hold between asynchronous clocks has no meaning; the bounds above hold the setup side.
set_false_path -hold -from [get_clocks {core_clk cfg_clk}] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks {core_clk cfg_clk}]
