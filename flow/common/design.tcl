# WIRES AND ROUTING LAYERS
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-$signal_top_layer -clock Metal2-$signal_top_layer

# CONSTRAINTS
# Functional constraints with the scan enable left free, so that shift paths get hold repair too.
# The enable itself only turns between shift and capture at the tester's 40 ns, so its paths get
# the shift period here rather than one core period.
read_sdc constraints/$block.func.sdc
unset_case_analysis [get_ports scan_en]
set_max_delay 40.0 -from [get_ports scan_en]
