# BENCH RUNS WITH PROBES
# These runs read the design's arming and run sampling, and assert on internal clock-gate enables,
# through tb/aoa_emulator_probes.sv, which is bound into the bench. Sign-off's bench may not reach
# inside the design and its mutant runs build the design flattened, so the runs stand here. Each
# passes only when its last line is BENCH PASS.
PROBE_DIR = $(BUILD)/probes
PROBE_RUNS := commit_latency_low_count path_count_lowered_pending run_restart_window segment_across_runs reset_core
PROBE_DESIGN := designs/aoa_emulator.json
PROBE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROBE_DESIGN)"))["bench"]["files"]))') \
  tb/aoa_emulator_probes.sv
PROBE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(PROBE_DESIGN)"))["clocks"][0]["period_ns"])')
PROBE_THREADS ?= 4
PROBE_TIMEOUT := 300

.PHONY: bench-probes bench-probes-case

# probe_runs: RTL root, log folder. Runs every probe run and fails unless each ends in BENCH PASS.
probe_runs = ( rm -rf $(2) && mkdir -p $(2) && \
  for file in $(PROBE_BENCH) $(CHECK_CELL_MODELS); do [ -s $$file ] || { echo "bench probes: FAIL: $$file is missing"; exit 1; }; done && \
  echo $(PROBE_RUNS) | tr ' ' '\n' | xargs -P $(PROBE_THREADS) -I RUN sh -c \
  'timeout $(PROBE_TIMEOUT) $(call check_sim_rtl,aoa_emulator_tb,$$(ls $(1)/rtl/common/*.sv $(1)/rtl/element/*.sv $(1)/rtl/top/*.sv) \
  $(PROBE_BENCH) $(SIM_SERIAL_BUILD) +test=RUN +period_ns=$(PROBE_PERIOD),$(CHECK_CELL_MODELS)) > $(2)/RUN.log 2>&1; \
  echo $$? > $(2)/RUN.status'; \
  failed=0; for run in $(PROBE_RUNS); do \
    if [ "$$(cat $(2)/$$run.status)" = 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
      echo "$$run: PASS"; else echo "$$run: FAIL: exit $$(cat $(2)/$$run.status), $$(grep -m 1 'BENCH FAIL' $(2)/$$run.log)"; failed=1; fi; \
    grep -E '^(latency|commit latency)' $(2)/$$run.log || true; \
  done; [ $$failed -eq 0 ] )

bench-probes:
	@$(call probe_runs,.,$(PROBE_DIR)/runs)

# BAD INPUT
# Release 3.0's RTL, given this release's revision so that INFO matches, arms at the start of the
# frame's last path and keeps the slots of removed paths: the latency and path-count runs must fail.
PROBE_CASE = $(PROBE_DIR)/case
PROBE_CASE_COMMIT := f40cf05

bench-probes-case:
	@rm -rf $(PROBE_CASE) && mkdir -p $(PROBE_CASE)/tree
	@git archive $(PROBE_CASE_COMMIT) rtl | tar -x -C $(PROBE_CASE)/tree
	@revision=$$(grep "$(TRACE_REVISION_LINE)" $(TRACE_REVISION_FILE)); \
	  sed -i "s/$(TRACE_REVISION_LINE)/$$revision/" $(PROBE_CASE)/tree/$(TRACE_REVISION_FILE); \
	  [ "$$(grep "$(TRACE_REVISION_LINE)" $(PROBE_CASE)/tree/$(TRACE_REVISION_FILE))" = "$$revision" ] || \
	  { echo "bench probes case: FAIL: the revision was not set"; exit 1; }
	@if $(call probe_runs,$(PROBE_CASE)/tree,$(PROBE_CASE)/runs) > $(PROBE_CASE)/report.txt 2>&1; then \
	  cat $(PROBE_CASE)/report.txt; echo "bench probes case: FAIL: every run passed on $(PROBE_CASE_COMMIT)'s RTL"; exit 1; fi; \
	  cat $(PROBE_CASE)/report.txt; \
	  grep -q '^commit_latency_low_count: FAIL' $(PROBE_CASE)/report.txt && grep -q '^path_count_lowered_pending: FAIL' $(PROBE_CASE)/report.txt || \
	  { echo "bench probes case: FAIL: the latency and path-count runs did not both fail"; exit 1; }; \
	  echo "bench probes case: both runs fail on $(PROBE_CASE_COMMIT)'s RTL, as they must"
