set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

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

# Serpentine order over bands of the core, so that each link of a chain is short.
proc serpentine {registers band} {
  set keyed {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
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

# SCAN STITCH
# chains: one {index clock edge} entry per scan_in/scan_out pair. Registers of one clock and edge are
# divided among its chains in serpentine order. Where the scan_out port already carries a chain
# through the partitions, this level's registers follow it, between its driver and the port, so that
# the partitions' scan inputs keep their sources. Otherwise a chain is put between its scan_in port
# and what that port fed before, or the scan_out port where the port fed nothing.
proc scan_stitch {chains band avoid_last} {
  set block [ord::get_db_block]
  set classes {}
  foreach inst [scan_registers] {
    dict lappend classes [clock_class $inst] $inst
  }
  set wanted [lsort -unique [lmap chain $chains {lrange $chain 1 2}]]
  dict for {class registers} $classes {
    if {$class ni $wanted} {
      error "scan: [llength $registers] registers on $class have no chain, such as [[lindex $registers 0] getName]"
    }
  }
  foreach class $wanted {
    if {![dict exists $classes $class]} {
      continue
    }
    set indexes [lmap chain $chains {expr {[lrange $chain 1 2] eq $class ? [lindex $chain 0] : [continue]}}]
    set ordered [serpentine [dict get $classes $class] $band]
    set length [expr {int(ceil(double([llength $ordered]) / [llength $indexes]))}]
    foreach index $indexes {
      set members [lrange $ordered 0 [expr {$length - 1}]]
      set ordered [lrange $ordered $length end]
      if {[string match $avoid_last [[lindex $members end] getName]]} {
        set spare [lindex [lsearch -all -not -glob [lmap inst $members {$inst getName}] $avoid_last] end]
        set members [linsert [lreplace $members $spare $spare] end [lindex $members $spare]]
      }
      set last [lindex $members end]
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      set out_driver [driver_of [$scan_out getNet]]
      if {$out_driver ne "" && [[[$out_driver getInst] getMaster] isBlock]} {
        # The port's old net goes, so that no net keeps the port's name apart from the port.
        set old [$scan_out getNet]
        set previous [odb::dbNet_create $block "partition_scan_out$index"]
        $out_driver disconnect
        $out_driver connect $previous
        foreach inst $members {
          [$inst findITerm SCD] connect $previous
          set previous [q_net $inst]
        }
        $scan_out disconnect
        $scan_out connect $previous
        odb::dbNet_destroy $old
        puts "scan: chain $index on $class has [llength $members] registers after the partitions, ends at [$last getName]"
        continue
      }
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set head [$scan_in getNet]
      if {$head eq "NULL"} {
        set head [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $head
      }
      set fed [lmap iterm [$head getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set previous $head
      foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [q_net $inst]
      }
      if {[llength $fed]} {
        foreach iterm $fed {
          $iterm disconnect
          $iterm connect $previous
        }
      } else {
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        remove_unloaded $old
      }
      puts "scan: chain $index on $class has [llength $members] registers, ends at [$last getName]"
    }
  }
}
