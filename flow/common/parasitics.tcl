source flow/common/setup.tcl
read_db $build_dir/final/final.odb
source $platform_dir/setRC.tcl

# EXTRACTION
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
