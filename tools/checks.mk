CHECK_THREADS ?= 1

# LAYOUT SESSIONS
CHECK_PNR = laypnr -exit -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_PNR_LOG = -log

# SIMULATION
# check_sim_gate: bench top, defines, sources, cell and macro models, file of plusargs
check_sim_gate = poppy sim --threads $(CHECK_THREADS) -nospecify --top $(1) $(addprefix -D,$(2)) $(3) $(addprefix -v ,$(4)) -f $(5)
# check_sim_rtl: bench top, sources, cell models
check_sim_rtl = poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --top $(1) $(2) $(addprefix -v ,$(3))
