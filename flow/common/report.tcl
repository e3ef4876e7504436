# Worst and total negative slack per capturing clock: setup at the slow corner, hold at the worse of
# the two corners.
proc clock_slacks {path_delay corner} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 -corner $corner] {
    set endpoint_clock [get_property $path_end endpoint_clock]
    set clock [expr {$endpoint_clock eq "" ? "unclocked" : [get_name $endpoint_clock]}]
    dict lappend slacks $clock [get_property $path_end slack]
  }
  return $slacks
}

proc report_clock_slack {file} {
  set setup [clock_slacks max slow]
  set hold [clock_slacks min slow]
  dict for {clock slacks} [clock_slacks min fast] {
    foreach slack $slacks {
      dict lappend hold $clock $slack
    }
  }
  set out [open $file w]
  puts $out [format "%-12s %10s %10s %10s %10s" clock setup_wns setup_tns hold_wns hold_tns]
  foreach clock [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
    set row [list $clock]
    foreach table [list $setup $hold] {
      set slacks [expr {[dict exists $table $clock] ? [dict get $table $clock] : {}}]
      if {[llength $slacks]} {
        lappend row [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ 0.0 {*}[lmap slack $slacks {expr {min($slack, 0.0)}}]]
      } else {
        lappend row {} {}
      }
    }
    set cells {}
    foreach value $row {
      if {[string is double -strict $value]} {
        lappend cells [format %.3f $value]
      } else {
        lappend cells $value
      }
    }
    puts $out [format "%-12s %10s %10s %10s %10s" {*}$cells]
  }
  close $out
}
