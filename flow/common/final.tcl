source flow/common/setup.tcl
source flow/$block/setup.tcl
read_db $build_dir/route.odb

# FINAL FILES
set final_dir $build_dir/final
check_placement
write_db $final_dir/final.odb
write_def $final_dir/$block.def
write_verilog $final_dir/$block.v

