# WIRES AND ROUTING LAYERS
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-$signal_top_layer -clock Metal2-$signal_top_layer

# CONSTRAINTS
# Functional constraints with the scan enable left free, so that shift paths get hold repair too.
# In capture the tester turns scan_en at most 8 ns after a falling edge, 12 ns before the capture
# edge. With no bound its tree came out 20 levels of the smallest buffers, 7 ns deep in the
# partition, so it gets scan_enable_bound from its pin. Its hold is half a period from every
# rising edge, which the functional constraints cannot express, so the flow repairs none of it and
# sign-off times it in capture.
read_sdc constraints/$block.func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk -max 0.0 [get_ports scan_en]
set_max_delay $scan_enable_bound -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
