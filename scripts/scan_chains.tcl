source scripts/flat_design.tcl

proc pin_of {inst name} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin name] eq $name} {
      return $pin
    }
  }
  return ""
}

# REGISTER AND LATCH CLASSES
# Clock and active edge of every register, and clock and open level of every latch, as the timer
# sees them in shift mode. A latch on GATE_N opens on the falling edge, so it is open while low.
set classes {}
set latch_classes {}
set clocked {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach {edge level option} {rise high -rise_clock fall low -fall_clock} {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      dict lappend classes [get_full_name $pin] "$clock_name $edge"
      dict set clocked [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [all_registers $option $clock -level_sensitive -clock_pins] {
      dict lappend latch_classes [get_full_name $pin] "$clock_name $level"
    }
  }
}

# LINKS
# Only buffers, delay cells and inverters may sit between a scan input and the register or latch
# that feeds it. The link's inverters are counted.
proc link_inversions {index pin source sink} {
  set inversions 0
  foreach cell [get_fanin -to $pin -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || $name eq $source || $name eq $sink} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      lappend ::failures "chain $index: the link from $source passes through $name ($master)"
    }
  }
  return $inversions
}

# Owner of a register: the partition instance it sits in, or this level
proc owner_of {name} {
  set parts [split $name /]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : $::block}]
}

# CHAINS
# Each chain is walked back from its scan_out port through its scan inputs, and through the data
# input of each lockup latch, to the scan_in port of the same index. Steps are kept in shift order.
set chain_count [llength [get_ports scan_out*]]
set scan_registers {}
set plain_registers {}
foreach inst [all_registers -edge_triggered -cells] {
  if {[pin_of $inst SCD] ne ""} {
    lappend scan_registers [get_full_name $inst]
  } elseif {[dict exists $clocked [get_full_name $inst]] && [string match sg13g2_* [get_property $inst ref_name]]} {
    lappend plain_registers [get_full_name $inst]
  }
}
set failures {}
set chained {}
set latches_met {}
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set steps {}
  set pin [get_ports "scan_out\[$index\]"]
  set sink ""
  while {1} {
    set sources [get_fanin -to $pin -startpoints_only]
    if {[llength $sources] != 1} {
      lappend failures "chain $index: [llength $sources] sources feed [get_full_name $pin]"
      break
    }
    set source [lindex $sources 0]
    set name [get_full_name $source]
    if {[get_property $source is_port]} {
      if {[link_inversions $index $pin $name $sink] % 2} {
        lappend failures "chain $index: inverting link from port $name into $sink"
      }
      if {$name ne "scan_in\[$index\]"} {
        lappend failures "chain $index starts at port $name"
      }
      break
    }
    set inst [get_cells -of_objects $source]
    set instance_name [get_full_name $inst]
    if {[link_inversions $index $pin $instance_name $sink] % 2} {
      lappend failures "chain $index: inverting link from $instance_name into $sink"
    }
    if {[dict exists $classes $name]} {
      if {[dict exists $chained $instance_name]} {
        lappend failures "chain $index: $instance_name is met twice"
        break
      }
      if {[llength [dict get $classes $name]] != 1} {
        lappend failures "chain $index: $instance_name has [llength [dict get $classes $name]] clock classes"
      }
      dict set chained $instance_name $index
      lappend steps [list register $instance_name [lindex [dict get $classes $name] 0] $inst]
      set pin [pin_of $inst SCD]
      if {$pin eq ""} {
        lappend failures "chain $index: $instance_name has no scan input"
        break
      }
    } elseif {[dict exists $latch_classes $name]} {
      if {[dict exists $latches_met $instance_name]} {
        lappend failures "chain $index: $instance_name is met twice"
        break
      }
      dict set latches_met $instance_name $index
      lappend steps [list latch $instance_name [lindex [dict get $latch_classes $name] 0] $inst]
      set pin [pin_of $inst D]
    } else {
      lappend failures "chain $index: $name is no register or latch clock pin"
      break
    }
    set sink $instance_name
  }
  dict set chains $index [lreverse $steps]
}

# RUNS
# Adjacent registers of one clock and edge make a run; a latch stands alone.
proc runs_of {steps} {
  set runs {}
  foreach step $steps {
    lassign $step kind name class
    set last [lindex $runs end]
    if {$kind eq "register" && [lindex $last 0] eq "register" && [lindex $last 1] eq $class} {
      lset runs end 2 [expr {[lindex $last 2] + 1}]
    } elseif {$kind eq "register"} {
      lappend runs [list register $class 1]
    } else {
      lappend runs [list latch $class 0]
    }
  }
  return $runs
}

proc runs_text {runs} {
  join [lmap run $runs {
    lassign $run kind class count
    expr {$kind eq "latch" ? "latch $class" : "$count $class"}
  }] ", "
}

