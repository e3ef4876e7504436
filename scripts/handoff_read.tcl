set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set srams [lmap lef [lsort [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*.lef]] {file rootname [file tail $lef]}]

# KIT
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# HAND-OFF
read_lef $handoff/aoa_element.lef
read_liberty $handoff/aoa_element_$corner.lib
read_verilog $handoff/aoa_emulator.v
link_design aoa_emulator
read_spef $handoff/aoa_emulator_$corner.spef
read_sdc $handoff/aoa_emulator.$mode.$corner.sdc

# Drivers without parasitics count as unmatched, since the SPEF and the netlist then name nets
# differently. An output that drives no pin, such as an unused spare cell's, has no net in the
# SPEF to match and is counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no annotation summary"
}
set unannotated 0
set open_outputs 0
set section {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  set pin [string trim $line]
  if {$section ne "unannotated" || $pin eq ""} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]]]] == 0} {
    incr open_outputs
  } else {
    incr unannotated
  }
}
if {$unannotated + $open_outputs != $listed} {
  error "read $unannotated unannotated drivers and $open_outputs open outputs of $listed listed"
}
puts "unannotated drivers $unannotated, partially $partial, open outputs $open_outputs"

# SLACK PER CLOCK
set slacks {}
foreach path_delay {max min} {
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint_clock [get_property $path_end endpoint_clock]
    set clock [expr {$endpoint_clock eq "" ? "unclocked" : [get_name $endpoint_clock]}]
    dict lappend slacks $clock $path_delay [get_property $path_end slack]
  }
}
set out [open $::env(HANDOFF_RESULT) w]
puts $out "unannotated [expr {$unannotated + $partial}]"
foreach clock [lsort [dict keys $slacks]] {
  set row [list $mode $corner $clock]
  foreach path_delay {max min} {
    set values [lmap {kind slack} [dict get $slacks $clock] {expr {$kind eq $path_delay ? $slack : [continue]}}]
    if {[llength $values]} {
      lappend row [format %.3f [tcl::mathfunc::min {*}$values]]
      lappend row [format %.3f [tcl::mathop::+ 0.0 {*}[lmap slack $values {expr {min($slack, 0.0)}}]]]
    } else {
      lappend row - -
    }
  }
  puts $out [format "%-6s %-6s %-10s %10s %10s %10s %10s" {*}$row]
}
close $out
