source flow/common/setup.tcl
source scripts/check_report.tcl
set database $::env(CHECK_DATABASE)
read_db $database
set limit $::env(CHECK_UTILIZATION_LIMIT)
set failures {}
set figures {}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc box_area {box} {
  expr {[microns [$box getDX]] * [microns [$box getDY]]}
}

# AREAS
# Fill and decap cells are left out; partitions count at their full outline.
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set core_area [box_area $core]
set areas [dict create cells 0.0 macros 0.0 partitions 0.0]
set counts [dict create cells 0 macros 0 partitions 0]
set partitions {}
set unplaced 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[$master isBlock]} {
    set kind [expr {[string match RM_* $name] ? "macros" : "partitions"}]
  } else {
    set kind cells
  }
  if {$kind eq "partitions"} {
    lappend partitions $inst
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [box_area [$inst getBBox]]}]
  dict incr counts $kind
}
if {$unplaced} {
  lappend failures "$unplaced instances are not placed"
}
set used [tcl::mathop::+ {*}[dict values $areas]]
set utilization [expr {100.0 * $used / $core_area}]
say [format "%-12s %7s %12s" kind count area_um2]
foreach kind {cells macros partitions} {
  say [format "%-12s %7d %12.0f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
say [format "%-12s %7s %12.0f   %.0f x %.0f um" core "" $core_area [microns [$core dx]] [microns [$core dy]]]
say [format "utilization %.1f%%, limit %.0f%%" $utilization $limit]
lappend figures [format "%.1f%% of the core, limit %.0f%%" $utilization $limit]
if {$utilization > $limit} {
  lappend failures [format "utilization %.1f%% over %.0f%%" $utilization $limit]
}

# PARTITION ROW
# The partitions stand in one row along the south edge, element 0 at the west end, with channels
# between them and a strip of rows under them.
if {[llength $partitions]} {
  set channel_limit $::env(CHECK_CHANNEL_LIMIT)
  set strip_limit $::env(CHECK_SOUTH_STRIP_LIMIT)
  set row [lsort -dictionary -index 0 [lmap inst $partitions {list [$inst getName] $inst}]]
  set by_x [lsort -integer -index 1 [lmap item $row {list [lindex $item 0] [[[lindex $item 1] getBBox] xMin]}]]
  if {[lmap item $row {lindex $item 0}] ne [lmap item $by_x {lindex $item 0}]} {
    lappend failures "partitions stand [join [lmap item $by_x {lindex $item 0}] {, }] from west to east"
  }
  say ""
  say [format "%-12s %10s %10s %10s %10s %8s" partition x_um y_um width_um height_um channel]
  set previous ""
  set channels {}
  foreach item $row {
    lassign $item name inst
    set box [$inst getBBox]
    set channel -
    if {$previous ne ""} {
      set channel [format %.1f [microns [expr {[$box xMin] - [$previous xMax]}]]]
      lappend channels $channel
      if {$channel < 0 || $channel > $channel_limit} {
        lappend failures "channel west of $name is $channel um"
      }
      if {[$box yMin] != [$previous yMin]} {
        lappend failures "$name is not level with the partition west of it"
      }
    }
    say [format "%-12s %10.1f %10.1f %10.1f %10.1f %8s" $name [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box getDX]] [microns [$box getDY]] $channel]
    set previous $box
  }
  lappend figures "channels [join $channels {, }] um"
  set strip [microns [expr {[$previous yMin] - [$core yMin]}]]
  say [format "channels at most %.0f um; the row stands %.1f um above the core's south edge, at most %.0f" \
    $channel_limit $strip $strip_limit]
  if {$strip < 0 || $strip > $strip_limit} {
    lappend failures [format "the row stands %.1f um above the south edge" $strip]
  }
}

# VERDICT
verdict "utilization $block, [file tail $database]" $failures [join $figures ", "]
