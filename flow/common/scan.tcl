set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Lockup latch: open while GATE_N is low, with an active-low reset; and the tie cell for that reset.
set scan_lockup_master sg13g2_dllrq_1
set scan_lockup_tie sg13g2_tiehi

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port and active edge of a register, traced back through buffers, inverters and clock gates.
proc clock_class {inst} {
  set edge rise
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $edge]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [list unknown $edge]
}

proc scan_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in [dict values $::scan_masters]} {
      lappend registers $inst
    }
  }
  return $registers
}

# SCAN SWAP
# Each register becomes its scan twin under the same name, with the scan enable on SCE. The data
# inputs on SCD are joined after the first placement.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_masters $master]} {
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_masters $master]] $name]
    dict for {pin net} $pins {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count registers swapped"
}

# Serpentine order over bands of the core, so that each link of a chain is short: rows of the
# given height taken bottom to top, or columns of that width taken west to east, each band run in
# the direction opposite to the one before.
proc serpentine {registers band order} {
  set keyed {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    if {$order eq "rows"} {
      lassign [list $x $y] along across
    } elseif {$order eq "columns"} {
      lassign [list $y $x] along across
    } else {
      error "scan: no serpentine order $order"
    }
    set band_index [expr {int($across / $band)}]
    set key [expr {$band_index % 2 ? -$along : $along}]
    lappend keyed [list $band_index $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

# Cells that a tied scan output leaves without a load.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} {
      return
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set cell [$driver getInst]
    set input [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $cell
  }
}

# LOCKUP LATCH
# A latch that is open while the clock of the register before it is low, so that a chain passing to
# another clock carries each bit on half a period later: the next register takes it on its own
# rising edge with half a period of hold. The latch shares that register's clock net and place, and
# its reset is tied high.
proc lockup_latch {name register data} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster $::scan_lockup_master] $name]
  set tie [odb::dbInst_create $block [$db findMaster $::scan_lockup_tie] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_reset_b]
  set out [odb::dbNet_create $block ${name}_q]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect [[$register findITerm CLK] getNet]
  [$latch findITerm D] connect $data
  [$latch findITerm Q] connect $out
  lassign [$register getLocation] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return $out
}

# A register whose name matches one of avoid_last (a synchronizer's first stage, a lane pin
# register) may not drive a lockup latch or a port: it changes place with the last register of its
# segment that matches none.
proc end_segment_off {members avoid_last} {
  set names [lmap inst $members {$inst getName}]
  set matches [lmap name $names {expr {[llength [lmap pattern $avoid_last {expr {[string match $pattern $name] ? 1 : [continue]}}]] > 0}}]
  if {![lindex $matches end]} {
    return $members
  }
  set other [lindex [lsearch -all -exact $matches 0] end]
  if {$other eq ""} {
    error "scan: every register of a segment matches $avoid_last"
  }
  return [linsert [lreplace $members $other $other] end [lindex $members $other]]
}

