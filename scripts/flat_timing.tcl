source scripts/flat_design.tcl
source flow/common/report.tcl
set failures {}
set worst_slack {}
set figures {}

# SLACK PER CLOCK
# Setup counts recovery checks too, and hold counts removal.
set setup [clock_slacks max $corner]
set hold [clock_slacks min $corner]

# FORWARDED CLOCKS
# Two things that the timer does not do for a forwarded clock in a flat read are done here, for the
# lane groups alone; every other group keeps the first timing.
# - Sense. A forwarded clock leaves through an exclusive-or, so the timer derives each of its edges
#   from both lane_clk edges. The top's constraints fix the sense at the partition's pin. Flat, each
#   forwarded clock's source latency is set from the lane_clk edge that makes it: the arrival, at the
#   driver of its pin, of a rise after lane_clk rises and of a fall after lane_clk falls (the last
#   wire to the pin, about 1 ps, is left out).
# - Common-path credit. The timer gives a set latency none against the lane's data, though both run
#   through the lane_clk spine to the partition. The credit is the spread between the latest and the
#   earliest arrival of that edge at the spine's last pin before the partition, the driver of the
#   partition's lane_clk net, as the top's sign-off takes it at the partition's lane_clk pin: it is
#   added to the early latency and taken from the late one.
set forwarded [lsearch -all -inline [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] fwd_clk*]

# Early and late arrival of one transition after one lane_clk edge at a pin.
proc lane_clk_arrival {pin edge transition} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
  if {![regexp [format {\(lane_clk %s\) r (\S+):(\S+) f (\S+):(\S+)} $mark] $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  set pair [expr {$transition eq "rise" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
  if {![string is double -strict [lindex $pair 0]] || ![string is double -strict [lindex $pair 1]]} {
    return {}
  }
  return $pair
}

if {[llength $forwarded]} {
  set raw {}
  foreach clock $forwarded {
    foreach table {setup hold} {
      if {[dict exists [set $table] $clock]} {
        dict lappend raw $table [tcl::mathfunc::min {*}[dict get [set $table] $clock]]
      }
    }
  }
  set lane_fall [sta::time_sta_ui [lindex [[lindex [get_clocks lane_clk] 0] waveform] 1]]
  foreach clock $forwarded {
    regexp {([0-9]+)$} $clock -> lane
    set port [get_ports -quiet $clock]
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == output"]
    set partition_pin [get_pins -quiet u_element$lane/lane_clk]
    set spine_pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $partition_pin] -filter "direction == output"]
    if {[llength $driver] != 1 || [llength $spine_pin] != 1} {
      lappend failures "$clock: no single driver of its pin or of u_element$lane/lane_clk"
      continue
    }
    set latency {}
    foreach edge {rise fall} {
      set pin_arrival [lane_clk_arrival $driver $edge $edge]
      set spine_arrival [lane_clk_arrival $spine_pin $edge $edge]
      if {![llength $pin_arrival] || ![llength $spine_arrival]} {
        lappend failures "$clock: no $edge arrival after lane_clk $edge at [get_full_name $driver] or [get_full_name $spine_pin]"
        continue
      }
      lassign $pin_arrival early late
      set offset [expr {$edge eq "fall" ? $lane_fall : 0.0}]
      set credit [expr {[lindex $spine_arrival 1] - [lindex $spine_arrival 0]}]
      set_clock_latency -source -$edge -early [expr {$early - $offset + $credit}] [get_clocks $clock]
      set_clock_latency -source -$edge -late [expr {$late - $offset - $credit}] [get_clocks $clock]
      lappend latency [format "%s %.3f:%.3f ns, credit %.3f ns" $edge [expr {$early - $offset}] [expr {$late - $offset}] $credit]
    }
    say "$clock from its own lane_clk edges (early:late): [join $latency {; }]"
  }
  foreach {table path_delay} {setup max hold min} {
    set credited [clock_slacks $path_delay $corner]
    foreach clock $forwarded {
      if {[dict exists $credited $clock]} {
        dict set $table $clock [dict get $credited $clock]
      }
    }
  }
  say [format "forwarded clocks: worst setup %.3f ns and hold %.3f ns before sense and credit" \
    [tcl::mathfunc::min {*}[dict get $raw setup]] [tcl::mathfunc::min {*}[dict get $raw hold]]]
}
if {![dict size $setup] || ![dict size $hold]} {
  lappend failures "no timed paths"
}
say [format "%-10s %10s %10s %10s %10s %9s" clock setup_wns setup_tns hold_wns hold_tns endpoints]
foreach clock [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
  set row {}
  set endpoints 0
  foreach table [list $setup $hold] check {setup hold} {
    if {![dict exists $table $clock]} {
      lappend row - -
      continue
    }
    set slacks [dict get $table $clock]
    set worst [tcl::mathfunc::min {*}$slacks]
    set total [tcl::mathop::+ 0.0 {*}[lmap slack $slacks {expr {min($slack, 0.0)}}]]
    lappend row [format %.3f $worst] [format %.3f $total]
    dict set worst_slack $check [expr {[dict exists $worst_slack $check] ? min([dict get $worst_slack $check], $worst) : $worst}]
    set endpoints [expr {max($endpoints, [llength $slacks])}]
    if {$worst < 0} {
      lappend failures "$check on $clock [format %.3f $worst] ns"
    }
  }
  say [format "%-10s %10s %10s %10s %10s %9d" $clock {*}$row $endpoints]
}

# CLOCK INSERTION AND SKEW
# Insertion is the late arrival at each register and SRAM clock pin, counted from the clock's
# active edge at its port. Skew is the spread of those arrivals, all taken late, so that the
# derates do not count twice.
proc sink_latencies {clock_name} {
  set clock [lindex [get_clocks $clock_name] 0]
  lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise fall
  set latencies {}
  foreach {edge_time option} [list $rise -rise_clock $fall -fall_clock] {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      set level [expr {[string first / $name] < [string last / $name] ? [lindex [split $name /] 0] : "top"}]
      dict lappend latencies $level [expr {[get_property $pin arrival_max_rise] - $edge_time}]
    }
  }
  return $latencies
}

