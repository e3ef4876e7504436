source flow/common/setup.tcl
source flow/$block/setup.tcl
source flow/eco/cluster.tcl
source flow/$block/spares.tcl
source flow/common/report.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source flow/common/design.tcl
set_propagated_clock [all_clocks]

set block_db [ord::get_db_block]

proc find_inst {name} {
  set inst [$::block_db findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# PATCH FILE
# Nets named @INSTANCE/PIN are looked up before anything is moved.
set gates {}
set connects {}
set source [open $::env(ECO_PATCH)]
foreach line [split [read $source] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    gate {
      set pins {}
      foreach word [lrange $words 3 end] {
        if {![regexp {^([^=]+)=(.+)$} $word -> pin net]} {
          error "patch: can't read '$word' in: $line"
        }
        lappend pins $pin $net
      }
      lappend gates [list [lindex $words 1] [lindex $words 2] $pins]
    }
    connect {
      if {[llength $words] != 4} {
        error "patch: can't read: $line"
      }
      lappend connects [lrange $words 1 3]
    }
    default {
      error "patch: can't read: $line"
    }
  }
}
close $source

array set start_net {}
proc resolve {net} {
  if {[regexp {^@(.+)/([^/]+)$} $net -> inst pin]} {
    if {![info exists ::start_net($net)]} {
      set found [[find_iterm [find_inst $inst] $pin] getNet]
      if {$found eq "NULL"} {
        error "patch: $inst/$pin has no net"
      }
      set ::start_net($net) $found
    }
    return $::start_net($net)
  }
  return $net
}
foreach gate $gates {
  foreach {pin net} [lindex $gate 2] {
    if {$net ne "@low"} {
      resolve $net
    }
  }
}
foreach item $connects {
  if {[lindex $item 2] ne "@low"} {
    resolve [lindex $item 2]
  }
}

# NETS AND PINS
# Every net that gains or loses a pin is routed again, and only those.
set touched {}
proc net_of {net} {
  if {$net eq "@low"} {
    error "patch: @low resolves only in a connect line"
  }
  set resolved [resolve $net]
  if {[string match @* $net]} {
    return $resolved
  }
  set found [$::block_db findNet $net]
  if {$found eq "NULL"} {
    if {![string match eco2_* $net]} {
      error "patch: no net $net (new nets are named eco2_*)"
    }
    set found [odb::dbNet_create $::block_db $net]
  }
  return $found
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}

proc spare_tie {iterm} {
  set net [$iterm getNet]
  expr {$net ne "NULL" && [string match spare_c*_low_* [$net getName]]}
}

# SPARE CHOICE
# A gate's place is the mean of the cells already on its nets (existing drivers and loads, and the
# spares mapped before it), or of its output's loads once it has some, so that a gate that feeds
# mapped spares lands among them. The nearest spare of its cell whose inputs are all still tied is taken.
set free_spares {}
foreach inst [$block_db getInsts] {
  if {[string match spare_c* [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
    lappend free_spares $inst
  }
}
set free_spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $free_spares]

proc gate_target {master pins} {
  set xs {}
  set ys {}
  set output_nets {}
  set cell [[ord::get_db] findMaster $master]
  foreach {pin net} $pins {
    set mterm [$cell findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "patch: $master has no pin $pin"
    }
    if {[$mterm getIoType] eq "OUTPUT" && [llength [[net_of $net] getITerms]] > 0} {
      lappend output_nets $pin $net
    }
  }
  if {[llength $output_nets]} {
    set pins $output_nets
  }
  foreach {pin net} $pins {
    set db_net [net_of $net]
    foreach iterm [$db_net getITerms] {
      if {[spare_tie $iterm] || [string match spare_c*_tie_* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "patch: no placed cell on the nets of $pins"
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

proc take_spare {master x y} {
  set best {}
  set best_distance 1e18
  foreach inst $::free_spares {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "patch: no free spare $master"
  }
  set index [lsearch -exact $::free_spares $best]
  set ::free_spares [lreplace $::free_spares $index $index]
  list $best $best_distance
}

proc nearest_low {inst} {
  lassign [centre $inst] x y
  set best {}
  set best_distance 1e18
  foreach tie [$::block_db getInsts] {
    if {![string match spare_c*_tie_* [$tie getName]]} {
      continue
    }
    set net {}
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq {} || $net eq "NULL" || [llength [$net getITerms]] > $::spare_tie_fanout} {
      continue
    }
    lassign [centre $tie] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "patch: no spare tie net with room near [$inst getName]"
  }
  return $best
}

# MAPPING
global_route -start_incremental
set report [open $build_dir/patch.txt w]
puts $report [format "%-22s %-16s %-28s %10s %10s %10s" gate cell spare x_um y_um moved_um]
set dbu [$block_db getDbUnitsPerMicron]
set mapped {}
foreach gate $gates {
  lassign $gate name master pins
  lassign [gate_target $master $pins] x y
  lassign [take_spare $master $x $y] spare distance
  $spare setDoNotTouch 0
  foreach {pin net} $pins {
    move_pin [find_iterm $spare $pin] [net_of $net]
  }
  foreach iterm [$spare getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "patch: $name leaves [$spare getName]/[[$iterm getMTerm] getName] open"
    }
  }
  lappend mapped $spare
  lassign [centre $spare] sx sy
  puts $report [format "%-22s %-16s %-28s %10.2f %10.2f %10.1f" $name $master [$spare getName] \
    [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] [expr {$distance / double($dbu)}]]
}
foreach item $connects {
  lassign $item inst_name pin net
  set iterm [find_iterm [find_inst $inst_name] $pin]
  if {$net eq "@low"} {
    set db_net [nearest_low [find_inst $inst_name]]
  } else {
    set db_net [net_of $net]
  }
  move_pin $iterm $db_net
  puts $report "connect $inst_name/$pin to [$db_net getName]"
}
foreach spare $mapped {
  $spare setDoNotTouch 1
}

# A net left with no driver, or with no load, means a wrong patch; a spare tie may lose every pin.
set touched [lsort -unique $touched]
foreach net $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && ![string match spare_c*_low_* [$net getName]])} {
    error "patch: net [$net getName] has $drivers drivers and $loads loads"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets routed again: [llength $touched]"
close $report
puts "patch: [llength $gates] gates on spares, [llength $connects] pins moved, [llength $touched] nets routed again"

# ROUTES
# The routers keep the full layer range. A lower limit for the global router still left the patch's
# nets on Metal5, and one for the detailed router made every wire above it a fault (run 07).
global_route -end_incremental -congestion_report_file $build_dir/eco.congestion.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $signal_top_layer \
  -output_drc $build_dir/route.drc.rpt
set antenna_nets [check_antennas -report_file $build_dir/route.antenna.rpt]
if {$antenna_nets != 0} {
  error "$antenna_nets nets break the antenna rule after the patch's routes"
}
write_db $build_dir/route.odb

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_slack $build_dir/route.slack.txt
report_checks -path_delay min_max -group_path_count 3 -corner slow -format full_clock_expanded > $build_dir/route.paths.txt
report_design_area
