set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# LIBRARIES
read_liberty -dont_use $::env(DONT_USE) $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library [list $::env(CELL_LEF) {*}$::env(MACRO_LEFS)]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
set blackbox_options {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $top {*}$blackbox_options $::env(SYNTH_SOURCES)

# REGISTERS
# Registers stay as written, constant and equal ones too, with the value of the source and never its
# complement, so that the equivalence check and the sign-off register check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $::env(SYNTH_NETLIST)
