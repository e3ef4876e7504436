# One path of a routed level at the slow corner, with the clock paths expanded.
foreach library [concat $::env(PATH_LIBRARIES)] {
  read_liberty $library
}
read_db $::env(PATH_DATABASE)
read_spef $::env(PATH_PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]
set from [get_pins -quiet $::env(PATH_FROM)]
if {![llength $from]} {
  set from [get_ports -quiet $::env(PATH_FROM)]
}
set to [get_ports -quiet $::env(PATH_TO)]
if {![llength $to]} {
  set to [get_pins -quiet $::env(PATH_TO)]
}
if {![llength $from] || ![llength $to]} {
  error "no pin or port $::env(PATH_FROM) or $::env(PATH_TO)"
}
report_checks -from $from -to $to -path_delay $::env(PATH_DELAY) -fields {cap slew fanout} -digits 4 \
  -format full_clock_expanded
