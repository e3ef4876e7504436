source scripts/flat_design.tcl

proc pin_of {inst name} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin name] eq $name} {
      return $pin
    }
  }
  return ""
}

# REGISTER CLASSES
# Clock and active edge of every register, as the timer sees them in shift mode.
set classes {}
foreach clock [all_clocks] {
  foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      dict lappend classes [get_full_name $pin] "[get_name $clock] $edge"
    }
  }
}

# CHAINS
# Each chain is walked back from its scan_out port, one register at a time through its scan input,
# to the scan_in port of the same index.
set chain_count [llength [get_ports scan_out*]]
set scan_registers [lmap inst [all_registers -edge_triggered -cells] {expr {[pin_of $inst SCD] ne "" ? [get_full_name $inst] : [continue]}}]
set failures {}
set chained {}
set lengths {}
say [format "%-6s %7s %-30s %s" chain length clock ends]
for {set index 0} {$index < $chain_count} {incr index} {
  set members {}
  set chain_classes {}
  set pin [get_ports "scan_out\[$index\]"]
  while {1} {
    set sources [get_fanin -to $pin -startpoints_only]
    if {[llength $sources] != 1} {
      lappend failures "chain $index: [llength $sources] sources feed [get_full_name $pin]"
      break
    }
    set source [lindex $sources 0]
    set name [get_full_name $source]
    if {[get_property $source is_port]} {
      if {$name ne "scan_in\[$index\]"} {
        lappend failures "chain $index starts at port $name"
      }
      break
    }
    if {![dict exists $classes $name]} {
      lappend failures "chain $index: $name is no register clock pin"
      break
    }
    set inst [get_cells -of_objects $source]
    set instance_name [get_full_name $inst]
    if {[dict exists $chained $instance_name]} {
      lappend failures "chain $index: $instance_name is met twice"
      break
    }
    dict set chained $instance_name $index
    lappend members $instance_name
    foreach class [dict get $classes $name] {
      dict incr chain_classes $class
    }
    set pin [pin_of $inst SCD]
    if {$pin eq ""} {
      lappend failures "chain $index: $instance_name has no scan input"
      break
    }
  }
  set class_text [join [dict keys $chain_classes] ", "]
  say [format "%-6s %7d %-30s %s ... %s" $index [llength $members] $class_text [lindex $members end] [lindex $members 0]]
  if {[dict size $chain_classes] > 1} {
    lappend failures "chain $index mixes [join [lmap {class count} $chain_classes {expr {"$count on $class"}}] {, }]"
  }
  if {![llength $members]} {
    lappend failures "chain $index has no register"
  }
  lappend lengths [llength $members]
}

# REGISTERS OUTSIDE THE CHAINS
set outside [lmap name $scan_registers {expr {[dict exists $chained $name] ? [continue] : $name}}]
if {[llength $outside]} {
  lappend failures "[llength $outside] scan registers are on no chain, such as [lindex $outside 0]"
}

# LENGTHS FOR THE SHIFT
set out [open $::env(CHECK_SCAN_LENGTHS) w]
for {set index 0} {$index < [llength $lengths]} {incr index} {
  puts $out "+length$index=[lindex $lengths $index]"
}
close $out

# VERDICT
verdict "scan chains $block" $failures \
  "$chain_count chains of [join $lengths {, }] registers, [dict size $chained] of [llength $scan_registers] scan registers chained"
