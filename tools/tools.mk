THREADS ?= 8

# SYNTHESIS
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dlygate* sg13g2_sighold sg13g2_antennanp

# PLACE AND ROUTE
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)
PNR_LOG = -log
PNR_HOOKS = tools/pnr_hooks.tcl

# EQUIVALENCE
EQCHECK = eqcheck
EQCHECK_REFERENCE = gatesyn ref
EQUIVALENCE_JOB = tools/eqcheck.job.in
