set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2
set cell_dir $kit/libs.ref/sg13g2_stdcell
set sram_dir $kit/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

# PHYSICAL LIBRARIES
# Layout reads the technology and cell LEF of the open flow's platform, as sign-off does when it
# reads the DEF; the kit's technology LEF has a generated via rule that the platform's lacks.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}

# TIMING LIBRARIES
# A block's timing view is written with one corner loaded, so that each view keeps its own delays.
set corners $::env(FLOW_CORNERS)
set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_dir/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $sram_corner $corner].lib
  }
  if {[info exists ::env(BLOCK_LIBS_[string toupper $corner])]} {
    foreach lib $::env(BLOCK_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

# CELL CHOICE
# Probe, antenna, fill and clock gate cells stay out of repair; the RTL instantiates its clock gates.
set clock_gate_masters {sg13g2_lgcp_1 sg13g2_slgcp_1}
set_dont_use [concat sg13g2_sighold sg13g2_antennanp $clock_gate_masters {sg13g2_fill_* sg13g2_decap_*}]

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]
}

# Database instance of one cell by its netlist name, brackets taken as written; a trailing * takes
# a register's cell suffix.
proc netlist_instance {name} {
  set cells [get_cells [string map {[ \\[ ] \\]} $name]]
  if {[llength $cells] != 1} {
    error "[llength $cells] cells match $name"
  }
  sta::sta_to_db_inst $cells
}

# Lowest and highest x in microns of a block master's pins.
proc master_pin_span {master pins} {
  set cell [[ord::get_db] findMaster $master]
  set xs {}
  foreach pin $pins {
    foreach mpin [[$cell findMTerm $pin] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
      }
    }
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

# Metal1 obstruction over each SRAM and a margin round it. The router knows only the LEF's plain
# spacing, and its Metal1 wires along an SRAM's edge broke the wide-metal spacing to the SRAM's own
# Metal1.
proc keep_metal1_off_srams {margin} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer Metal1]
  set margin_dbu [ord::microns_to_dbu $margin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::sram_masters} {
      set box [$inst getBBox]
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin_dbu}] [expr {[$box yMin] - $margin_dbu}] \
        [expr {[$box xMax] + $margin_dbu}] [expr {[$box yMax] + $margin_dbu}]
    }
  }
}

# Core edges in microns, as the rows were snapped to the site grid.
proc core_edges {} {
  set core [[ord::get_db_block] getCoreArea]
  lmap dbu [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $dbu}
}

if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# PINS FROM A TABLE
# Each signal pin of the block, but those named in skip, on the layer and in the rectangle that the
# pin table gives it (pin, direction, use, layer, x0_um, y0_um, x1_um, y1_um; the table's first
# row is the die area). Supply pins come from the grid and are left out. A port that the table
# lacks, a pin of the table that is no port, or a row that can't be read stops the step.
proc place_pins_from_table {table skip} {
  set file [open $table]
  set lines [split [read $file] \n]
  close $file
  set rows [lsearch -all -inline -not -regexp $lines {^(#|$)}]
  if {[lindex $rows 0] ne "pin,direction,use,layer,x0_um,y0_um,x1_um,y1_um"} {
    error "pin table $table: no header"
  }
  set placed {}
  foreach row [lrange $rows 1 end] {
    set fields [split $row ,]
    if {[llength $fields] != 8} {
      error "pin table $table: row not read: $row"
    }
    lassign $fields name direction use layer x0 y0 x1 y1
    if {$name eq "DIEAREA" || $use ne "SIGNAL" || $name in $skip} {
      continue
    }
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "pin table $table: $name is not a port of the block"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    lappend placed $name
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "SIGNAL" && $name ni $placed && $name ni $skip} {
      error "pin table $table: no row for the port $name"
    }
  }
  return [llength $placed]
}
