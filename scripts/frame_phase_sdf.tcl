source flow/common/setup.tcl
set corner [lindex $corners 0]
read_db $::env(SDF_DATABASE)
source $platform_dir/setRC.tcl

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# NETLIST AND DELAYS
# Arcs that timing leaves out (reset to output, and those behind the test-mode constants) get
# values too, or the simulator would keep the cell models' zero delays on them.
set sdf_out $::env(SDF_OUT)
write_verilog $::env(SDF_NETLIST)
if {![info exists ::env(SDF_PARTITION)]} {
  write_sdf -corner $corner -compute_unused_arcs -digits 4 $sdf_out
  exit
}
write_sdf -corner $corner -compute_unused_arcs -digits 4 $sdf_out.written

# PARTITION BOUNDARY
# The partition instances are simulated from their own netlist and SDF, so their cells here, which
# carry the timing model's arcs, are dropped. The simulator cannot put a wire delay on a module's
# input port: each wire that ends at a partition pin is joined to the partition's own wires from
# that port, and the sums go into a boundary file that is annotated after the partition's SDF.
lassign $::env(SDF_PARTITION) partition_master partition_sdf
set partitions [instances_of $partition_master]

proc sum_delays {first second} {
  lmap a $first b $second {
    if {$a eq "()" || $b eq "()"} {
      set a
    } else {
      set total [lmap x [split [string trim $a ()] :] y [split [string trim $b ()] :] {
        expr {$x eq "" || $y eq "" ? "" : [format %.4f [expr {$x + $y}]]}
      }]
      string cat ( [join $total :] )
    }
  }
}

# Wires inside the partition from each input port, by port name.
set port_wires [dict create]
set source [open $partition_sdf]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*\(INTERCONNECT (\S+) (\S+) (.*)\)$} $line -> from to delays] && [string first / $from] < 0} {
    dict lappend port_wires $from [list $to $delays]
  }
}
close $source

set written [open $sdf_out.written]
set top [open $sdf_out w]
set boundary [open $::env(SDF_BOUNDARY) w]
puts $boundary "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"$block\")\n (DIVIDER /)\n (TIMESCALE 1ns)"
puts $boundary " (CELL\n  (CELLTYPE \"$block\")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE"
set dropped_cells 0
set joined 0
set unloaded 0
set boundary_wires 0
set inside 0
while {[gets $written line] >= 0} {
  if {[regexp {^\s*\(INTERCONNECT (\S+) (\S+) (.*)\)$} $line -> from to delays]} {
    set parts [split $to /]
    if {[llength $parts] == 2 && [lindex $parts 0] in $partitions} {
      lassign $parts instance port
      incr joined
      if {![dict exists $port_wires $port]} {
        incr unloaded
        continue
      }
      foreach wire [dict get $port_wires $port] {
        lassign $wire load inner
        puts $boundary "    (INTERCONNECT $from $instance/$load [join [sum_delays $delays $inner]])"
        incr boundary_wires
      }
      continue
    }
  }
  if {$line eq " (CELL"} {
    set inside 1
    set cell ""
  }
  if {$inside} {
    append cell $line \n
    if {$line eq " )"} {
      set inside 0
      if {[string first "(CELLTYPE \"$partition_master\")" $cell] >= 0} {
        incr dropped_cells
      } else {
        puts -nonewline $top $cell
      }
    }
    continue
  }
  puts $top $line
}
puts $boundary "   )\n  )\n )\n)"
close $written
close $top
close $boundary
file delete $sdf_out.written

set note [open $::env(SDF_NOTE) w]
puts $note "$block $corner: $dropped_cells cells of $partition_master left to its own SDF,\
  $joined wires to its pins joined to its port wires as $boundary_wires boundary wires,\
  $unloaded of them at a pin with no load inside"
close $note
