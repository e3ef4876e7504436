source flow/common/setup.tcl
read_db $build_dir/final/final.odb
source $platform_dir/setRC.tcl

# CONSTRAINTS WITHOUT PORT DRIVERS
# Views come from the routed database, so that the clock pins show the tree's insertion delay and
# its first cells' load rather than every register.
# The driver of the clock port would count into every arc of the view; the top's own cells drive the
# partition's pins instead.
set corner [lindex $corners 0]
set view_dir $build_dir/views
set source [open constraints/$block.func.sdc]
set lines [split [read $source] \n]
close $source
set view_sdc [open $view_dir/$block.$corner.sdc w]
puts $view_sdc [join [lmap line $lines {expr {[string match set_driving_cell* $line] ? [continue] : $line}}] \n]
close $view_sdc
set ::clock_tree_built 1
read_sdc $view_dir/$block.$corner.sdc
set_propagated_clock [all_clocks]
# The views keep the scan paths, which the top times in shift mode.
unset_case_analysis [get_ports scan_en]

# VIEWS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -corner $corner -library_name ${block}_$corner $view_dir/${block}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/$block.lef
}
