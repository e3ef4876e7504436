source flow/common/setup.tcl
set database $::env(CHECK_DATABASE)
set out_dir $::env(CHECK_OUT)
read_db $database
source $platform_dir/setRC.tcl

# NETLIST
write_verilog $out_dir/$block.v

# PARASITICS
# Extracted files beside the database, one a corner, are taken where the stage has them; otherwise
# the placement estimates stand in.
set extracted [lmap corner $corners {expr {[file exists [file rootname $database].$corner.spef] ? $corner : [continue]}}]
if {[llength $extracted] == [llength $corners]} {
  foreach corner $corners {
    file copy -force [file rootname $database].$corner.spef $out_dir/${block}_$corner.spef
  }
  set source "extracted"
} else {
  estimate_parasitics -placement -spef_file $out_dir/$block.spef
  set source "placement estimates"
}

set note [open $out_dir/source.txt w]
puts $note "$block: [file tail $database], parasitics from $source"
close $note
