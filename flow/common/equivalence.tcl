source flow/common/setup.tcl
read_db $build_dir/place.odb

# NETLIST WITHOUT SCAN OUTPUTS
# The chains are proved with the scan enable held low, where the scan outputs have no counterpart in
# the RTL.
set block_db [ord::get_db_block]
foreach bterm [$block_db getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIVALENCE_NETLIST)