# SCAN STITCH
# chains: one entry {index class ...} for each scan_in/scan_out pair, its classes ("clock edge") in
# chain order. Every chain takes an equal share of this level's registers (the last chains one more,
# where they don't divide evenly, since the top's first chain of each pair holds the longer
# partition chain). A class named in one chain goes to it whole; the one class named in several
# fills each of them up to its share, in serpentine order and in the order of the list. Where the
# clock changes between two segments, a lockup latch joins them. A falling-edge segment may only
# follow a falling one or the chain's input: after a rising one it would take the bit that the
# rising register took half a period before. Where the scan_out port already carries a chain through
# the partitions, whose segments end on partition_end's class, this level's registers follow it,
# between its driver and the port, so that the partitions' scan inputs keep their sources. Otherwise
# a chain starts at its scan_in port and ends at its scan_out port.
proc scan_stitch {chains band order avoid_last partition_end} {
  set block [ord::get_db_block]
  set classes {}
  foreach inst [scan_registers] {
    dict lappend classes [clock_class $inst] $inst
  }
  set named {}
  foreach chain $chains {
    foreach class [lrange $chain 1 end] {
      dict lappend named $class [lindex $chain 0]
    }
  }
  dict for {class registers} $classes {
    if {![dict exists $named $class]} {
      error "scan: [llength $registers] registers on $class have no chain, such as [[lindex $registers 0] getName]"
    }
  }
  dict for {class indexes} $named {
    if {![dict exists $classes $class]} {
      error "scan: chains $indexes name $class, which has no register"
    }
  }
  set shared [dict keys [dict filter $named script {class indexes} {expr {[llength $indexes] > 1}}]]
  if {[llength $shared] > 1} {
    error "scan: more than one class is shared between chains: $shared"
  }

  # SHARES
  set total [llength [scan_registers]]
  set count [llength $chains]
  set pieces {}
  set position 0
  foreach chain $chains {
    set share [expr {$total / $count + ($position >= $count - $total % $count ? 1 : 0)}]
    incr position
    set whole 0
    foreach class [lrange $chain 1 end] {
      if {$class ni $shared} {
        incr whole [llength [dict get $classes $class]]
      }
    }
    if {[llength $shared] && [lindex $shared 0] in [lrange $chain 1 end]} {
      if {$whole > $share} {
        error "scan: chain [lindex $chain 0] holds $whole registers of its own classes, over its share of $share"
      }
      dict set pieces [lindex $chain 0] [expr {$share - $whole}]
    }
  }
  set filled [tcl::mathop::+ 0 {*}[dict values $pieces]]
  if {[llength $shared] && $filled != [llength [dict get $classes [lindex $shared 0]]]} {
    error "scan: shares take $filled registers of [lindex $shared 0], which has [llength [dict get $classes [lindex $shared 0]]]"
  }

  # ORDER
  set ordered {}
  dict for {class registers} $classes {
    dict set ordered $class [serpentine $registers $band $order]
  }

  # STITCH
  foreach chain $chains {
    set index [lindex $chain 0]
    set segments {}
    foreach class [lrange $chain 1 end] {
      if {$class in $shared} {
        set size [dict get $pieces $index]
        set members [lrange [dict get $ordered $class] 0 [expr {$size - 1}]]
        dict set ordered $class [lrange [dict get $ordered $class] $size end]
      } else {
        set members [dict get $ordered $class]
      }
      lappend segments $class $members
    }
    # A segment that ends at a lockup latch or at the port must not end on an avoided register.
    set classes_in_order [lmap {class members} $segments {set class}]
    for {set position 0} {$position < [llength $classes_in_order]} {incr position} {
      set next [lindex $classes_in_order [expr {$position + 1}]]
      if {$next eq "" || [lindex $next 0] ne [lindex $classes_in_order $position 0]} {
        set slot [expr {2 * $position + 1}]
        lset segments $slot [end_segment_off [lindex $segments $slot] $avoid_last]
      }
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set out_driver [driver_of [$scan_out getNet]]
    if {$out_driver ne "" && [[[$out_driver getInst] getMaster] isBlock]} {
      # The port's old net goes, so that no net keeps the port's name apart from the port.
      set old [$scan_out getNet]
      set previous [odb::dbNet_create $block "partition_scan_out$index"]
      $out_driver disconnect
      $out_driver connect $previous
      set previous_class $partition_end
      set fed {}
    } else {
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set previous [$scan_in getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
      }
      set fed [lmap iterm [$previous getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set old ""
      set previous_class ""
    }
    set last ""
    set latches 0
    set text {}
    foreach {class members} $segments {
      if {$previous_class ne "" && [lindex $previous_class 1] eq "rise" && [lindex $class 1] eq "fall"} {
        error "scan: chain $index has a falling-edge segment on $class after a rising one"
      }
      if {$previous_class ne "" && $last ne "" && [lindex $class 0] ne [lindex $previous_class 0]} {
        set previous [lockup_latch "scan_lockup${index}_$latches" $last $previous]
        incr latches
        lappend text "lockup latch"
      } elseif {$previous_class ne "" && $last eq "" && [lindex $class 0] ne [lindex $previous_class 0]} {
        error "scan: chain $index passes from the partitions' $previous_class to $class, which needs a latch at the partitions"
      }
      foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [q_net $inst]
      }
      set last [lindex $members end]
      set previous_class $class
      lappend text "[llength $members] on $class"
    }
    if {[llength $fed]} {
      foreach iterm $fed {
        $iterm disconnect
        $iterm connect $previous
      }
    } else {
      set tied [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $previous
      if {$old ne ""} {
        odb::dbNet_destroy $old
      } elseif {$tied ne "NULL"} {
        remove_unloaded $tied
      }
    }
    set length [tcl::mathop::+ 0 {*}[lmap {class members} $segments {llength $members}]]
    puts "scan: chain $index has $length registers ([join $text {, }]), ends at [$last getName]"
  }
}
