source scripts/flat_design.tcl
set window $::env(CHECK_LANE_WINDOW)
set spread_limit $::env(CHECK_FORWARDED_SPREAD)
set failures {}
set all_low 1e9
set all_high -1e9
set spreads {}

# Early and late arrival at a port for each edge of a clock and each transition: a dict keyed by
# "rise r", "rise f", "fall r", "fall f".
proc edge_arrivals {name clock {kind port}} {
  set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
  with_output_to_variable text {report_arrival -digits 4 $object}
  set arrivals {}
  foreach line [split $text \n] {
    if {[regexp [format {^\(%s ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $clock] $line -> edge rise_early rise_late fall_early fall_late]} {
      set edge [expr {$edge eq "^" ? "rise" : "fall"}]
      foreach {transition early late} [list r $rise_early $rise_late f $fall_early $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
          dict set arrivals "$edge $transition" [list $early $late]
        }
      }
    }
  }
  return $arrivals
}

# PER LANE
# A forwarded clock's edges are taken at the driver of its pin, as the arrival of a rise after
# lane_clk rises and of a fall after lane_clk falls. The clock generated at the pin is not read: it
# leaves through an exclusive-or, and flat the timer derives each of its edges from both lane_clk
# edges (the top's constraints fix that sense at the partition's pin, which a flat read lacks). A
# data or FRAME pin may turn either way on each edge of lane_clk; its earliest and latest arrival
# are set against the forwarded clock's rising edge after lane_clk rises and its falling edge after
# lane_clk falls, early against early and late against late.
set forwarded {}
foreach lane {0 1 2 3} {
  set port [get_ports -quiet fwd_clk$lane]
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == output"]
  if {[llength $driver] != 1} {
    lappend failures "fwd_clk$lane has no single driver"
    continue
  }
  set clock_arrivals [edge_arrivals [get_full_name $driver] lane_clk pin]
  if {![dict exists $clock_arrivals "rise r"] || ![dict exists $clock_arrivals "fall f"]} {
    lappend failures "fwd_clk$lane has no arrival from both lane_clk edges at its driver"
    continue
  }
  set clock_edges [dict create rise [dict get $clock_arrivals "rise r"] fall [dict get $clock_arrivals "fall f"]]
  dict set forwarded $lane $clock_edges
  say ""
  say [format "lane %d, %s corner: fwd_clk%d rises at %.3f:%.3f ns and falls at %.3f:%.3f ns (early:late)" \
    $lane $corner $lane {*}[dict get $clock_edges rise] {*}[dict get $clock_edges fall]]
  say [format "%-16s %10s %10s %10s %10s %12s %12s   (ps against fwd_clk%d)" \
    pin rise_early rise_late fall_early fall_late early_margin late_margin $lane]
  set pins [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {expr {"lane${lane}_data\[$bit\]"}}]
  lappend pins lane${lane}_frame
  set lane_low 1e9
  set lane_high -1e9
  set lane_worst {}
  foreach pin $pins {
    set arrivals [edge_arrivals $pin lane_clk]
    set row {}
    set pin_low 1e9
    set pin_high -1e9
    foreach edge {rise fall} {
      lassign [dict get $clock_edges $edge] clock_early clock_late
      set early {}
      set late {}
      foreach transition {r f} {
        if {[dict exists $arrivals "$edge $transition"]} {
          lassign [dict get $arrivals "$edge $transition"] pin_early pin_late
          lappend early $pin_early
          lappend late $pin_late
        }
      }
      if {![llength $early]} {
        lappend failures "$pin has no arrival after lane_clk $edge"
        lappend row - -
        continue
      }
      set offset_early [expr {1000 * ([tcl::mathfunc::min {*}$early] - $clock_early)}]
      set offset_late [expr {1000 * ([tcl::mathfunc::max {*}$late] - $clock_late)}]
      lappend row [format %+.0f $offset_early] [format %+.0f $offset_late]
      foreach offset [list $offset_early $offset_late] {
        set pin_low [expr {min($pin_low, $offset)}]
        set pin_high [expr {max($pin_high, $offset)}]
        if {abs($offset) > 1000 * $window} {
          lappend failures [format "%s %+.0f ps from fwd_clk%d after lane_clk %s" $pin $offset $lane $edge]
        }
      }
    }

    # Margins to the window edges
    # A negative margin is an offset outside the window, already counted as a fault above.
    if {$pin_low > $pin_high} {
      lappend row - -
    } else {
      set margin_early [expr {1000 * $window + $pin_low}]
      set margin_late [expr {1000 * $window - $pin_high}]
      lappend row [format %.0f $margin_early] [format %.0f $margin_late]
      foreach margin [list $margin_early $margin_late] side {early late} {
        if {![llength $lane_worst] || $margin < [lindex $lane_worst 0]} {
          set lane_worst [list $margin $pin $side]
        }
      }
      set lane_low [expr {min($lane_low, $pin_low)}]
      set lane_high [expr {max($lane_high, $pin_high)}]
    }
    say [format "%-16s %10s %10s %10s %10s %12s %12s" $pin {*}$row]
  }
  if {![llength $lane_worst]} {
    say [format "lane %d worst margin: not measured" $lane]
    continue
  }
  set all_low [expr {min($all_low, $lane_low)}]
  set all_high [expr {max($all_high, $lane_high)}]
  say [format "lane %d offsets %+.0f to %+.0f ps, window +/-%.0f ps" $lane $lane_low $lane_high [expr {1000 * $window}]]
  say [format "lane %d worst margin: %.0f ps at %s, %s side" $lane {*}$lane_worst]
}

# FORWARDED CLOCK SPREAD
say ""
foreach edge {rise fall} {
  foreach side {0 1} name {early late} {
    set times [lmap {lane edges} $forwarded {lindex [dict get $edges $edge] $side}]
    if {[llength $times] != 4} {
      continue
    }
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    say [format "fwd_clk0..3 %s %s: %s ns, spread %.0f ps, limit %.0f, margin %.0f ps" $edge $name \
      [join [lmap time $times {format %.3f $time}] " "] [expr {1000 * $spread}] [expr {1000 * $spread_limit}] \
      [expr {1000 * ($spread_limit - $spread)}]]
    if {![llength $spreads] || $spread > [tcl::mathfunc::max {*}$spreads]} {
      set worst_spread "$edge $name"
    }
    lappend spreads $spread
    if {$spread > $spread_limit} {
      lappend failures [format "forwarded clocks %s %s spread %.0f ps" $edge $name [expr {1000 * $spread}]]
    }
  }
}

if {[llength $spreads] == 4} {
  set spread [tcl::mathfunc::max {*}$spreads]
  say [format "fwd_clk0..3 worst spread: %.0f ps (%s), limit %.0f ps, margin %.0f ps" [expr {1000 * $spread}] $worst_spread \
    [expr {1000 * $spread_limit}] [expr {1000 * ($spread_limit - $spread)}]]
} else {
  say "fwd_clk0..3 worst spread: not measured"
}

# VERDICT
set spread [expr {[llength $spreads] ? [format "%.0f ps" [expr {1000 * [tcl::mathfunc::max {*}$spreads]}]] : "not measured"}]
verdict "lane skew $block, $corner corner" $failures \
  [format "data and FRAME %+.0f to %+.0f ps from their forwarded clocks, forwarded clocks spread %s" $all_low $all_high $spread]
