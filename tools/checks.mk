CHECK_THREADS ?= 1

# LAYOUT SESSIONS
CHECK_PNR = laypnr -exit -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_PNR_LOG = -log

# SIMULATION
# check_sim_gate: bench top, defines, sources, cell and macro models, file of plusargs
check_sim_gate = poppy sim --threads $(CHECK_THREADS) -nospecify --top $(1) $(addprefix -D,$(2)) $(3) $(addprefix -v ,$(4)) -f $(5)
# One build job for each simulation, where several simulations run side by side
SIM_SERIAL_BUILD = --build-threads 1
# check_sim_defines: NAME=VALUE macros for a simulation's command line
check_sim_defines = $(addprefix -D,$(1))
# check_sim_rtl: bench top, sources, cell models
check_sim_rtl = poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --top $(1) $(2) $(addprefix -v ,$(3))

# SIMULATION WITH SDF
# check_sim_sdf: bench tops, sources, cell and macro models, file of plusargs, delay (min or max),
# SDF files as SCOPE=FILE in annotation order, timing-check report. Wires into a scope's own output
# ports take their delays. Timing checks report their violations and leave the notifiers alone.
check_sim_sdf = poppy sim --threads $(CHECK_THREADS) $(addprefix --top ,$(1)) $(2) $(addprefix -v ,$(3)) -f $(4) \
  -sdf_mtm $(5) $(addprefix -sdf $(5):,$(6)) -sdf_port_wires -neg_tchk -tchk_report $(7)

# sim_sdf_annotation: simulation log. One line for each SDF file read:
#   annotation SCOPE FILE, then cells matched, cells, cells not found, cells of another type, paths
#   applied, paths, wires applied, wires, wires unmatched, checks applied, checks, parse errors,
#   constructs skipped, negative delays clamped, negative limit pairs unsolved, instances fully
#   annotated, partly, not, under the scope, and path rows left at the models' values ("-" where
#   the simulator gives no count of instances)
# and a line "timing checks N" with the count of violations; "unreadable" where a line can't be read.
sim_sdf_annotation = awk 'function take(pattern, text) { if (!match(rest, pattern)) { bad = 1; return "" } \
    text = substr(rest, RSTART, RLENGTH); gsub(/[^0-9]+/, " ", text); return " " text " " } \
  /^\[sdf\] / { scope = $$0; sub(/.*, scope /, "", scope); sub(/\): .*/, "", scope); rest = $$0; sub(/^[^(]*\(/, "", rest); \
    file = $$2; bad = 0; \
    line = take("cells [0-9]+/[0-9]+ matched \\([0-9]+ not found, [0-9]+ CELLTYPE mismatch\\)") \
      take("IOPATH [0-9]+ \\([0-9]+ applied\\)") take("INTERCONNECT/PORT [0-9]+ \\([0-9]+ applied, [0-9]+ unresolved\\)") \
      take("TIMINGCHECK [0-9]+ \\([0-9]+ applied\\)") take("parse errors [0-9]+") take("skipped constructs [0-9]+") \
      take("negative delays clamped [0-9]+") take("[0-9]+ infeasible"); \
    if (bad) { print "annotation", scope, file, "unreadable"; next } \
    coverage = take("coverage: [0-9]+ of [0-9]+ annotatable instances fully annotated \\([0-9]+ partial, [0-9]+ not, [0-9]+ path rows at default\\)"); \
    if (bad) coverage = "- - - - -"; \
    split(line, n, " "); split(coverage, c, " "); print "annotation", scope, file, n[1], n[2], n[3], n[4], n[6], n[5], n[8], n[7], n[9], \
      n[11], n[10], n[12], n[13], n[14], n[15], c[1], c[3], c[4], c[2], c[5] } \
  /^\[tchk\] timing checks / { count = $$0; \
    if (index(count, "unit 1ps)") && sub(/^[^:]*: /, "", count) && sub(/ violation.*/, "", count)) print "timing checks", count; \
    else print "timing checks unreadable" }' $(1)

# sim_sdf_violations: timing-check report. One line for each violation: check, reference time,
# data time, instance; times in ps.
sim_sdf_violations = awk -F '\t' 'FNR == 1 { if ($$0 != "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by") \
  { print "violations unreadable"; exit } next } { print $$4, $$5, $$6, $$2 }' $(1)