proc owners_text {owners} {
  set runs {}
  foreach owner $owners {
    if {[lindex $runs end-1] eq $owner} {
      lset runs end [expr {[lindex $runs end] + 1}]
    } else {
      lappend runs $owner 1
    }
  }
  join [lmap {owner count} $runs {expr {"$owner $count"}}] ", "
}

proc register_owners {steps} {
  lmap step $steps {expr {[lindex $step 0] eq "register" ? [owner_of [lindex $step 1]] : [continue]}}
}

# CROSSINGS
# Where the clock changes, a lockup latch must join the two registers, open while the launching
# register's clock is in the level after its edge. A falling-edge register may not follow a
# rising-edge one at all: a latch there opens on the very edge that the falling-edge register
# samples on.
dict for {index steps} $chains {
  set previous ""
  set between {}
  foreach step $steps {
    lassign $step kind name class
    if {$kind eq "latch"} {
      lappend between $step
      continue
    }
    if {$previous ne ""} {
      lassign [lindex $previous 2] from_clock from_edge
      lassign $class to_clock to_edge
      set from_name [lindex $previous 1]
      if {$from_edge eq "rise" && $to_edge eq "fall"} {
        lappend failures "chain $index steps from a rising edge to a falling edge, from $from_name to $name"
      } elseif {$from_clock ne $to_clock && ![llength $between]} {
        lappend failures "chain $index passes from $from_clock $from_edge to $to_clock $to_edge without a lockup latch, from $from_name to $name"
      }
      if {[llength $between] > 1} {
        lappend failures "chain $index has [llength $between] latches in a row before $name"
      }
      set wanted "$from_clock [expr {$from_edge eq "rise" ? "low" : "high"}]"
      foreach latch $between {
        if {[lindex $latch 2] ne $wanted} {
          lappend failures "chain $index: lockup latch [lindex $latch 1] is open on [lindex $latch 2], not on $wanted after $from_name"
        }
      }
    } elseif {[llength $between]} {
      lappend failures "chain $index: lockup latch [lindex $between 0 1] has no register before it"
    }
    set previous $step
    set between {}
  }
}

# TABLE
# The chains as planned, one row a segment. A row "INSTANCE chain J" stands for that partition's
# chain J, expanded from the rows of the table's other level. The flat netlist keeps no partition
# modules, so the instance is only checked to hold cells.
set table_file $::env(CHECK_SCAN_TABLE)
set table {}
set file [open $table_file]
gets $file header
if {$header ne "level,chain,order,segment,clock,edge,registers"} {
  lappend failures "$table_file: unexpected header '$header'"
}
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 7 || ![string is integer -strict [lindex $fields 1]] || ![string is integer -strict [lindex $fields 2]]
      || ![string is integer -strict [lindex $fields 6]]} {
    lappend failures "$table_file: unreadable row '$line'"
    continue
  }
  dict lappend table [lindex $fields 0] $fields
}
close $file

