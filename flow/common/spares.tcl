source flow/common/setup.tcl
source flow/$block/setup.tcl
source flow/common/spare_cluster.tcl
source flow/$block/spares.tcl
source flow/common/report.tcl
read_db $build_dir/route.odb
set ::clock_tree_built 1
source flow/common/design.tcl
set_propagated_clock [all_clocks]

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]

# FREE SITES
# Every free site of the routed database holds fill. Runs of abutting fill in a row are the gaps a
# spare can take, less the keep-outs: the lane group with a margin, and a few sites beside each
# clock tree cell, so that no spare sits against a clock buffer or a fixed lane cell.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set keepouts {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] eq "FIXED"} {
    set margin [expr {round($spare_fixed_margin * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  } elseif {[drives_clock $inst]} {
    set margin [expr {round($spare_clock_margin * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] + 1}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] - 1}]]
  }
}
foreach region [$block_db getRegions] {
  set margin [expr {round($spare_fixed_margin * $dbu)}]
  foreach box [$region getBoundaries] {
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# Fill by row, then the gaps of each row as {x0 x1} with the keep-outs cut out.
array set row_fill {}
array set row_orient {}
foreach inst [$block_db getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend row_fill([$box yMin]) [list [$box xMin] [$box xMax] $inst]
    set row_orient([$box yMin]) [$inst getOrient]
  }
}
set row_height [[lindex [$block_db getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block_db getRows] 0] getSite] getWidth]

proc cut_interval {gaps x0 x1} {
  set result {}
  foreach gap $gaps {
    lassign $gap g0 g1
    if {$x1 <= $g0 || $x0 >= $g1} {
      lappend result $gap
      continue
    }
    if {$x0 > $g0} {
      lappend result [list $g0 $x0]
    }
    if {$x1 < $g1} {
      lappend result [list $x1 $g1]
    }
  }
  return $result
}

array set row_gaps {}
foreach y [array names row_fill] {
  set gaps {}
  set start -1
  set end -1
  foreach item [lsort -integer -index 0 $row_fill($y)] {
    lassign $item x0 x1
    if {$x0 == $end} {
      set end $x1
    } else {
      if {$start >= 0} {
        lappend gaps [list $start $end]
      }
      set start $x0
      set end $x1
    }
  }
  lappend gaps [list $start $end]
  foreach box $keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$ky1 > $y && $ky0 < $y + $row_height} {
      set gaps [cut_interval $gaps $kx0 $kx1]
    }
  }
  set row_gaps($y) $gaps
}
set rows_y [lsort -integer [array names row_gaps]]

# CLUSTER CENTRES
# An even grid over the standard-cell area, less the points with no free row nearby, and one more
# cluster at the registers' centre of each unit that changes most often.
proc free_near {x y radius} {
  foreach row_y $::rows_y {
    if {abs($row_y - $y) > $radius} {
      continue
    }
    foreach gap $::row_gaps($row_y) {
      lassign $gap g0 g1
      if {$g1 - $g0 >= 10 * $::site_width && $g1 > $x - $radius && $g0 < $x + $radius} {
        return 1
      }
    }
  }
  return 0
}

