# Three edits make the timer's SDC readable with the hand-off files alone. Port budgets that refer
# to a register's clock pin become numbers at this corner, driving cells lose this session's library
# name and set_sense gets its standard -clocks option. Nothing had to be added back, since the timer
# writes the case analysis, set_sense, exceptions, derates, loads and driving cells itself.
source flow/common/setup.tcl
read_db $build_dir/final/final.odb
source $platform_dir/setRC.tcl

# CONSTRAINTS OF ONE MODE
set mode $::env(HANDOFF_MODE)
set corner [lindex $corners 0]
set ::clock_tree_built 1
read_sdc constraints/$block.$mode.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Early or late arrival at a register's clock pin, less the time of the clock edge that makes it.
# The edge must reach the pin upright, as the budgets assume.
proc clock_pin_latency {pin clock clock_edge min_max} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {$clock_edge eq "rise"} {
    set pattern "^\\($clock \\^\\) r (\\S+):(\\S+)"
  } else {
    set pattern "^\\($clock v\\) r \\S+ f (\\S+):(\\S+)"
  }
  if {![regexp -line $pattern $text -> early late] || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "no $clock_edge arrival of $clock at $pin"
  }
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set edge_time [sta::time_sta_ui [lindex $waveform [expr {$clock_edge eq "rise" ? 0 : 1}]]]
  expr {($min_max eq "max" ? $late : $early) - $edge_time}
}

# WRITE AND REWRITE
set written $::env(SDC_OUT).timer
write_sdc -digits 4 $written
set source [open $written]
set lines [split [string trimright [read $source] \n] \n]
close $source
file delete $written

set delay_pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\]( -clock_fall)? -(min|max)( -add_delay)? -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
set out [open $::env(SDC_OUT) w]
puts $out "# $block in $mode mode at the $corner corner, written by make handoff from the routed database."
puts $out "# Port delays are resolved against this corner's clock tree, so each corner has its own file."
foreach line $lines {
  if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} {
    continue
  }
  if {[string match "*-reference_pin*" $line]} {
    if {![regexp $delay_pattern $line -> command direction value clock fall min_max add pin port]} {
      error "unresolved port delay: $line"
    }
    set latency [clock_pin_latency $pin $clock [expr {$fall eq "" ? "rise" : "fall"}] $min_max]
    set value [expr {$direction eq "input" ? $value + $latency : $value - $latency}]
    set line [format "%s %.4f -clock \[get_clocks {%s}\]%s -%s%s %s" $command $value $clock $fall $min_max $add $port]
  }
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  if {[string match "set_sense *" $line]} {
    regsub { -clock } $line { -clocks } line
  }
  puts $out $line
}
close $out
