source flow/common/setup.tcl
read_db $::env(CHECK_DATABASE)

# ELEMENT 3 MOVED EAST
# Its channel to element 2 becomes 30 um wider than the row allows.
set element [[ord::get_db_block] findInst u_element3]
lassign [$element getLocation] x y
$element setPlacementStatus PLACED
$element setLocation [expr {$x + [ord::microns_to_dbu 30.0]}] $y

write_db $::env(CHECK_CASE_DATABASE)
