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

# FRAME ALIGNMENT WITH BACK-ANNOTATED DELAYS
# The same bench on the routed netlists with each corner's delays and with timing checks. One
# router session per level and corner reads the routed database, extracts it and writes the netlist
# and the SDF. Each partition instance takes the partition's SDF. The top's SDF holds the top's own
# cells and wires, and the wires that cross a partition pin come last, from the boundary file.
SDF_DATABASE_aoa_element ?= $(BUILD)/aoa_element/final/final.odb
SDF_DATABASE_aoa_emulator ?= $(BUILD)/aoa_emulator/final/final.odb
SDF_VIEW_DIR ?= $(ELEMENT_VIEW_DIR)
SDF_VIEWS := $(SDF_VIEW_DIR)/aoa_element.lef $(SDF_VIEW_DIR)/aoa_element_slow.lib $(SDF_VIEW_DIR)/aoa_element_fast.lib
SDF_DIR := $(TESTS_DIR)/sdf
SDF_CORNERS := slow fast
SDF_PLUSARGS := $(FRAME_PHASE_PLUSARGS)
SDF_SCOPE := frame_phase_bench.dut
SDF_PARTITIONS := u_element0 u_element1 u_element2 u_element3
# The slow corner takes every delay's late value and the fast corner its early value.
SDF_DELAY_slow := max
SDF_DELAY_fast := min
# sdf_annotations: folder of the top's SDF, partition SDF
sdf_annotations = $(SDF_SCOPE)=$(1)/aoa_emulator.sdf $(foreach partition,$(SDF_PARTITIONS),$(SDF_SCOPE).$(partition)=$(2)) \
  $(SDF_SCOPE)=$(1)/boundary.sdf

# TIMING-CHECK EXCEPTIONS
# The first stage of every two-flop synchronizer samples a signal from another clock domain, or a
# reset released with no relation to its clock, so it misses setup, hold or recovery by design; the
# second stage gets a whole cycle to settle. Names are taken below the design's instance.
SDF_SYNCHRONIZERS := u_reset.u_core u_reset.u_cfg u_reset.u_cfg_exchange u_reset.u_bridge u_reset.u_stream u_reset.u_lane \
  u_lanes.u_request u_sequencer.u_lane_error u_sequencer.u_lane_running \
  $(foreach partition,$(SDF_PARTITIONS),$(addprefix $(partition).,u_lane_error_sync u_lane_fifo.u_read_pointer_sync \
    u_lane_fifo.u_write_pointer_sync))
# The register after each lockup latch takes on SCD a bit of another clock's chain, which changes
# with no relation to its own clock; in function scan_en is 0 and SCD loads nothing. Its setup and
# hold checks are excused (scripts/lockup_loads.py finds these registers in the netlists). The
# report does not name the pin, so a check on D of those registers is excused too; sign-off's
# timing covers D.
# A synchronizer whose own reset is a reset pin releases its second stage together with the first,
# with no relation to its clock either, so that stage can miss recovery or removal too. Its data
# input is then the first stage's output, still at the reset value, so the stage keeps that value
# however the release falls. Only recovery and removal checks of those second stages are excused.
SDF_RESET_SYNCHRONIZERS := u_reset.u_core u_reset.u_cfg u_reset.u_stream u_reset.u_lane
# While the bench holds all three resets low, every register with a reset is held and those without
# one keep values that the design must not use, as after power-up. The bench pulls the resets at
# times unrelated to the clocks, and at time zero every net settles from X, so checks fire then.
# A violation is excused only when its clock and data events both fall inside such a window.

.PHONY: frame-phase-sdf frame-phase-sdf-case sdf-force $(addprefix frame-phase-sdf-,$(SDF_CORNERS))
sdf-force:

frame-phase-sdf: $(addprefix frame-phase-sdf-,$(SDF_CORNERS))

