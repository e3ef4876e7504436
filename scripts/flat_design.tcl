source flow/common/setup.tcl
source scripts/check_report.tcl
set corner [lindex $corners 0]
set mode $::env(CHECK_MODE)

# NETLISTS
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
set levels [lmap {target prefix} $::env(CHECK_PARASITICS) {expr {$target eq $block ? [continue] : $target}}]
# Parasitics below the top need its hierarchy kept, for read_spef -path.
if {[llength $levels]} {
  link_design -hier $block
} else {
  link_design $block
}

# CONSTRAINTS
set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
read_sdc constraints/$block.$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A target is a level, read at the top or at every instance of it, or one instance by its path.
# Linking gives each further instance of a module a copy of its own, named after the instance.
foreach {target prefix} $::env(CHECK_PARASITICS) {
  set spef ${prefix}_$corner.spef
  if {![file exists $spef]} {
    set spef $prefix.spef
  }
  if {$target eq $block} {
    read_spef $spef
    continue
  }
  set paths {}
  foreach instance [get_cells -hierarchical -filter "is_hierarchical == 1" *] {
    set module [get_property $instance ref_name]
    if {$module eq $target || [string match ${target}_* $module] || [get_full_name $instance] eq $target} {
      lappend paths [get_full_name $instance]
    }
  }
  if {![llength $paths]} {
    error "no instance for the parasitics of $target"
  }
  foreach path $paths {
    read_spef -path $path $spef
  }
}

foreach source $::env(CHECK_SOURCES) {
  set file [open $source]
  say [string trim [read $file]]
  close $file
}
say "flat design $block, $mode mode, $corner corner: [llength [get_cells -hierarchical -filter is_hierarchical==false *]] cells"
