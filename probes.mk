# BENCH RUNS WITH PROBES
# These runs read the design's arming and run sampling, and assert on internal clock-gate enables,
# through tb/aoa_emulator_probes.sv, which is bound into the bench. Sign-off's bench may not reach
# inside the design and its mutant runs build the design flattened, so the runs stand here. Each
# passes only when its last line is BENCH PASS.
PROBE_DIR = $(BUILD)/probes
PROBE_RUNS := commit_latency_low_count path_count_lowered_pending run_restart_window segment_across_runs reset_core \
  second_commit_at_arming commit_behind_busy_scan path_count_changed_in_frame count_write_then_commit
PROBE_DESIGN := designs/aoa_emulator.json
PROBE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROBE_DESIGN)"))["bench"]["files"]))') \
  tb/aoa_emulator_probes.sv
PROBE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(PROBE_DESIGN)"))["clocks"][0]["period_ns"])')
PROBE_THREADS ?= 4
PROBE_TIMEOUT := 300

.PHONY: bench-probes bench-probes-case bench-probes-mutant

# probe_runs: RTL root, log folder, runs (all by default). Fails unless each run ends in BENCH PASS.
probe_runs = ( rm -rf $(2) && mkdir -p $(2) && \
  for file in $(PROBE_BENCH) $(CHECK_CELL_MODELS); do [ -s $$file ] || { echo "bench probes: FAIL: $$file is missing"; exit 1; }; done && \
  echo $(or $(3),$(PROBE_RUNS)) | tr ' ' '\n' | xargs -P $(PROBE_THREADS) -I RUN sh -c \
  'timeout $(PROBE_TIMEOUT) $(call check_sim_rtl,aoa_emulator_tb,$$(ls $(1)/rtl/common/*.sv $(1)/rtl/element/*.sv $(1)/rtl/top/*.sv) \
  $(PROBE_BENCH) $(SIM_SERIAL_BUILD) +test=RUN +period_ns=$(PROBE_PERIOD),$(CHECK_CELL_MODELS)) > $(2)/RUN.log 2>&1; \
  echo $$? > $(2)/RUN.status'; \
  failed=0; for run in $(or $(3),$(PROBE_RUNS)); do \
    if [ "$$(cat $(2)/$$run.status)" = 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
      echo "$$run: PASS"; else echo "$$run: FAIL: exit $$(cat $(2)/$$run.status), $$(grep -m 1 'BENCH FAIL' $(2)/$$run.log)"; failed=1; fi; \
    grep -E '^(latency|commit latency)' $(2)/$$run.log || true; \
  done; [ $$failed -eq 0 ] )

bench-probes:
	@$(call probe_runs,.,$(PROBE_DIR)/runs)

# BAD INPUT
# Release 3.0's RTL, given this release's revision so that INFO matches, arms at the start of the
# frame's last path and keeps the slots of removed paths: the latency and path-count runs must fail.
# Release 3.2's RTL finishes a slot only while the scanner is settled, so a commit that keeps the
# scanner busy across an arming holds back the commits before it: commit_behind_busy_scan must fail
# a check of its own there.
PROBE_CASE = $(PROBE_DIR)/case
PROBE_CASE_COMMIT := f40cf05
PROBE_CASE_32 = $(PROBE_DIR)/case_32
PROBE_CASE_32_COMMIT := 80c18d5

# probe_case_tree: commit, folder. The commit's RTL in folder/tree with this release's revision.
probe_case_tree = ( rm -rf $(2) && mkdir -p $(2)/tree && git archive $(1) rtl | tar -x -C $(2)/tree && \
  revision=$$(grep "$(TRACE_REVISION_LINE)" $(TRACE_REVISION_FILE)) && \
  sed -i "s/$(TRACE_REVISION_LINE)/$$revision/" $(2)/tree/$(TRACE_REVISION_FILE) && \
  [ "$$(grep "$(TRACE_REVISION_LINE)" $(2)/tree/$(TRACE_REVISION_FILE))" = "$$revision" ] || \
  { echo "bench probes case: FAIL: $(1)'s RTL not unpacked with this release's revision"; exit 1; } )

bench-probes-case:
	@$(call probe_case_tree,$(PROBE_CASE_COMMIT),$(PROBE_CASE))
	@if $(call probe_runs,$(PROBE_CASE)/tree,$(PROBE_CASE)/runs) > $(PROBE_CASE)/report.txt 2>&1; then \
	  cat $(PROBE_CASE)/report.txt; echo "bench probes case: FAIL: every run passed on $(PROBE_CASE_COMMIT)'s RTL"; exit 1; fi; \
	  cat $(PROBE_CASE)/report.txt; \
	  grep -q '^commit_latency_low_count: FAIL' $(PROBE_CASE)/report.txt && grep -q '^path_count_lowered_pending: FAIL' $(PROBE_CASE)/report.txt || \
	  { echo "bench probes case: FAIL: the latency and path-count runs did not both fail"; exit 1; }; \
	  echo "bench probes case: both runs fail on $(PROBE_CASE_COMMIT)'s RTL, as they must"
	@$(call probe_case_tree,$(PROBE_CASE_32_COMMIT),$(PROBE_CASE_32))
	@if $(call probe_runs,$(PROBE_CASE_32)/tree,$(PROBE_CASE_32)/runs,commit_behind_busy_scan) > $(PROBE_CASE_32)/report.txt 2>&1; then \
	  cat $(PROBE_CASE_32)/report.txt; echo "bench probes case: FAIL: commit_behind_busy_scan passed on $(PROBE_CASE_32_COMMIT)'s RTL"; exit 1; fi; \
	  cat $(PROBE_CASE_32)/report.txt; \
	  grep -q '^commit_behind_busy_scan: FAIL: exit [0-9]*, BENCH FAIL at' $(PROBE_CASE_32)/report.txt || \
	  { echo "bench probes case: FAIL: commit_behind_busy_scan did not fail a check on $(PROBE_CASE_32_COMMIT)'s RTL"; exit 1; }; \
	  echo "bench probes case: commit_behind_busy_scan fails on $(PROBE_CASE_32_COMMIT)'s RTL, as it must"

# MUTANTS
# Each copy of this tree's RTL undoes one rule of the tracker, and the run written for that rule
# must fail on it with a check of its own (a BENCH FAIL line), not by a build error.
PROBE_MUTANT = $(PROBE_DIR)/mutant
PROBE_MUTANT_FILE := rtl/top/path_tracker.sv

# Arming before R31-1: only while the scanner is settled
ARMING_MUTANT_EDIT := s/(slot_complete\[p\] || slots_finished);/scanner_settled;/
ARMING_MUTANT_LINE := slot_armed[p] <= slot_full[p] && scanner_settled;

# Finished slots as in release 3.2: only while the scanner is settled, the commit ends unused
FINISHED_MUTANT_EDIT := s/assign slots_finished = scanner_settled || commit_moved;/assign slots_finished = scanner_settled;/
FINISHED_MUTANT_LINE := assign slots_finished = scanner_settled;

# Sign-off mutant 8: frame_start inverted in the emptying of slot 3
SLOT_MUTANT_EDIT := s/assign slot_removed = frame_start /assign slot_removed = (p == 3 ? !frame_start : frame_start) /
SLOT_MUTANT_LINE := assign slot_removed = (p == 3 ? !frame_start : frame_start) && frame_path_count <= 5

# probe_mutant: name, sed edit, planted line, run that must fail
probe_mutant = ( rm -rf $(PROBE_MUTANT)/$(1) && mkdir -p $(PROBE_MUTANT)/$(1)/tree && cp -r rtl $(PROBE_MUTANT)/$(1)/tree/ && \
  sed -i '$(2)' $(PROBE_MUTANT)/$(1)/tree/$(PROBE_MUTANT_FILE) && \
  [ "$$(grep -cF '$(3)' $(PROBE_MUTANT)/$(1)/tree/$(PROBE_MUTANT_FILE))" = 1 ] && \
  [ "$$(diff $(PROBE_MUTANT_FILE) $(PROBE_MUTANT)/$(1)/tree/$(PROBE_MUTANT_FILE) | grep -c '^>')" = 1 ] || \
  { echo "bench probes mutant: FAIL: $(1) not planted in $(PROBE_MUTANT_FILE)"; exit 1; }; \
  if $(call probe_runs,$(PROBE_MUTANT)/$(1)/tree,$(PROBE_MUTANT)/$(1)/runs,$(4)) > $(PROBE_MUTANT)/$(1)/report.txt 2>&1; then \
    cat $(PROBE_MUTANT)/$(1)/report.txt; echo "bench probes mutant: FAIL: $(4) passed with $(1)"; exit 1; fi; \
  cat $(PROBE_MUTANT)/$(1)/report.txt; \
  grep -q '^$(4): FAIL: exit [0-9]*, BENCH FAIL at' $(PROBE_MUTANT)/$(1)/report.txt || \
  { echo "bench probes mutant: FAIL: $(4) did not fail a check with $(1)"; exit 1; }; \
  echo "bench probes mutant: $(4) fails with $(1), as it must" )

bench-probes-mutant:
	@$(call probe_mutant,arming,$(ARMING_MUTANT_EDIT),$(ARMING_MUTANT_LINE),second_commit_at_arming)
	@$(call probe_mutant,finished,$(FINISHED_MUTANT_EDIT),$(FINISHED_MUTANT_LINE),commit_behind_busy_scan)
	@$(call probe_mutant,slot_removed,$(SLOT_MUTANT_EDIT),$(SLOT_MUTANT_LINE),path_count_changed_in_frame)
