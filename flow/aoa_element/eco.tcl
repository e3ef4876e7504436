# LANE PIN DRIVERS
# Synthesis leaves the data pins behind an XNOR and an inverter but the forwarded clock behind a bare
# XNOR, whose rise and fall times differ by far more than the 60 ps the lane window allows, and
# repair then sizes each pin's cells apart. Each pin gets the same gate, driver and register size
# instead, kept from later repair.
proc register_named {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      return $inst
    }
  }
  error "eco: no register $prefix"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc remove_cone {net keep} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return
  }
  set cell [$driver getInst]
  if {$cell in $keep} {
    return
  }
  set inputs [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
  odb::dbInst_destroy $cell
  foreach input $inputs {
    set loads [lmap iterm [$input getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0 && [llength [$input getBTerms]] == 0} {
      remove_cone $input $keep
      if {[driver_of $input] eq ""} {
        odb::dbNet_destroy $input
      }
    }
  }
}

set block_db [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $lane_pin_gate]
set driver_master [[ord::get_db] findMaster $lane_pin_driver]
foreach {port rise_name fall_name} $lane_pin_registers {
  set rise [register_named "$rise_name\$"]
  set fall [register_named "$fall_name\$"]
  set rise_net [[$rise findITerm Q] getNet]
  set fall_net [[$fall findITerm Q] getNet]
  set port_net [[$block_db findBTerm $port] getNet]
  remove_cone $port_net [list $rise $fall]

  set name [string map {[ _ ] {}} $port]
  set gate [odb::dbInst_create $block_db $gate_master lane_pin_gate_$name]
  set driver [odb::dbInst_create $block_db $driver_master lane_pin_driver_$name]
  set middle [odb::dbNet_create $block_db lane_pin_$name]
  [$gate findITerm A] connect $rise_net
  [$gate findITerm B] connect $fall_net
  [output_of $gate] connect $middle
  [$driver findITerm A] connect $middle
  [output_of $driver] connect $port_net
  set_dont_touch [get_nets lane_pin_$name]
  set_dont_touch [get_cells [list lane_pin_gate_$name lane_pin_driver_$name]]
  lappend lane_cells $rise $fall $gate $driver
}

# LANE GROUP
# The pin registers, gates and drivers stay in a band of rows over the lane pins, so that each
# pin's wires are short and alike.
set region [odb::dbRegion_create $block_db lane_pins]
odb::dbBox_create $region [ord::microns_to_dbu $lane_start] [ord::microns_to_dbu $south] \
  [ord::microns_to_dbu $lane_end] [ord::microns_to_dbu [expr {$south + $lane_group_height}]]
set group [odb::dbGroup_create $region lane_pins]
foreach cell $lane_cells {
  $group addInst $cell
}
puts "eco: [expr {[llength $lane_pin_registers] / 3}] lane pins rebuilt"
