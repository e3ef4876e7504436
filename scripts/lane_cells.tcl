# Lane pin cell study: per variant from scripts/lane_cells.py, the latest and earliest arrival at the
# pin for each register's clock edge and each pin transition, at one corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set corner $::env(STUDY_CORNER)
set folder $::env(STUDY_DIR)
read_liberty $kit/sg13g2_stdcell_$corner.lib
read_verilog $folder/variants.v
set file [open $folder/variants.txt]
set variants [split [string trim [read $file]] \n]
close $file
set out [open $folder/arrivals_$corner.txt w]
foreach variant $variants {
  link_design [lindex $variant 0]
  create_clock -name ck -period 20 [get_ports ck]
  set_input_transition 0.05 [get_ports ck]
  set_propagated_clock [get_clocks ck]
  if {[lindex $variant 4] eq "-"} {
    set_load 0.070 [get_ports p]
  } else {
    set_load 0.0615 [get_ports p]
    set_load 0.008 [get_nets partition_pin]
  }
  set row $variant
  foreach reg {reg_a reg_b} {
    foreach transition {rise fall} {
      foreach path_delay {max min} {
        set path [find_timing_paths -from [get_pins $reg/CLK] -${transition}_to [get_ports p] \
          -path_delay $path_delay -unconstrained]
        if {![llength $path]} {
          error "no path from $reg to the pin in [lindex $variant 0]"
        }
        lappend row [format %.4f [get_property $path arrival]]
      }
    }
  }
  puts $out $row
}
close $out
