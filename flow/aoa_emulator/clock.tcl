source flow/common/setup.tcl
source flow/aoa_emulator/setup.tcl
source flow/common/report.tcl
read_db $build_dir/place.odb
source flow/common/design.tcl

# LANE CLOCK SPINE
# lane_clk runs from its pin along the strip under the partitions as a chain of buffers to the
# middle of the row, where it forks west and east; each partition's lane_clk pin taps the branch
# that passes under it. Data and forwarded clock leave a partition through the same lane_clk pin,
# and as the clock is data on that way their shared path earns no common-path credit, so the spine
# is kept short: the fork bounds the spread between the lanes instead of delay cells. The top's own
# lane_clk registers get their tree behind one root buffer at the fork, so that they see about the
# partitions' insertion rather than 0.4 ns less.
set block_db [ord::get_db_block]
lassign [core_edges] west south east north
set lane_clock [[$block_db findBTerm lane_clk] getNet]
set partition_pins {}
set root [odb::dbInst_create $block_db [[ord::get_db] findMaster $lane_logic_root] lane_clk_logic_root]
set logic_net [odb::dbNet_create $block_db lane_clk_logic]
$logic_net setSigType CLOCK
foreach iterm [$lane_clock getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins [list [ord::dbu_to_microns [[$iterm getBBox] xMin]] $iterm]
  } elseif {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $logic_net
  }
}
set partition_pins [lsort -real -index 0 $partition_pins]
[$root findITerm X] connect $logic_net
set pin_x [ord::dbu_to_microns [[[$block_db findBTerm lane_clk] getBBox] xMin]]
set spine_y [expr {$south + $lane_strip / 3}]

# Buffers from one x to another, one step apart; returns {net start end} for each buffer's net.
set spine_index 0
proc spine_chain {upstream from_x to_x} {
  set step [expr {$to_x < $from_x ? -$::lane_spine_step : $::lane_spine_step}]
  set count [expr {max(1, int(ceil(abs($to_x - $from_x) / $::lane_spine_step)))}]
  set segments {}
  for {set i 0} {$i < $count} {incr i} {
    set name lane_clk_spine$::spine_index
    set net [odb::dbNet_create [ord::get_db_block] lane_clk_segment$::spine_index]
    incr ::spine_index
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::lane_spine_buffer] $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $net
    set x [expr {$from_x + $i * $step}]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $::spine_y]
    set_dont_touch [get_cells $name]
    lappend segments [list $net $x [expr {$x + $step}]]
    set upstream $net
  }
  return $segments
}

# Each pin joins the segment that passes over it, or the last one.
proc tap_pins {segments pins} {
  foreach item $pins {
    lassign $item x iterm
    set chosen [lindex $segments end 0]
    foreach segment $segments {
      lassign $segment net start end
      if {$x >= min($start, $end) && $x <= max($start, $end)} {
        set chosen $net
        break
      }
    }
    $iterm disconnect
    $iterm connect $chosen
  }
}

set half [expr {[llength $partition_pins] / 2}]
set west_pins [lreverse [lrange $partition_pins 0 [expr {$half - 1}]]]
set east_pins [lrange $partition_pins $half end]
set fork_x [expr {([lindex $west_pins 0 0] + [lindex $east_pins 0 0]) / 2}]
set trunk [spine_chain $lane_clock $pin_x $fork_x]
set fork_net [lindex $trunk end 0]
[$root findITerm A] connect $fork_net
$root setLocation [ord::microns_to_dbu $fork_x] [ord::microns_to_dbu $spine_y]
set west_branch [spine_chain $fork_net $fork_x [lindex $west_pins end 0]]
set east_branch [spine_chain $fork_net $fork_x [lindex $east_pins end 0]]
tap_pins $west_branch $west_pins
tap_pins $east_branch $east_pins
foreach net [$block_db getNets] {
  if {[string match lane_clk_segment* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
set_dont_touch [get_cells lane_clk_logic_root]
set_dont_touch [get_nets lane_clk]
detailed_placement

# CLOCK TREE
# The clock gates are nodes of the tree: each gated clock gets a tree of its own below its gate,
# balanced against the free leaves.
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout -buf_list $clock_buffers -balance_levels \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# LANE LOGIC TREE
# In shift mode the lane outputs' hold takes its reference from this tree's leaves, which must not
# come later than the partitions' lane data. Release 3.1's first tree had buf_4 on its inner levels
# and reached the leaves 28 ps after 3.0's, so the inner buffers take 3.0's size.
set inner_master [[ord::get_db] findMaster $lane_logic_inner]
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_*_lane_clk_logic $name] && ![string match clkbuf_leaf_* $name]} {
    $inst swapMaster $inner_master
  }
}
detailed_placement

# CONFIGURATION CLOCK BALANCE
# core_clk's tree reaches into the partitions and arrives about 1.4 ns later than cfg_clk's at the
# top's registers, so every timed 2:1 path would need that much hold delay, which then eats its
# setup. Buffers in front of cfg_clk's tree bring its mean arrival at the registers to core_clk's.
set ::clock_tree_built 1
estimate_parasitics -placement
set cfg_net [[$block_db findBTerm cfg_clk] getNet]
set balance_master [[ord::get_db] findMaster $cfg_balance_buffer]
lassign [[[$block_db findBTerm cfg_clk] getBBox] xMin] pin_x
set balance_count 0
while {[mean_clock_arrival cfg_clk slow] < [mean_clock_arrival core_clk slow] - $cfg_balance_tolerance} {
  if {$balance_count == $cfg_balance_limit} {
    error "cfg_clk is still [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow]}] ns ahead of core_clk after $balance_count buffers"
  }
  set buffer [odb::dbInst_create $block_db $balance_master cfg_clk_balance$balance_count]
  set tree_net [odb::dbNet_create $block_db cfg_clk_balanced$balance_count]
  $tree_net setSigType CLOCK
  foreach iterm [$cfg_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$buffer findITerm A] connect $cfg_net
  [$buffer findITerm X] connect $tree_net
  $buffer setLocation $pin_x [ord::microns_to_dbu [expr {$south + $lane_strip / 3}]]
  incr balance_count
  estimate_parasitics -placement
}
puts [format "cfg_clk balance: %d buffers, mean arrival %.3f ns against core_clk %.3f ns" $balance_count \
  [mean_clock_arrival cfg_clk slow] [mean_clock_arrival core_clk slow]]
if {$balance_count} {
  set_dont_touch [get_cells cfg_clk_balance*]
}
detailed_placement

# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers once the tree stands.
set ::clock_tree_built 1
source flow/common/design.tcl
estimate_parasitics -placement

# REPAIR
repair_timing -setup
# The SRAMs' inputs need about 1 ns of hold at the slow corner; keep a margin on every end.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# SAVE
write_db $build_dir/cts.odb
write_def $build_dir/cts.def

# REPORTS
estimate_parasitics -placement
report_clock_slack $build_dir/cts.slack.txt
report_clock_skew > $build_dir/cts.skew.txt
report_checks -path_delay min_max -group_path_count 3 -corner slow -format full_clock_expanded > $build_dir/cts.paths.txt
