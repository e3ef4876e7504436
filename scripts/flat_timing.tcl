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
# Defined with -divide_by 1, a forwarded clock takes each of its edges from both lane_clk edges,
# because it leaves through an exclusive-or. The top's sense at the partition's pin does not act in
# a flat read, and a sense on the gate's own pin acts on the gate's arcs, not on the lane_clk edge.
# Each forwarded clock is defined anew on lane_clk's edges, rise from rise and fall from fall, which
# the timer follows, with the common-path credit of the lane_clk spine; the other constraints on
# these clocks stay.
set forwarded [lsearch -all -inline [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] fwd_clk*]
if {[llength $forwarded]} {
  set raw {}
  foreach clock $forwarded {
    foreach table {setup hold} {
      if {[dict exists [set $table] $clock]} {
        dict lappend raw $table [tcl::mathfunc::min {*}[dict get [set $table] $clock]]
      }
    }
  }
  foreach clock $forwarded {
    set port [get_ports -quiet $clock]
    if {[llength $port] != 1} {
      lappend failures "$clock: no port of that name"
      continue
    }
    create_generated_clock -name $clock -source [get_ports lane_clk] -edges {1 2 3} $port
    if {$::clock_tree_built} {
      set_propagated_clock [get_clocks $clock]
    }
  }
  foreach {table path_delay} {setup max hold min} {
    set derived [clock_slacks $path_delay $corner]
    foreach clock $forwarded {
      if {![dict exists $derived $clock]} {
        lappend failures "$clock: no timed paths on lane_clk's edges"
        continue
      }
      dict set $table $clock [dict get $derived $clock]
    }
  }
  # The figures of the -divide_by 1 definition are printed for reference only: that definition pairs
  # each data edge with both lane_clk edges, a pairing that the pins never see, so they are not judged.
  say [format "forwarded clocks, not judged: as defined with -divide_by 1 (each edge from both lane_clk edges), worst setup %.3f ns and hold %.3f ns; redefined below on lane_clk's matching edges, which the table judges" \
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