# DATABASE STAMPS
$(SDF_DIR)/aoa_element.stamp: sdf-force
	@mkdir -p $(@D)
	@sha256sum $(SDF_DATABASE_aoa_element) > $@.new || { rm -f $@.new; echo "frame phase sdf: FAIL: no database $(SDF_DATABASE_aoa_element)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SDF_DIR)/aoa_emulator.stamp: sdf-force
	@mkdir -p $(@D)
	@sha256sum $(SDF_DATABASE_aoa_emulator) $(SDF_VIEWS) > $@.new || \
	  { rm -f $@.new; echo "frame phase sdf: FAIL: no database $(SDF_DATABASE_aoa_emulator) or partition views in $(SDF_VIEW_DIR)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# NETLISTS AND SDF
$(SDF_DIR)/%/aoa_element.sdf: $(SDF_DIR)/aoa_element.stamp scripts/frame_phase_sdf.tcl
	@mkdir -p $(@D)
	BLOCK=aoa_element BUILD_DIR=$(@D) FLOW_CORNERS=$* BLOCK_LEFS= SDF_DATABASE=$(SDF_DATABASE_aoa_element) \
	  SDF_NETLIST=$(@D)/aoa_element.v SDF_OUT=$@ \
	  $(PNR) $(PNR_LOG) $(@D)/aoa_element.log scripts/frame_phase_sdf.tcl > /dev/null || { rm -f $@; false; }

$(SDF_DIR)/%/aoa_emulator.sdf: $(SDF_DIR)/aoa_emulator.stamp $(SDF_DIR)/%/aoa_element.sdf scripts/frame_phase_sdf.tcl
	BLOCK=aoa_emulator BUILD_DIR=$(@D) FLOW_CORNERS=$* BLOCK_LEFS=$(SDF_VIEW_DIR)/aoa_element.lef \
	  BLOCK_LIBS_SLOW=$(SDF_VIEW_DIR)/aoa_element_slow.lib BLOCK_LIBS_FAST=$(SDF_VIEW_DIR)/aoa_element_fast.lib \
	  SDF_DATABASE=$(SDF_DATABASE_aoa_emulator) SDF_NETLIST=$(@D)/aoa_emulator.v SDF_OUT=$@ \
	  SDF_PARTITION="aoa_element $(@D)/aoa_element.sdf" SDF_BOUNDARY=$(@D)/boundary.sdf SDF_NOTE=$(@D)/boundary.txt \
	  $(PNR) $(PNR_LOG) $(@D)/aoa_emulator.log scripts/frame_phase_sdf.tcl > /dev/null || { rm -f $@; false; }

# RESET WINDOWS
# A second top prints the bench's three reset ports whenever they change.
define SDF_RESET_MONITOR
// Written by tests.mk for the back-annotated FRAME phase runs.
module frame_phase_resets;
  timeunit 1ps;
  timeprecision 1ps;
  initial
    forever begin
      $$display("resets %b%b%b at %0d ps", frame_phase_bench.core_rst_n, frame_phase_bench.cfg_rst_n,
                frame_phase_bench.lane_rst_n, $$time);
      @(frame_phase_bench.core_rst_n or frame_phase_bench.cfg_rst_n or frame_phase_bench.lane_rst_n);
    end
endmodule
endef

$(SDF_DIR):
	@mkdir -p $@

$(SDF_DIR)/frame_phase_resets.sv: tests.mk | $(SDF_DIR)
	$(file >$@,$(SDF_RESET_MONITOR))

# ANNOTATION
# sdf_annotation_check: simulation log, top SDF, number of files annotated. Every cell in every file
# must match, and every path, wire and timing check must be applied. A wire may go unapplied only
# when its delay is under half a picosecond, the bench's precision, which the simulator drops.
# Every instance of the top must be annotated from the top's file or a partition's.
sdf_annotation_check = $(call sim_sdf_annotation,$(1)) | awk -v top=$(2) -v files=$(3) -v scope=$(SDF_SCOPE) \
  'function small(file,   line, count, values, n, i, big) { \
     if (file in smalls) return smalls[file]; count = 0; \
     while ((getline line < file) > 0) if (line ~ /^ *\(INTERCONNECT /) { \
       n = split(line, values, /[():]+|[ ]+/); big = 0; \
       for (i = 4; i <= n; i++) if (values[i] ~ /^-?[0-9.]+$$/ && (values[i] >= 0.0005 || values[i] <= -0.0005)) big = 1; \
       if (!big) count++ } \
     close(file); return smalls[file] = count } \
   function fail(text) { print "annotation " $$3 " at " $$2 ": FAIL: " text; failed = 1 } \
   $$1 == "timing" { next } \
   $$1 != "annotation" { next } \
   { seen++ } \
   $$4 == "unreadable" { fail("the simulator'\''s summary could not be read"); next } \
   { unapplied = $$11 - $$10 - $$12; \
     printf "annotation %s at %s: cells %d of %d, paths %d of %d, wires %d of %d (%d unmatched, %d dropped under 0.5 ps), timing checks %d of %d", \
       $$3, $$2, $$4, $$5, $$8, $$9, $$10, $$11, $$12, unapplied, $$13, $$14; \
     if ($$19 != "-" && $$2 != scope) printf ", instances %d full, %d partial with %d paths at the models'\'' values", $$19, $$20, $$23; \
     else if ($$19 != "-" && $$3 == top) printf ", instances %d full, %d partial, %d left to the partitions", $$19, $$20, $$21; \
     printf ", %d negative delays taken as 0\n", $$17; unsolved = $$18; \
     if ($$6 > 0 || $$7 > 0 || $$4 != $$5) fail($$6 " cells not found, " $$7 " of another type"); \
     if ($$8 != $$9) fail(($$9 - $$8) " paths not applied"); \
     if ($$12 > 0) fail($$12 " wires unmatched"); \
     if (unapplied > small($$3)) fail(unapplied " wires not applied, " small($$3) " under 0.5 ps"); \
     if ($$13 != $$14) fail(($$14 - $$13) " timing checks not applied"); \
     if ($$15 > 0 || $$16 > 0) fail($$15 " parse errors, " $$16 " constructs skipped"); \
     if ($$2 != scope) { partitions += $$22; if ($$21 != 0) fail($$21 " instances not annotated") } \
     else if ($$3 == top) { top_left = $$21; top_seen++ } } \
   END { print "annotation: " unsolved " pairs of negative setup and hold limits unsolved in the whole design"; \
     if (seen != files) { print "annotation: FAIL: " seen " of " files " files read"; failed = 1 } \
     if (top_seen != 1) { print "annotation: FAIL: no instance count for " top; failed = 1 } \
     else if (top_left != partitions) { print "annotation: FAIL: " top_left - partitions " instances of the top not annotated"; failed = 1 } \
     print "annotation: " (failed ? "FAIL" : "PASS"); exit failed }'

# TIMING CHECKS
# sdf_violation_check: simulation log, timing-check report. Violations are counted by exception and
# every other one is listed; the count must agree with the simulator's own.
sdf_violation_check = { $(call sim_sdf_annotation,$(1)) | grep '^timing checks '; grep '^resets [01]* at ' $(1); \
  $(call sim_sdf_violations,$(2)); } | awk -v scope=$(SDF_SCOPE). -v synchronizers="$(SDF_SYNCHRONIZERS)" \
  -v reset_synchronizers="$(SDF_RESET_SYNCHRONIZERS)" -v lockup_loads="$$(python3 scripts/lockup_loads.py $(3))" \
  'BEGIN { count = split(synchronizers, names, " "); reset_count = split(reset_synchronizers, reset_names, " "); \
     lockup_count = split(lockup_loads, lockups, " "); if (!lockup_count) { print "timing checks: FAIL: no register after a lockup latch found"; unreadable = 1 } } \
   $$1 == "timing" { expected = $$3; next } \
   $$1 == "resets" { if ($$2 == "000" && !held) { held = 1; starts[++windows] = $$4 } \
     else if ($$2 != "000" && held) { held = 0; ends[windows] = $$4 } next } \
   $$1 == "violations" { print "timing checks: FAIL: the report could not be read"; unreadable = 1; next } \
   { total++; name = $$4; if (index(name, scope) == 1) name = substr(name, length(scope) + 1); \
     for (i = 1; i <= count; i++) { stage = names[i] ".stage1"; \
       if (index(name, stage) == 1 && (length(name) == length(stage) || substr(name, length(stage) + 1, 1) ~ /[[$$]/) \
         && $$1 ~ /^\$$(setup|hold|setuphold|recovery|removal|recrem)$$/) { synchronized++; next } } \
     for (i = 1; i <= reset_count; i++) { stage = reset_names[i] ".stage2"; \
       if (index(name, stage) == 1 && (length(name) == length(stage) || substr(name, length(stage) + 1, 1) ~ /[[$$]/) \
         && $$1 ~ /^\$$(recovery|removal|recrem)$$/) { released++; next } } \
     for (i = 1; i <= windows; i++) if ($$2 >= starts[i] && $$3 >= starts[i] && (!(i in ends) || ($$2 < ends[i] && $$3 < ends[i]))) \
       { in_reset++; next } \
     for (i = 1; i <= lockup_count; i++) if (name == lockups[i] && $$1 ~ /^\$$(setup|hold|setuphold)$$/) { after_lockup++; next } \
     others++; if (others <= 20) printf "timing check %s at %s: clock at %d ps, data at %d ps\n", $$1, name, $$2, $$3 } \
   END { printf "timing checks: %d violations, %d on synchronizer first stages, %d on the second stages of reset synchronizers at release, %d while the resets are held, %d on the registers after lockup latches, %d others\n", \
       total, synchronized, released, in_reset, after_lockup, others; \
     if (others > 20) print "timing checks: " others - 20 " more in the report"; \
     if (expected == "" || expected !~ /^[0-9]+$$/) { print "timing checks: FAIL: no count from the simulator"; unreadable = 1 } \
     else if (expected != total) { print "timing checks: FAIL: the simulator counts " expected ", the report holds " total; unreadable = 1 } \
     if (windows == 0) { print "timing checks: FAIL: no reset window seen"; unreadable = 1 } \
     failed = unreadable || others > 0; print "timing checks: " (failed ? "FAIL" : "PASS"); exit failed }'

# sdf_run: corner, run name, folder of netlists and SDF, annotations. It fails unless the bench
# passes, the annotation is complete and no timing check fails outside the exceptions.
sdf_run = ( mkdir -p $(TESTS_DIR) && rm -f $(TESTS_DIR)/$(2).txt $(TESTS_DIR)/$(2).violations; \
  echo '$(SDF_PLUSARGS)' > $(TESTS_DIR)/$(2).f; \
  timeout $(TESTS_TIMEOUT) $(call check_sim_sdf,frame_phase_bench frame_phase_resets,$(FRAME_PHASE_BENCH) \
    $(SDF_DIR)/frame_phase_resets.sv $(3)/aoa_element.v $(3)/aoa_emulator.v,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS),\
    $(TESTS_DIR)/$(2).f,$(SDF_DELAY_$(1)),$(4),$(TESTS_DIR)/$(2).violations) > $(TESTS_DIR)/$(2).log 2>&1; status=$$?; \
  { grep -E '$(FRAME_PHASE_LINES)' $(TESTS_DIR)/$(2).log; bench=$$?; \
    [ $$bench -eq 0 ] && grep -E '$(FRAME_PHASE_LINES)' $(TESTS_DIR)/$(2).log | tail -n 1 | grep -q ': PASS'; bench=$$?; \
    $(call sdf_annotation_check,$(TESTS_DIR)/$(2).log,$(3)/aoa_emulator.sdf,$(words $(4))); annotation=$$?; \
    $(call sdf_violation_check,$(TESTS_DIR)/$(2).log,$(TESTS_DIR)/$(2).violations,$(3)/aoa_element.v $(3)/aoa_emulator.v); checks=$$?; \
    if [ $$status -eq 0 ] && [ $$bench -eq 0 ] && [ $$annotation -eq 0 ] && [ $$checks -eq 0 ]; then echo "$(2): PASS"; \
    else echo "$(2): FAIL: exit $$status, bench $$bench, annotation $$annotation, timing checks $$checks, see $(TESTS_DIR)/$(2).log"; fi; \
  } > $(TESTS_DIR)/$(2).txt; cat $(TESTS_DIR)/$(2).txt; tail -n 1 $(TESTS_DIR)/$(2).txt | grep -q ': PASS$$' )

$(addprefix frame-phase-sdf-,$(SDF_CORNERS)): frame-phase-sdf-%: $(SDF_DIR)/%/aoa_emulator.sdf $(SDF_DIR)/frame_phase_resets.sv \
  $(FRAME_PHASE_BENCH)
	@$(call need_files,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(SDF_DIR)/$*/aoa_element.v $(SDF_DIR)/$*/aoa_emulator.v \
	  $(SDF_DIR)/$*/aoa_element.sdf $(SDF_DIR)/$*/boundary.sdf)
	@echo "frame phase sdf $*: routed netlists and $(SDF_DELAY_$*) delays of the $* corner from $(SDF_DATABASE_aoa_element) and $(SDF_DATABASE_aoa_emulator)"
	@cat $(SDF_DIR)/$*/boundary.txt
	@$(call sdf_run,$*,sdf_$*,$(SDF_DIR)/$*,$(call sdf_annotations,$(SDF_DIR)/$*,$(SDF_DIR)/$*/aoa_element.sdf))

# BAD INPUTS WITH DELAYS
# Element 2 takes a changed copy of the partition's slow SDF, and each run must fail:
#   late_frame   the rising-edge FRAME register's clock-to-output delay is 20 ns, a whole lane_clk
#                cycle, so the bench finds lane 2 late
#   tight_setup  bit 1 of the lane FIFO's write pointer needs its D input 19.9 ns ahead of core_clk,
#                more than a period, so the timing checks fail on it while the lanes stream
#   renamed      the FRAME register's instance has another name, so the annotation finds it missing
SDF_CASES := $(SDF_DIR)/cases
SDF_CASE_RUNS := late_frame tight_setup renamed
SDF_CASE_FRAME_REGISTER := (INSTANCE u_ddr_output\\.frame_rise
SDF_CASE_REGISTER_late_frame := $(SDF_CASE_FRAME_REGISTER)
SDF_CASE_ENTRY_late_frame := IOPATH CLK Q
SDF_CASE_VALUE_late_frame := 20.0000
SDF_CASE_REGISTER_tight_setup := (INSTANCE u_lane_fifo\\.write_pointer\\[1\\]
SDF_CASE_ENTRY_tight_setup := SETUP [(](pos|neg)edge D[)]
SDF_CASE_VALUE_tight_setup := 19.9000
SDF_CASE_FAULT_late_frame := not on the same lane_clk cycle
SDF_CASE_FAULT_tight_setup := timing check $$setup at u_element2.u_lane_fifo.write_pointer[1]
SDF_CASE_FAULT_renamed := 1 cells not found

$(SDF_CASES)/late_frame.sdf $(SDF_CASES)/tight_setup.sdf: $(SDF_CASES)/%.sdf: $(SDF_DIR)/slow/aoa_element.sdf
	@mkdir -p $(@D)
	awk -v register='$(SDF_CASE_REGISTER_$*)' -v entry='$(SDF_CASE_ENTRY_$*)' -v value=$(SDF_CASE_VALUE_$*) \
	  'index($$0, register) { inside = 1 } \
	  inside && $$0 ~ entry { gsub(/\([-0-9.:]*\)/, "(" value "::" value ")"); changed++ } \
	  $$0 == " )" { inside = 0 } { print } END { exit !changed }' $< > $@ || { rm -f $@; false; }
	@! cmp -s $@ $<

$(SDF_CASES)/renamed.sdf: $(SDF_DIR)/slow/aoa_element.sdf
	@mkdir -p $(@D)
	awk -v register='$(SDF_CASE_FRAME_REGISTER)' 'index($$0, register) { sub(/frame_rise/, "frame_rose"); changed++ } \
	  { print } END { exit changed != 1 }' $< > $@ || { rm -f $@; false; }
	@! cmp -s $@ $<

# sdf_case_annotations: SDF for element 2
sdf_case_annotations = $(SDF_SCOPE)=$(SDF_DIR)/slow/aoa_emulator.sdf \
  $(foreach partition,$(SDF_PARTITIONS),$(SDF_SCOPE).$(partition)=$(if $(filter u_element2,$(partition)),$(1),$(SDF_DIR)/slow/aoa_element.sdf)) \
  $(SDF_SCOPE)=$(SDF_DIR)/slow/boundary.sdf

frame-phase-sdf-case: $(foreach case,$(SDF_CASE_RUNS),$(SDF_CASES)/$(case).sdf) $(SDF_DIR)/slow/aoa_emulator.sdf \
  $(SDF_DIR)/frame_phase_resets.sv $(FRAME_PHASE_BENCH)
	@$(foreach case,$(SDF_CASE_RUNS),$(call sdf_run,slow,sdf_case_$(case),$(SDF_DIR)/slow,\
	  $(call sdf_case_annotations,$(SDF_CASES)/$(case).sdf)); echo $$? > $(TESTS_DIR)/sdf_case_$(case).status;)
	@$(foreach case,$(SDF_CASE_RUNS),\
	  if [ $$(cat $(TESTS_DIR)/sdf_case_$(case).status) -ne 0 ] && grep -F -q '$(SDF_CASE_FAULT_$(case))' $(TESTS_DIR)/sdf_case_$(case).txt; \
	  then printf "case %s: the check fails with '%s'\n" sdf_case_$(case) '$(SDF_CASE_FAULT_$(case))'; \
	  else printf "case %s: FAIL: the check did not fail with '%s'\n" sdf_case_$(case) '$(SDF_CASE_FAULT_$(case))'; exit 1; fi;)

# SCAN SHIFT WITH BACK-ANNOTATED DELAYS
# A random pattern is shifted through every chain of the routed partition, and of the routed top
# with its partitions, with the fast corner's early delays and timing checks on. The SDF is the
# FRAME runs' own, written from the same databases as the routed netlists. Each chain must give
# back its input after exactly as many cycles as the chain table lists registers, every cell and
# instance must be annotated, and every timing-check violation outside the exception below fails
# the run.
SCAN_SDF_BENCH := scripts/scan_shift_bench.sv
SCAN_SDF_TABLE := doc/scan_chains.csv
SCAN_SDF_TABLE_HEADER := level,chain,order,segment,clock,edge,registers
SCAN_SDF_CORNER := fast
SCAN_SDF_DIR := $(SDF_DIR)/$(SCAN_SDF_CORNER)
SCAN_SDF_LEVELS := aoa_element aoa_emulator
SCAN_SDF_SCOPE := scan_shift_bench.dut
SCAN_SDF_TIMEOUT := 1800
SCAN_SDF_LINES := ^(chain [0-9]+:|scan shift )
SCAN_SDF_DEFINES_aoa_emulator := TOP_LEVEL
SCAN_SDF_NETLISTS_aoa_element := $(BUILD)/aoa_element/final/aoa_element.v
SCAN_SDF_NETLISTS_aoa_emulator := $(BUILD)/aoa_element/final/aoa_element.v $(BUILD)/aoa_emulator/final/aoa_emulator.v
SCAN_SDF_ANNOTATIONS_aoa_element = $(SDF_SCOPE)=$(SCAN_SDF_DIR)/aoa_element.sdf
SCAN_SDF_ANNOTATIONS_aoa_emulator = $(call sdf_annotations,$(SCAN_SDF_DIR),$(SCAN_SDF_DIR)/aoa_element.sdf)
SCAN_SDF_RUNS := $(addprefix scan-shift-sdf-,$(SCAN_SDF_LEVELS))

.PHONY: scan-shift-sdf scan-shift-sdf-case $(SCAN_SDF_RUNS)

# The FRAME runs' annotation check and SDF list take this bench's scope.
$(SCAN_SDF_RUNS) scan-shift-sdf-case: SDF_SCOPE := $(SCAN_SDF_SCOPE)

scan-shift-sdf: $(SCAN_SDF_RUNS)

# CHAIN LENGTHS
# Each chain's registers summed over its segments. A lockup latch passes its data on the same
# cycle, so it adds none.
$(TESTS_DIR)/scan_shift_sdf.%.f: $(SCAN_SDF_TABLE)
	@mkdir -p $(@D)
	@awk -F, -v level=$* -v header='$(SCAN_SDF_TABLE_HEADER)' \
	  'FNR == 1 { if ($$0 != header) bad = "an unexpected header"; next } \
	   NF != 7 || $$2 !~ /^[0-9]+$$/ || $$7 !~ /^[0-9]+$$/ { bad = "unreadable line " FNR; next } \
	   $$1 == level { registers[$$2] += $$7; if ($$2 + 1 > chains) chains = $$2 + 1 } \
	   END { if (bad == "" && !chains) bad = "no chain of " level; \
	     for (chain = 0; bad == "" && chain < chains; chain++) if (!(chain in registers)) bad = "no chain " chain; \
	     if (bad != "") { print "scan shift sdf " level ": FAIL: " bad " in " FILENAME; exit 1 } \
	     printf "+chains=%d\n", chains > "$@"; \
	     for (chain = 0; chain < chains; chain++) printf "+length%d=%d\n", chain, registers[chain] > "$@" }' $< || { rm -f $@; false; }

# scan_sdf_need_files: files that a run reads and no rule here makes
scan_sdf_need_files = for file in $(1); do [ -s $$file ] || { echo "scan shift sdf: FAIL: $$file is missing"; exit 1; }; done

# TIMING CHECKS
# The first stage of each synchronizer (the FRAME runs' list) has on D a register of another
# clock, which the tester pulses on the same edge, so D can change inside the setup window. In
# shift the scan mux takes SCD and D is never loaded, so setup violations on those registers are
# excused. The report does not name the pin, so an early SCD there would be excused as well, but
# the simulation then shifts the new bit a cycle early and the chain's length shows it. Hold
# violations are never excused. The names are taken below the design's instance.
SCAN_SDF_SYNCHRONIZERS_aoa_emulator := $(SDF_SYNCHRONIZERS)
SCAN_SDF_SYNCHRONIZERS_aoa_element := $(patsubst u_element0.%,%,$(filter u_element0.%,$(SDF_SYNCHRONIZERS)))

# scan_sdf_violation_check: level, simulation log, timing-check report. Violations are counted by
# check, and the first 20 that are not excused are listed; the count must agree with the
# simulator's own.
scan_sdf_violation_check = { [ -s $(3) ] || echo "violations missing"; $(call sim_sdf_annotation,$(2)) | grep '^timing checks '; \
  $(call sim_sdf_violations,$(3)); } | awk -v scope=$(SCAN_SDF_SCOPE). -v synchronizers="$(SCAN_SDF_SYNCHRONIZERS_$(1))" \
  'BEGIN { count = split(synchronizers, names, " ") } \
   $$1 == "timing" { expected = $$3; next } \
   $$1 == "violations" { print "timing checks: FAIL: the report is " $$2; unreadable = 1; next } \
   { total++; checks[$$1]++; name = $$4; if (index(name, scope) == 1) name = substr(name, length(scope) + 1); \
     for (i = 1; i <= count && $$1 == "$$setup"; i++) { stage = names[i] ".stage1"; \
       if (index(name, stage) == 1 && (length(name) == length(stage) || substr(name, length(stage) + 1, 1) ~ /[[$$]/)) \
         { synchronized++; next } } \
     others++; if (others <= 20) printf "timing check %s at %s: clock at %d ps, data at %d ps\n", $$1, name, $$2, $$3 } \
   END { text = ""; for (check in checks) text = text ", " checks[check] " " check; \
     printf "timing checks: %d violations%s; %d setup on synchronizer first stages, %d others\n", total, text, synchronized, others; \
     if (others > 20) print "timing checks: " others - 20 " more in the report"; \
     if (expected !~ /^[0-9]+$$/) { print "timing checks: FAIL: no count from the simulator"; unreadable = 1 } \
     else if (expected != total) { print "timing checks: FAIL: the simulator counts " expected ", the report holds " total; unreadable = 1 } \
     failed = unreadable || others > 0; print "timing checks: " (failed ? "FAIL" : "PASS"); exit failed }'

# scan_sdf_run: level, run name, netlists, annotations, top SDF. It fails unless every chain gives
# back the pattern on time, the annotation is complete and no timing check fails.
scan_sdf_run = ( mkdir -p $(TESTS_DIR) && rm -f $(TESTS_DIR)/$(2).txt $(TESTS_DIR)/$(2).violations; \
  timeout $(SCAN_SDF_TIMEOUT) $(call check_sim_sdf,scan_shift_bench,$(call check_sim_defines,$(SCAN_SDF_DEFINES_$(1))) \
    $(SCAN_SDF_BENCH) $(3),$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS),$(TESTS_DIR)/scan_shift_sdf.$(1).f,\
    $(SDF_DELAY_$(SCAN_SDF_CORNER)),$(4),$(TESTS_DIR)/$(2).violations) > $(TESTS_DIR)/$(2).log 2>&1; status=$$?; \
  { grep -E '$(SCAN_SDF_LINES)' $(TESTS_DIR)/$(2).log; bench=$$?; \
    [ $$bench -eq 0 ] && grep -E '$(SCAN_SDF_LINES)' $(TESTS_DIR)/$(2).log | tail -n 1 | grep -q ': PASS'; bench=$$?; \
    $(call sdf_annotation_check,$(TESTS_DIR)/$(2).log,$(5),$(words $(4))); annotation=$$?; \
    $(call scan_sdf_violation_check,$(1),$(TESTS_DIR)/$(2).log,$(TESTS_DIR)/$(2).violations); checks=$$?; \
    if [ $$status -eq 0 ] && [ $$bench -eq 0 ] && [ $$annotation -eq 0 ] && [ $$checks -eq 0 ]; then echo "$(2): PASS"; \
    else echo "$(2): FAIL: exit $$status, bench $$bench, annotation $$annotation, timing checks $$checks, see $(TESTS_DIR)/$(2).log"; fi; \
  } > $(TESTS_DIR)/$(2).txt; cat $(TESTS_DIR)/$(2).txt; tail -n 1 $(TESTS_DIR)/$(2).txt | grep -q ': PASS$$' )

$(SCAN_SDF_RUNS): scan-shift-sdf-%: $(SCAN_SDF_DIR)/%.sdf $(TESTS_DIR)/scan_shift_sdf.%.f $(SCAN_SDF_BENCH)
	@$(call scan_sdf_need_files,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(SCAN_SDF_NETLISTS_$*))
	@echo "scan shift sdf $*: $(SCAN_SDF_NETLISTS_$*) with the $(SDF_DELAY_$(SCAN_SDF_CORNER)) delays of the $(SCAN_SDF_CORNER) corner"
	@echo "scan shift sdf $*: chain lengths $$(sed -n 's/^+length[0-9]*=//p' $(TESTS_DIR)/scan_shift_sdf.$*.f | tr '\n' ' ')from $(SCAN_SDF_TABLE)"
	@$(call scan_sdf_run,$*,scan_shift_sdf_$*,$(SCAN_SDF_NETLISTS_$*),$(SCAN_SDF_ANNOTATIONS_$*),$<)

# BAD INPUTS WITH DELAYS
# Each run must fail with the fault named below:
#   lockup_bypass  the lockup latch of the partition's chain 3 is bypassed in a copy of the routed
#                  netlist, so the core_clk register after it takes the latch's D net on SCD and
#                  the latch drives nothing. The SDF stays as it is. The lane_clk register's new
#                  value reaches that register ahead of core_clk's later clock, so chain 3 comes
#                  out a cycle short, or the register misses hold.
#   tight_hold     the same register needs SCD held 21 ns after core_clk in a copy of the SDF, past
#                  the latch's opening on the falling edge, so its hold check fails while the
#                  pattern still comes through.
SCAN_SDF_CASES := $(SDF_DIR)/cases
SCAN_SDF_CASE_RUNS := lockup_bypass tight_hold
SCAN_SDF_CASE_LATCH := scan_lockup3_0
SCAN_SDF_CASE_CHAIN := 3
SCAN_SDF_CASE_HOLD := 21.0000
SCAN_SDF_CASE_REGISTER = $$(cat $(SCAN_SDF_CASES)/lockup_bypass.register)
SCAN_SDF_CASE_NETLIST_lockup_bypass := $(SCAN_SDF_CASES)/lockup_bypass.v
SCAN_SDF_CASE_NETLIST_tight_hold := $(SCAN_SDF_NETLISTS_aoa_element)
SCAN_SDF_CASE_SDF_lockup_bypass := $(SCAN_SDF_DIR)/aoa_element.sdf
SCAN_SDF_CASE_SDF_tight_hold := $(SCAN_SDF_CASES)/tight_hold.sdf

# The register after the latch is written beside the netlist, without the netlist's escape.
$(SCAN_SDF_CASES)/lockup_bypass.v: $(SDF_DIR)/aoa_element.stamp
	@$(call scan_sdf_need_files,$(SCAN_SDF_NETLISTS_aoa_element))
	@mkdir -p $(@D)
	awk -v latch=$(SCAN_SDF_CASE_LATCH) -v register_file=$(@:.v=.register) \
	  'FNR == NR { if ($$2 == latch && $$3 ~ /^\(/) inside = 1; \
	     if (inside && index($$0, ".D(")) { data = substr($$0, index($$0, ".D(") + 3); data = substr(data, 1, index(data, ")") - 1) } \
	     if (inside && index($$0, ".Q(")) { output = substr($$0, index($$0, ".Q(") + 3); output = substr(output, 1, index(output, ")") - 1) } \
	     if (inside && $$0 ~ /\);$$/) inside = 0; next } \
	   $$0 ~ /^ [^ .]/ && $$3 ~ /^\(/ { instance = $$2 } \
	   output != "" && (at = index($$0, ".SCD(" output ")")) { \
	     $$0 = substr($$0, 1, at - 1) ".SCD(" data ")" substr($$0, at + length(".SCD(" output ")")); changed++; register = instance } \
	   { print } \
	   END { if (data == "" || output == "" || changed != 1) exit 1; sub(/^\\/, "", register); print register > register_file }' \
	  $(SCAN_SDF_NETLISTS_aoa_element) $(SCAN_SDF_NETLISTS_aoa_element) > $@ || { rm -f $@; false; }
	@! cmp -s $@ $(SCAN_SDF_NETLISTS_aoa_element)

$(SCAN_SDF_CASES)/tight_hold.sdf: $(SCAN_SDF_DIR)/aoa_element.sdf $(SCAN_SDF_CASES)/lockup_bypass.v
	awk -v register="$(SCAN_SDF_CASE_REGISTER)" -v value=$(SCAN_SDF_CASE_HOLD) \
	  '/^ *\(INSTANCE / { name = $$2; sub(/\)$$/, "", name); gsub(/\\/, "", name); inside = name == register } \
	   inside && /^ *\(HOLD \((pos|neg)edge SCD\) / { sub(/\([-0-9.]*:[-0-9.]*:[-0-9.]*\)\)$$/, "(" value "::" value "))"); changed++ } \
	   { print } END { exit changed != 2 }' $< > $@ || { rm -f $@; false; }
	@! cmp -s $@ $<

SCAN_SDF_CASE_FILES := $(foreach case,$(SCAN_SDF_CASE_RUNS),$(SCAN_SDF_CASE_NETLIST_$(case)) $(SCAN_SDF_CASE_SDF_$(case)))

# scan_sdf_case_fault_RUN: run name. The report's line that names the run's fault, or nothing.
scan_sdf_case_fault_lockup_bypass = awk -v chain=$(SCAN_SDF_CASE_CHAIN): -v register="$(SCAN_SDF_CASE_REGISTER):" \
  '$$1 == "chain" && $$2 == chain && $$8 == $$3 - 1 { sub(/ cycles,.*/, " cycles"); print; exit } \
   $$1 == "timing" && $$3 ~ /hold/ && $$5 == register { print $$1, $$2, $$3, $$4, substr($$5, 1, length($$5) - 1); exit }' \
  $(TESTS_DIR)/scan_shift_sdf_$(1).txt
scan_sdf_case_fault_tight_hold = awk -v register="$(SCAN_SDF_CASE_REGISTER):" \
  '$$1 == "timing" && $$3 ~ /hold/ && $$5 == register { print $$1, $$2, $$3, $$4, substr($$5, 1, length($$5) - 1); exit }' \
  $(TESTS_DIR)/scan_shift_sdf_$(1).txt

scan-shift-sdf-case: $(filter $(SCAN_SDF_CASES)/%,$(SCAN_SDF_CASE_FILES)) $(SCAN_SDF_DIR)/aoa_element.sdf \
  $(TESTS_DIR)/scan_shift_sdf.aoa_element.f $(SCAN_SDF_BENCH)
	@$(call scan_sdf_need_files,$(SCAN_SDF_CASE_FILES))
	@echo "scan shift sdf case: the register after $(SCAN_SDF_CASE_LATCH) is $(SCAN_SDF_CASE_REGISTER)"
	@$(foreach case,$(SCAN_SDF_CASE_RUNS),$(call scan_sdf_run,aoa_element,scan_shift_sdf_$(case),$(SCAN_SDF_CASE_NETLIST_$(case)),\
	  $(SDF_SCOPE)=$(SCAN_SDF_CASE_SDF_$(case)),$(SCAN_SDF_CASE_SDF_$(case))); echo $$? > $(TESTS_DIR)/scan_shift_sdf_$(case).status;)
	@$(foreach case,$(SCAN_SDF_CASE_RUNS),fault=$$($(call scan_sdf_case_fault_$(case),$(case))); \
	  if [ $$(cat $(TESTS_DIR)/scan_shift_sdf_$(case).status) -ne 0 ] && [ -n "$$fault" ]; \
	  then echo "case scan_shift_sdf_$(case): the check fails with '$$fault'"; \
	  else echo "case scan_shift_sdf_$(case): FAIL: the check did not fail with its fault"; exit 1; fi;)