proc table_steps {level chain owner} {
  if {![dict exists $::table $level]} {
    lappend ::failures "the table has no rows for $level"
    return {}
  }
  set rows [lsort -integer -index 2 [lmap row [dict get $::table $level] {expr {[lindex $row 1] == $chain ? $row : [continue]}}]]
  if {![llength $rows]} {
    lappend ::failures "the table has no chain $chain for $level"
  }
  set steps {}
  foreach row $rows {
    lassign $row level chain order segment clock edge count
    if {$segment eq "registers"} {
      lappend steps {*}[lrepeat $count [list register $owner "$clock $edge"]]
    } elseif {$segment eq "lockup latch"} {
      lappend steps [list latch $owner "$clock $edge"]
    } elseif {[regexp {^(\S+) chain ([0-9]+)$} $segment -> instance part]} {
      set partitions [lsearch -all -inline -not -exact [dict keys $::table] $level]
      if {[llength $partitions] != 1 || ![llength [get_cells -quiet $instance/*]]} {
        lappend ::failures "the table names $instance, which is no partition of $level"
        continue
      }
      set part_steps [table_steps [lindex $partitions 0] $part $instance]
      set part_count [llength [lsearch -all -index 0 $part_steps register]]
      if {$part_count != $count} {
        lappend ::failures "the table gives $count registers to $instance chain $part, and its rows $part_count"
      }
      lappend steps {*}$part_steps
    } else {
      lappend ::failures "the table has an unknown segment '$segment' in $level chain $chain"
    }
  }
  return $steps
}

set planned_chains [lsort -integer -unique [lmap row [expr {[dict exists $table $block] ? [dict get $table $block] : {}}] {lindex $row 1}]]
if {$planned_chains ne [lsort -integer [dict keys $chains]]} {
  lappend failures "the table has chains [join $planned_chains {, }] for $block, the netlist [join [dict keys $chains] {, }]"
}

# REPORT AND COMPARISON
set lengths {}
say [format "%-6s %7s  %s" chain length "runs from scan_in"]
dict for {index steps} $chains {
  set length [llength [lsearch -all -index 0 $steps register]]
  lappend lengths $length
  set runs [runs_text [runs_of $steps]]
  set latch_names [lmap step $steps {expr {[lindex $step 0] eq "latch" ? [lindex $step 1] : [continue]}}]
  say [format "%-6s %7d  %s" $index $length $runs]
  if {[llength $latch_names]} {
    say [format "%-6s %7s  latches %s" "" "" [join $latch_names {, }]]
  }
  set owners [owners_text [register_owners $steps]]
  if {$owners ne "$block $length"} {
    say [format "%-6s %7s  through %s" "" "" $owners]
  }
  if {!$length} {
    lappend failures "chain $index has no register"
  }
  if {$index ni $planned_chains} {
    continue
  }
  set planned [table_steps $block $index $block]
  set planned_length [llength [lsearch -all -index 0 $planned register]]
  if {$length != $planned_length} {
    lappend failures "chain $index has $length registers where the table has $planned_length"
  }
  set planned_runs [runs_text [runs_of $planned]]
  if {$runs ne $planned_runs} {
    lappend failures "chain $index runs $runs where the table has $planned_runs"
  }
  set planned_owners [owners_text [lmap step $planned {expr {[lindex $step 0] eq "register" ? [lindex $step 1] : [continue]}}]]
  if {$owners ne $planned_owners} {
    lappend failures "chain $index passes through $owners where the table has $planned_owners"
  }
}

# REGISTERS OUTSIDE THE CHAINS
set outside [lmap name $scan_registers {expr {[dict exists $chained $name] ? [continue] : $name}}]
if {[llength $outside]} {
  lappend failures "[llength $outside] scan registers are on no chain, such as [lindex $outside 0]"
}
# Spare registers have their clocks tied, so a clocked cell register without a scan input is a
# fault. The SRAMs are clocked registers too, and are left out.
if {[llength $plain_registers]} {
  lappend failures "[llength $plain_registers] clocked registers have no scan input, such as [lindex $plain_registers 0]"
}

# CLOCK GATES
# The gates on each register's clock path, and the nets on their GATE pins, traced in the netlist's
# database through the tree's buffers and inverters to the clock port.
set gate_paths {}
proc gates_of {net} {
  set start [$net getName]
  if {[dict exists $::gate_paths $start]} {
    return [dict get $::gate_paths $start]
  }
  set gates {}
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      lappend ::failures "clock net [$net getName] has no driver"
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set enable [[$cell findITerm GATE] getNet]
      if {$enable eq "NULL"} {
        lappend ::failures "clock gate [$cell getName] has no net on GATE"
        break
      }
      lappend gates [$cell getName] [$enable getName]
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      lappend ::failures "clock net $start passes through [$cell getName] ($master)"
      break
    }
  }
  dict set ::gate_paths $start $gates
  return $gates
}

# SRAM CAPTURE
# Registers whose data input is reached from an SRAM's outputs
set sram_fed {}
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros]} {
  foreach pin [get_fanout -from [get_pins -of_objects $macros -filter "direction == output"] -endpoints_only] {
    if {[get_property $pin name] eq "D"} {
      dict set sram_fed [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

# LENGTHS FOR THE SHIFT AND ORDER FOR THE CAPTURE
# The order file has one line a register, from scan_in: chain, position, instance, clock, edge, 1
# where its data input is fed by an SRAM, and its clock gates with their enable nets (or "-"). Names
# are the database's, with the hierarchy split at "/".
set out [open $::env(CHECK_SCAN_LENGTHS) w]
for {set index 0} {$index < [llength $lengths]} {incr index} {
  puts $out "+length$index=[lindex $lengths $index]"
}
close $out

set out [open $::env(CHECK_SCAN_ORDER) w]
set gated 0
dict for {index steps} $chains {
  set position 0
  foreach step $steps {
    lassign $step kind name class cell
    if {$kind ne "register"} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set gates [gates_of [[$inst findITerm CLK] getNet]]
    if {[llength $gates]} {
      incr gated
    }
    set gate_names [expr {[llength $gates] ? [join [dict keys $gates] ,] : "-"}]
    set enable_nets [expr {[llength $gates] ? [join [dict values $gates] ,] : "-"}]
    puts $out [join [list $index $position [$inst getName] {*}$class [dict exists $sram_fed $name] $gate_names $enable_nets] "\t"]
    incr position
  }
}
close $out

# VERDICT
verdict "scan chains $block" $failures \
  "$chain_count chains of [join $lengths {, }] registers compared with the chain table, [dict size $chained] of [llength $scan_registers] scan registers chained, [dict size $latches_met] lockup latches, $gated registers behind clock gates, [dict size $sram_fed] fed by SRAMs"
