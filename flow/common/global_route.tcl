source flow/common/setup.tcl
source flow/$block/setup.tcl
source flow/common/report.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
source flow/common/design.tcl
set_propagated_clock [all_clocks]

# PARTITION PIN DIODES
# The partitions' abstracts carry no antenna figures, so the router can't see a long wire that ends
# on a partition's input gate, or one that a partition's output drives into a gate here. Each such
# input, and each gate here that a partition drives, gets a diode beside it; the short lane stubs,
# kept as they are, need none.
set block_db [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets [lmap load [$net getITerms] {expr {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] ? $load : [continue]}}]
    }
    foreach target $targets {
      set diode [odb::dbInst_create $block_db $diode_master partition_diode_$diode_count]
      [$diode findITerm A] connect $net
      set box [$target getBBox]
      $diode setLocation [$box xMin] [$box yMin]
      incr diode_count
    }
  }
}
if {$diode_count} {
  global_connect
  detailed_placement
  puts "diodes: $diode_count beside partition pins"
}

# GLOBAL ROUTE
# Metal2 and Metal3 carry most pin access, so global routing leaves them more room than the layers
# above, which shortens detailed routing.
foreach {layers adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build_dir/grt.congestion.rpt -allow_congestion

# REPAIR ON GLOBAL ROUTES
# Extracted wires load a pin more than the global-route estimate: a state table output came to
# 75.5 fF against its 64 fF limit at the top (run 04), so part of each limit is kept in hand
# (cap_margin, in percent, by level).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_route -end_incremental
global_connect
check_placement

# SAVE
write_db $build_dir/grt.odb

# REPORTS
estimate_parasitics -global_routing
report_stage grt