set core [$block_db getCoreArea]
set centres {}
set columns [llength $spare_grid_x]
foreach fraction_y $spare_grid_y {
  foreach fraction_x $spare_grid_x {
    set x [expr {round([$core xMin] + $fraction_x * [$core dx])}]
    set y [expr {round([$core yMin] + $fraction_y * [$core dy])}]
    if {[free_near $x $y [expr {round($spare_grid_radius * $dbu)}]]} {
      lappend centres [list grid [format "%.2f_%.2f" $fraction_x $fraction_y] $x $y]
    }
  }
}
foreach {unit patterns} $spare_units {
  set xs {}
  set ys {}
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spare unit $unit: no register matches $patterns"
  }
  lappend centres [list unit $unit [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# PLACEMENT
# Each cell goes to the free site nearest its cluster's centre, widest cells first. The fill under
# it is removed; the sites it leaves free are filled again below.
proc take_site {width x y} {
  set best {}
  set best_cost 1e18
  set by_distance [lsort -integer -index 1 [lmap row_y $::rows_y {list $row_y [expr {abs($row_y + $::row_height / 2 - $y)}]}]]
  foreach item $by_distance {
    lassign $item row_y dy
    if {$dy >= $best_cost} {
      break
    }
    set index 0
    foreach gap $::row_gaps($row_y) {
      lassign $gap g0 g1
      if {$g1 - $g0 >= $width} {
        set left [expr {$x - $width / 2}]
        set left [expr {max($g0, min($g1 - $width, $left))}]
        set left [expr {$g0 + (($left - $g0) / $::site_width) * $::site_width}]
        set cost [expr {$dy + abs($left + $width / 2 - $x)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row_y $index $left]
        }
      }
      incr index
    }
  }
  if {$best eq {}} {
    error "no free site of width $width near $x $y"
  }
  lassign $best row_y index left
  lassign [lindex $::row_gaps($row_y) $index] g0 g1
  set pieces {}
  if {$left > $g0} {
    lappend pieces [list $g0 $left]
  }
  if {$left + $width < $g1} {
    lappend pieces [list [expr {$left + $width}] $g1]
  }
  set ::row_gaps($row_y) [lreplace $::row_gaps($row_y) $index $index {*}$pieces]
  set kept {}
  foreach item $::row_fill($row_y) {
    lassign $item x0 x1 fill
    if {$x1 > $left && $x0 < $left + $width} {
      odb::dbInst_destroy $fill
    } else {
      lappend kept $item
    }
  }
  set ::row_fill($row_y) $kept
  list $left $row_y $::row_orient($row_y)
}

proc place_spare {master name x y} {
  set cell [[ord::get_db] findMaster $master]
  lassign [take_site [$cell getWidth] $x $y] left row_y orient
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  return $inst
}

# The spares and their tie nets are recorded by the incremental global router as they are made.
foreach {layers adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Tie nets hold each spare's inputs low, at most spare_tie_fanout pins to a tie cell.
set spare_count 0
set tie_count 0
set cluster_index 0
foreach centre $centres {
  lassign $centre kind label x y
  set cluster spare_c$cluster_index
  set members {}
  set ordered [lsort -decreasing -real -index 2 [lmap {master count} $spare_cluster {
    list $master $count [lindex [master_size $master] 0]
  }]]
  foreach item $ordered {
    lassign $item master count
    for {set copy 0} {$copy < $count} {incr copy} {
      set short [string map {sg13g2_ {}} $master]
      lappend members [place_spare $master ${cluster}_${short}_$copy $x $y]
    }
  }
  set input_pins {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend input_pins $iterm
      }
    }
  }
  set tie_index 0
  for {set first 0} {$first < [llength $input_pins]} {incr first $spare_tie_fanout} {
    set tie [place_spare $spare_tie_cell ${cluster}_tie_$tie_index $x $y]
    set net [odb::dbNet_create $block_db ${cluster}_low_$tie_index]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $input_pins $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $tie setDoNotTouch 1
    incr tie_index
    incr tie_count
  }
  if {$spare_tie_high_cell ne ""} {
    set tie_high [place_spare $spare_tie_high_cell ${cluster}_tie_high $x $y]
    $tie_high setDoNotTouch 1
    incr tie_count
  }
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  incr spare_count [llength $members]
  puts [format "spare cluster %s %s %s at (%.1f, %.1f): %d cells, %d tie cells" $cluster $kind $label \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $members] $tie_index]
  incr cluster_index
}
puts "spares: $cluster_index clusters, $spare_count cells and $tie_count tie cells"

# FILL, SUPPLIES AND ROUTES
# The new nets are the tie nets alone; the router keeps the existing wires and routes them.
filler_placement sg13g2_fill_*
global_connect
check_placement
global_route -end_incremental -congestion_report_file $build_dir/spares.congestion.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $signal_top_layer \
  -output_drc $build_dir/spares.drc.rpt
set antenna_nets [check_antennas -report_file $build_dir/spares.antenna.rpt]
if {$antenna_nets != 0} {
  error "$antenna_nets nets break the antenna rule after the spare cells' routes"
}
write_db $build_dir/spares.odb

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage spares