set insertion_limits $::env(CHECK_INSERTION_LIMITS)
set skew_limits $::env(CHECK_SKEW_LIMITS)
say ""
say [format "%-10s %-12s %7s %9s %9s %9s" clock level sinks min_ns max_ns skew_ns]
foreach clock [lsort -unique [concat [dict keys $insertion_limits] [dict keys $skew_limits]]] {
  if {!$::clock_tree_built} {
    lappend failures "$clock has no tree yet"
    continue
  }
  set all {}
  dict for {level latencies} [sink_latencies $clock] {
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    say [format "%-10s %-12s %7d %9.3f %9.3f %9.3f" $clock $level [llength $latencies] $low $high [expr {$high - $low}]]
    lappend all {*}$latencies
  }
  if {![llength $all]} {
    lappend failures "$clock reaches no register"
    continue
  }
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  lappend figures [format "%s insertion %.3f ns, skew %.3f ns" $clock $insertion $skew]
  say [format "%-10s %-12s %7d %9.3f %9.3f %9.3f" $clock "all levels" [llength $all] [tcl::mathfunc::min {*}$all] $insertion $skew]
  if {[dict exists $insertion_limits $clock] && $insertion > [dict get $insertion_limits $clock]} {
    lappend failures [format "%s insertion %.3f ns over %.1f" $clock $insertion [dict get $insertion_limits $clock]]
  }
  if {[dict exists $skew_limits $clock] && $skew > [dict get $skew_limits $clock]} {
    lappend failures [format "%s skew %.3f ns over %.1f" $clock $skew [dict get $skew_limits $clock]]
  }
}

# VERDICT
set slack_figures [lmap {check worst} $worst_slack {format "worst %s %.3f ns" $check $worst}]
verdict "flat timing $block, $mode mode, $corner corner" $failures [join [concat $slack_figures $figures] ", "]
