TESTS_DIR ?= $(BUILD)/tests
TESTS_TIMEOUT := 600

.PHONY: frame-phase frame-phase-rtl frame-phase-gate frame-phase-case

# FRAME ALIGNMENT AT EVERY LANE_CLK PHASE
# The bench sweeps lane_clk's phase over a core_clk period and then lets it drift, on the RTL and on
# the routed netlists. The netlists are the ones the checks export from the routed databases; they
# are read as they stand and never rebuilt here.
FRAME_PHASE_BENCH := tb/frame_phase_bench.sv
FRAME_PHASE_RTL := $(wildcard rtl/common/*.sv rtl/element/*.sv rtl/top/*.sv) $(wildcard tb/models/*.sv)
FRAME_PHASE_NETLISTS := $(CHECK_NETLISTS)
FRAME_PHASE_PLUSARGS := +phase_steps=17 +drift_frames=9
FRAME_PHASE_LINES := ^(phase |drift|frame phase)
FRAME_PHASE_DELAYS := zero delay: cell and SRAM models with their specify blocks off and no SDF, so the \
  clock tree's buffers are stages without delay and no cell, wire or clock-tree delay is simulated

# test_run: command, log name. It fails unless the bench's last line ends in PASS.
test_run = ( mkdir -p $(TESTS_DIR) && rm -f $(TESTS_DIR)/$(2).txt; \
  timeout $(TESTS_TIMEOUT) $(1) > $(TESTS_DIR)/$(2).log 2>&1; status=$$?; \
  grep -E '$(FRAME_PHASE_LINES)' $(TESTS_DIR)/$(2).log > $(TESTS_DIR)/$(2).txt; cat $(TESTS_DIR)/$(2).txt; \
  [ $$status -eq 0 ] && tail -n 1 $(TESTS_DIR)/$(2).txt | grep -q ': PASS' || \
  { echo "$(2): FAIL: exit $$status, see $(TESTS_DIR)/$(2).log"; false; } )

# need_files: files that a run reads and no rule here makes
need_files = [ -n "$(strip $(1))" ] || { echo "frame phase: FAIL: no file named"; exit 1; }; \
  for file in $(1); do [ -s $$file ] || { echo "frame phase: FAIL: $$file is missing"; exit 1; }; done

frame-phase: frame-phase-rtl frame-phase-gate

frame-phase-rtl: $(FRAME_PHASE_BENCH) $(FRAME_PHASE_RTL)
	@echo "frame phase rtl: RTL with the bench's SRAM models"
	@$(call test_run,$(call check_sim_rtl,frame_phase_bench,$(FRAME_PHASE_BENCH) $(FRAME_PHASE_RTL) \
	  $(FRAME_PHASE_PLUSARGS),$(CHECK_CELL_MODELS)),frame_phase_rtl)

$(TESTS_DIR)/frame_phase.f:
	@mkdir -p $(@D)
	@echo '$(FRAME_PHASE_PLUSARGS)' > $@

frame-phase-gate: $(FRAME_PHASE_BENCH) $(TESTS_DIR)/frame_phase.f
	@$(call need_files,$(FRAME_PHASE_NETLISTS)) && $(call need_files,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS))
	@echo "frame phase gate: routed netlists $(FRAME_PHASE_NETLISTS), flat"
	@echo "frame phase gate: $(FRAME_PHASE_DELAYS)"
	@$(call test_run,$(call check_sim_gate,frame_phase_bench,,$(FRAME_PHASE_BENCH) $(FRAME_PHASE_NETLISTS),\
	  $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS),$(TESTS_DIR)/frame_phase.f),frame_phase_gate)

# BAD INPUTS
# Element 2's lane_run passes through one more lane_clk register, in a copy of the RTL and in a copy
# of the routed top's netlist, so lane 2 sends tap 0 one cycle late. Each run must fail and name
# the misaligned phase; the target fails if either passes.
FRAME_CASES := $(TESTS_DIR)/cases

$(FRAME_CASES)/aoa_emulator.sv: rtl/top/aoa_emulator.sv
	@mkdir -p $(@D)
	sed -e '/u_element2 (/,/);/s/\.lane_run\( *\)(lane_run)/.lane_run\1(lane_run_late)/' \
	  -e 's/^endmodule/  logic lane_run_late;\n  always_ff @(posedge lane_clk) lane_run_late <= lane_run;\nendmodule/' $< > $@
	@! cmp -s $@ $<

$(FRAME_CASES)/aoa_emulator.v: $(filter %/aoa_emulator.v,$(FRAME_PHASE_NETLISTS))
	@mkdir -p $(@D)
	net=$$(awk '/aoa_element u_element2 \(/ { inside = 1 } inside && /\.lane_run\(/ { sub(/.*\.lane_run\(/, ""); \
	  sub(/\).*/, ""); print; exit }' $<); clock=$$(awk '/aoa_element u_element2 \(/ { inside = 1 } \
	  inside && /\.lane_clk\(/ { sub(/.*\.lane_clk\(/, ""); sub(/\).*/, ""); print; exit }' $<); \
	  [ -n "$$net" ] && [ -n "$$clock" ] && \
	  awk -v net="$$net" -v clock="$$clock" '/aoa_element u_element2 \(/ { inside = 1 } \
	    inside && index($$0, ".lane_run(" net ")") { sub("\\.lane_run\\(" net "\\)", ".lane_run(lane_run_late)"); inside = 0 } \
	    /^endmodule/ { print " wire lane_run_late;"; print " sg13g2_sdfrbpq_1 lane_run_late_reg (.CLK(" clock "), .D(" net \
	      "), .Q(lane_run_late), .RESET_B(1'\''b1), .SCD(1'\''b0), .SCE(1'\''b0));" } { print }' $< > $@
	@! cmp -s $@ $<

frame-phase-case: $(FRAME_CASES)/aoa_emulator.sv $(FRAME_CASES)/aoa_emulator.v $(FRAME_PHASE_BENCH) $(TESTS_DIR)/frame_phase.f
	@$(call test_run,$(call check_sim_rtl,frame_phase_bench,$(FRAME_PHASE_BENCH) \
	  $(filter-out rtl/top/aoa_emulator.sv,$(FRAME_PHASE_RTL)) $(FRAME_CASES)/aoa_emulator.sv $(FRAME_PHASE_PLUSARGS),\
	  $(CHECK_CELL_MODELS)),frame_case_rtl); echo $$? > $(TESTS_DIR)/frame_case_rtl.status
	@$(call test_run,$(call check_sim_gate,frame_phase_bench,,$(FRAME_PHASE_BENCH) $(FRAME_CASES)/aoa_emulator.v \
	  $(filter-out %/aoa_emulator.v,$(FRAME_PHASE_NETLISTS)),$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS),\
	  $(TESTS_DIR)/frame_phase.f),frame_case_gate); echo $$? > $(TESTS_DIR)/frame_case_gate.status
	@for run in frame_case_rtl frame_case_gate; do \
	  if [ $$(cat $(TESTS_DIR)/$$run.status) -ne 0 ] && grep -q 'not on the same lane_clk cycle' $(TESTS_DIR)/$$run.txt; \
	  then echo "case $$run: the check fails with 'tap 0 not on the same lane_clk cycle'"; \
	  else echo "case $$run: FAIL: the check did not fail on a late lane 2"; exit 1; fi; done
