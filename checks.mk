include tools/checks.mk

CHECKS_DIR := $(BUILD)/checks
REPORTS_DIR := $(CHECKS_DIR)/reports
CASES_DIR := $(CHECKS_DIR)/cases
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_LEVELS := aoa_element aoa_emulator
CHECK_CORNERS := slow fast
CHECK_MODES := func shift capture
CHECK_TIMEOUT := 1200

# LIMITS
CORE_CLK_INSERTION_LIMIT := 5.1
CORE_CLK_SKEW_LIMIT := 0.7
LANE_CLK_INSERTION_LIMIT := 4.6
LANE_WINDOW := 0.25
FORWARDED_SPREAD_LIMIT := 0.8
UTILIZATION_LIMIT_aoa_element := 52
UTILIZATION_LIMIT_aoa_emulator := 50
CHANNEL_LIMIT := 40
# Rows under the partitions carry the lane_clk spine and the lane pins' stubs.
SOUTH_STRIP_LIMIT := 100

.PHONY: checks check-flat check-lanes check-utilization check-scan check-xprop check-pins check-cases

# One failing check does not stop the others.
checks:
	$(MAKE) -k check-flat check-lanes check-utilization check-scan scan-capture scan-shift-sdf check-xprop check-pins

# LATEST STAGE
# Each level is read at its last stage that has a database, and the reports name it. Extracted
# parasitics are taken from STAGE.CORNER.spef beside the database where they exist.
CHECK_STAGES := final/final spares route grt cts place
latest_stage = $(firstword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage))))
$(foreach level,$(CHECK_LEVELS),$(eval CHECK_STAGE_$(level) := $(call latest_stage,$(level))))
$(foreach level,$(CHECK_LEVELS),$(eval CHECK_DATABASE_$(level) := $(BUILD)/$(level)/$(CHECK_STAGE_$(level)).odb))
CHECK_CLOCK_TREE := $(if $(filter place,$(foreach level,$(CHECK_LEVELS),$(CHECK_STAGE_$(level)))),0,1)

# DATABASE STAMPS
# The checks read the databases as they stand and never build them. A stamp holds the hash of its
# level's database and of the extracted parasitics beside it, and changes only when they do.
.PHONY: check-force
check-force:

$(CHECKS_DIR)/%/database.stamp: check-force
	@mkdir -p $(@D)
	@sha256sum $(CHECK_DATABASE_$*) > $@.new 2> /dev/null || { rm -f $@.new; echo "$*: FAIL: no database under $(BUILD)/$*"; exit 1; }
	@sha256sum $(wildcard $(basename $(CHECK_DATABASE_$*)).*.spef) /dev/null >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# NETLISTS AND PARASITICS
# Each level's netlist, and its parasitics at each corner, written from the database.
define check_export
$(CHECKS_DIR)/$(1)/source.txt: $(CHECKS_DIR)/$(1)/database.stamp scripts/export_level.tcl
	@rm -f $$(@D)/*.v $$(@D)/*.spef $$@
	BLOCK=$(1) BUILD_DIR=$(CHECKS_DIR) FLOW_CORNERS="$(CHECK_CORNERS)" BLOCK_LEFS= CHECK_DATABASE=$(CHECK_DATABASE_$(1)) CHECK_OUT=$$(@D) \
	  $$(CHECK_PNR) $$(CHECK_PNR_LOG) $$(@D)/export.log scripts/export_level.tcl > /dev/null
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_export,$(level))))

CHECK_EXPORTS := $(foreach level,$(CHECK_LEVELS),$(CHECKS_DIR)/$(level)/source.txt)
CHECK_NETLISTS := $(foreach level,$(CHECK_LEVELS),$(CHECKS_DIR)/$(level)/$(level).v)
CHECK_PARASITICS := $(foreach level,$(CHECK_LEVELS),$(level) $(CHECKS_DIR)/$(level)/$(level))
FLAT_ENV = BLOCK=aoa_emulator BUILD_DIR=$(CHECKS_DIR) BLOCK_LEFS= CHECK_CLOCK_TREE=$(CHECK_CLOCK_TREE) \
  CHECK_NETLISTS="$(CHECK_NETLISTS)" CHECK_SOURCES="$(CHECK_EXPORTS)"

# check_command: script, report name, environment. It fails unless the report ends in a PASS.
check_command = ( mkdir -p $(REPORTS_DIR) && rm -f $(REPORTS_DIR)/$(2).txt; \
  $(3) CHECK_REPORT=$(REPORTS_DIR)/$(2).txt timeout $(CHECK_TIMEOUT) \
  $(CHECK_PNR) $(CHECK_PNR_LOG) $(REPORTS_DIR)/$(2).log $(1) > /dev/null; status=$$?; \
  cat $(REPORTS_DIR)/$(2).txt 2> /dev/null; \
  [ $$status -eq 0 ] && tail -n 1 $(REPORTS_DIR)/$(2).txt | grep -q ': PASS' || \
  { echo "$(2): FAIL: exit $$status, see $(REPORTS_DIR)/$(2).log"; false; } )

# FLAT TIMING
FLAT_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),check-flat-$(mode)-$(corner)))
FLAT_LIMITS = CHECK_INSERTION_LIMITS="core_clk $(CORE_CLK_INSERTION_LIMIT) lane_clk $(LANE_CLK_INSERTION_LIMIT)" \
  CHECK_SKEW_LIMITS="core_clk $(CORE_CLK_SKEW_LIMIT)"
.PHONY: $(FLAT_RUNS)
check-flat: $(FLAT_RUNS)
$(FLAT_RUNS): check-flat-%: $(CHECK_EXPORTS) scripts/flat_design.tcl scripts/flat_timing.tcl
	@$(call check_command,scripts/flat_timing.tcl,flat.$*,$(FLAT_ENV) $(FLAT_LIMITS) CHECK_MODE=$(word 1,$(subst -, ,$*)) \
	  FLOW_CORNERS=$(word 2,$(subst -, ,$*)) CHECK_PARASITICS="$(CHECK_PARASITICS)")

# LANE SKEW
LANE_RUNS := $(foreach corner,$(CHECK_CORNERS),check-lanes-$(corner))
LANE_LIMITS = CHECK_LANE_WINDOW=$(LANE_WINDOW) CHECK_FORWARDED_SPREAD=$(FORWARDED_SPREAD_LIMIT)
.PHONY: $(LANE_RUNS)
check-lanes: $(LANE_RUNS)
$(LANE_RUNS): check-lanes-%: $(CHECK_EXPORTS) scripts/flat_design.tcl scripts/lane_skew.tcl
	@$(call check_command,scripts/lane_skew.tcl,lanes.$*,$(FLAT_ENV) $(LANE_LIMITS) CHECK_MODE=func FLOW_CORNERS=$* \
	  CHECK_PARASITICS="$(CHECK_PARASITICS)")

# LANE REPORT
# Both corners' lane reports in one committed file, headed by the databases and the commit they
# came from. Each level must be routed and read with its extracted parasitics, or the header would
# not hold.
LANE_REPORT := doc/lane_skew_report.txt
LANE_REPORT_LINES = $(foreach lane,0 1 2 3,'lane $(lane) worst margin: ') 'fwd_clk0..3 worst spread: ' \
  "lane skew aoa_emulator, $$corner corner: PASS: "
.PHONY: lane-report
lane-report: $(LANE_RUNS)
	@for level in $(CHECK_LEVELS); do \
	  grep -q ', parasitics from extracted$$' $(CHECKS_DIR)/$$level/source.txt || { echo "lane-report: FAIL: $$level has no extracted parasitics"; exit 1; }; \
	  grep -E -q ' $(BUILD)/'$$level'/(final/final|spares|route)\.odb$$' $(CHECKS_DIR)/$$level/database.stamp || { echo "lane-report: FAIL: $$level is not routed"; exit 1; }; \
	done
	@for corner in $(CHECK_CORNERS); do \
	  for line in $(LANE_REPORT_LINES); do \
	    grep -F -q "$$line" $(REPORTS_DIR)/lanes.$$corner.txt && ! grep -F -q "$${line}not measured" $(REPORTS_DIR)/lanes.$$corner.txt || \
	      { echo "lane-report: FAIL: the $$corner report has no '$$line' line"; exit 1; }; \
	  done; \
	done
	@commit=$$(git rev-parse --short HEAD) || exit 1; git diff --quiet HEAD -- . ':!$(LANE_REPORT)' || commit=$$commit+changes; \
	databases=$$(awk -v build=$(BUILD)/ 'FNR == 1 { list = list (list ? ", " : "") substr($$2, length(build) + 1) " (sha256 " substr($$1, 1, 12) ")" } \
	  END { print list }' $(foreach level,$(CHECK_LEVELS),$(CHECKS_DIR)/$(level)/database.stamp)); \
	{ echo "Generated by make lane-report from the routed top's database with extracted parasitics: $$databases, commit $$commit."; \
	  for corner in $(CHECK_CORNERS); do echo; cat $(REPORTS_DIR)/lanes.$$corner.txt; done; } > $(LANE_REPORT).new && \
	mv $(LANE_REPORT).new $(LANE_REPORT) && echo "lane-report: $(LANE_REPORT) written"

# UTILIZATION
UTILIZATION_RUNS := $(foreach level,$(CHECK_LEVELS),check-utilization-$(level))
UTILIZATION_ENV = BUILD_DIR=$(CHECKS_DIR) FLOW_CORNERS=slow BLOCK_LEFS= CHECK_CHANNEL_LIMIT=$(CHANNEL_LIMIT) \
  CHECK_SOUTH_STRIP_LIMIT=$(SOUTH_STRIP_LIMIT)
.PHONY: $(UTILIZATION_RUNS)
check-utilization: $(UTILIZATION_RUNS)
$(UTILIZATION_RUNS): check-utilization-%: $(CHECKS_DIR)/%/database.stamp scripts/utilization.tcl
	@$(call check_command,scripts/utilization.tcl,utilization.$*,$(UTILIZATION_ENV) BLOCK=$* \
	  CHECK_DATABASE=$(CHECK_DATABASE_$*) CHECK_UTILIZATION_LIMIT=$(UTILIZATION_LIMIT_$*))

# SCAN
# The chains are traced in the netlist with the shift constraints, then a pattern is shifted
# through each of them in simulation, with the kit's cell and SRAM models.
CHECK_CELL_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
CHECK_SRAM_MODELS := $(foreach name,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(CHECK_KIT)/sg13g2_sram/verilog/$(name).v)
SCAN_NETLISTS_aoa_element := $(CHECKS_DIR)/aoa_element/aoa_element.v
SCAN_NETLISTS_aoa_emulator := $(CHECK_NETLISTS)
SCAN_DEFINES_aoa_emulator := TOP_LEVEL
SCAN_TABLE := doc/scan_chains.csv
SCAN_ENV = BUILD_DIR=$(CHECKS_DIR) FLOW_CORNERS=slow BLOCK_LEFS= CHECK_MODE=shift CHECK_CLOCK_TREE=$(CHECK_CLOCK_TREE) \
  CHECK_PARASITICS= CHECK_SOURCES="$(CHECK_EXPORTS)" CHECK_SCAN_TABLE=$(SCAN_TABLE)

# simulation_command: command, report name, pattern of the report's lines. It fails unless the
# report ends in a PASS.
simulation_command = ( mkdir -p $(REPORTS_DIR) && rm -f $(REPORTS_DIR)/$(2).txt; \
  timeout $(CHECK_TIMEOUT) $(1) > $(REPORTS_DIR)/$(2).log 2>&1; status=$$?; \
  grep -E '$(3)' $(REPORTS_DIR)/$(2).log > $(REPORTS_DIR)/$(2).txt; cat $(REPORTS_DIR)/$(2).txt; \
  [ $$status -eq 0 ] && tail -n 1 $(REPORTS_DIR)/$(2).txt | grep -q ': PASS' || \
  { echo "$(2): FAIL: exit $$status, see $(REPORTS_DIR)/$(2).log"; false; } )
SCAN_LINES := ^(chain [0-9]+:|scan shift )

SCAN_RUNS := $(foreach level,$(CHECK_LEVELS),check-scan-$(level))
.PHONY: $(SCAN_RUNS)
check-scan: $(SCAN_RUNS)
$(SCAN_RUNS): check-scan-%: $(CHECK_EXPORTS) $(SCAN_TABLE) scripts/flat_design.tcl scripts/scan_chains.tcl scripts/scan_shift_bench.sv
	@$(call check_command,scripts/scan_chains.tcl,scan_chains.$*,$(SCAN_ENV) BLOCK=$* CHECK_NETLISTS="$(SCAN_NETLISTS_$*)" \
	  CHECK_SCAN_LENGTHS=$(REPORTS_DIR)/scan_chains.$*.f CHECK_SCAN_ORDER=$(REPORTS_DIR)/scan_chains.$*.order)
	@$(call simulation_command,$(call check_sim_gate,scan_shift_bench,$(SCAN_DEFINES_$*),scripts/scan_shift_bench.sv \
	  $(SCAN_NETLISTS_$*),$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS),$(REPORTS_DIR)/scan_chains.$*.f),scan_shift.$*,$(SCAN_LINES))

# SCAN CAPTURE
# A pattern is shifted into every chain, then one capture pulse is given on core_clk with cfg_clk and
# one on lane_clk, each followed by an unload. A register's unloaded bit must be its D input just
# before the pulse where its clock is pulsed and its gates' functional enables are high, and its old
# value otherwise. The enables are read on the nets that drive the gates in the chain walk's netlist.
CAPTURE_DIR := $(CHECKS_DIR)/capture
CAPTURE_LINES := ^scan capture
CAPTURE_RUNS := $(foreach level,$(CHECK_LEVELS),scan-capture-$(level))

# capture_command: level, netlists, folder, report name. The simulation must run to its end, and the
# report must end in a PASS.
capture_command = ( mkdir -p $(3) && rm -f $(3)/dump.txt $(REPORTS_DIR)/$(4).txt && \
  python3 scripts/scan_capture.py probes $(REPORTS_DIR)/scan_chains.$(1).order $(3)/probes.sv && \
  { cat $(REPORTS_DIR)/scan_chains.$(1).f && echo +dump=$(3)/dump.txt; } > $(3)/arguments.f && \
  $(call simulation_command,$(call check_sim_gate,scan_capture_bench,$(SCAN_DEFINES_$(1)),scripts/scan_capture_bench.sv \
    $(3)/probes.sv $(2),$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS),$(3)/arguments.f),$(4).run,$(CAPTURE_LINES)) && \
  { python3 scripts/scan_capture.py check $(1) $(REPORTS_DIR)/scan_chains.$(1).order $(3)/dump.txt --banks $(3)/banks.txt \
    > $(REPORTS_DIR)/$(4).txt; status=$$?; cat $(REPORTS_DIR)/$(4).txt; \
    [ $$status -eq 0 ] && tail -n 1 $(REPORTS_DIR)/$(4).txt | grep -q ': PASS' || { echo "$(4): FAIL: exit $$status"; false; }; } )

.PHONY: scan-capture $(CAPTURE_RUNS)
scan-capture: $(CAPTURE_RUNS)
$(CAPTURE_RUNS): scan-capture-%: check-scan-% scripts/scan_capture.py scripts/scan_capture_bench.sv
	@$(call capture_command,$*,$(SCAN_NETLISTS_$*),$(CAPTURE_DIR)/$*,scan_capture.$*)

# X PROPAGATION
# The RTL from an unknown start, with the bench's SRAM models and the kit's models of the cells
# that the RTL names.
XPROP_SOURCES := $(wildcard rtl/common/*.sv rtl/element/*.sv rtl/top/*.sv) $(wildcard tb/models/*.sv)
XPROP_LINES := ^(  |xprop )

check-xprop: scripts/xprop_bench.sv $(XPROP_SOURCES)
	@$(call simulation_command,$(call check_sim_rtl,xprop_bench,scripts/xprop_bench.sv $(XPROP_SOURCES),$(CHECK_CELL_MODELS)),xprop,$(XPROP_LINES))

# PIN ORDER
# The top's pins in the final DEF against the pin-order file, from which the floorplan places them.
PIN_ORDER := flow/aoa_emulator/pin_order.csv
PIN_DEF := $(BUILD)/aoa_emulator/final/aoa_emulator.def

check-pins: $(PIN_ORDER) scripts/check_pin_order.py check-pin-shapes
	@mkdir -p $(REPORTS_DIR)
	@python3 scripts/check_pin_order.py $(PIN_ORDER) $(PIN_DEF) > $(REPORTS_DIR)/pin_order.txt; status=$$?; \
	  cat $(REPORTS_DIR)/pin_order.txt; [ $$status -eq 0 ] || { echo "pin_order: FAIL: exit $$status"; false; }

# PIN SHAPES
# Each level's final DEF against its table of pin rectangles (area.mk): the same outline, pins,
# directions, layers and shapes as release 2.0.
PIN_SHAPE_RUNS := $(foreach level,$(CHECK_LEVELS),check-pin-shapes-$(level))
.PHONY: check-pin-shapes $(PIN_SHAPE_RUNS)
check-pin-shapes: $(PIN_SHAPE_RUNS)
$(PIN_SHAPE_RUNS): check-pin-shapes-%: flow/%/pin_shapes.csv scripts/pin_table.py
	@mkdir -p $(REPORTS_DIR)
	@python3 scripts/pin_table.py check $< $(BUILD)/$*/final/$*.def > $(REPORTS_DIR)/pin_shapes.$*.txt; status=$$?; \
	  cat $(REPORTS_DIR)/pin_shapes.$*.txt; [ $$status -eq 0 ] || { echo "pin_shapes $*: FAIL: exit $$status"; false; }

# BAD INPUTS
# Each check is run on a bad input and must fail with the fault that input carries. A case passes
# only when its check exits non-zero and its report names that fault.
# run_case: report name, expected fault
run_case = status=$$(cat $(REPORTS_DIR)/$(1).status); \
  if [ $$status -ne 0 ] && grep -F -q '$(2)' $(REPORTS_DIR)/$(1).txt; then echo "case $(1): the check fails with '$(2)'"; \
  else echo "case $(1): FAIL: the check did not fail with '$(2)' (exit $$status)"; false; fi
# keep_status: command, report name
keep_status = $(1); echo $$? > $(REPORTS_DIR)/$(2).status

CASE_RUNS := case-flat case-flat-lane case-lanes case-utilization case-scan case-capture-gate case-capture-test-mode case-xprop \
  case-pins case-pin-shapes scan-shift-sdf-case
.PHONY: $(CASE_RUNS)
check-cases: $(CASE_RUNS)

# The element's clock input net inside element 2 gets a thousand times its resistance and capacitance.
$(CASES_DIR)/element_clock_load.spef: $(CHECKS_DIR)/aoa_element/source.txt
	@mkdir -p $(@D)
	awk -v net=core_clk -v factor=1000 \
	  '!id && NF == 2 && $$2 == net && $$1 ~ /^\*[0-9]+$$/ { id = $$1 } \
	   $$1 == "*D_NET" { inside = ($$2 == id) } \
	   /^\*(CONN|CAP|RES|END)/ { section = $$1 } \
	   inside && section == "*CAP" && NF == 3 { $$3 *= factor } \
	   inside && section == "*RES" && NF == 4 { $$4 *= factor } \
	   { print }' $(CHECKS_DIR)/aoa_element/aoa_element_slow.spef > $@
	@! cmp -s $@ $(CHECKS_DIR)/aoa_element/aoa_element_slow.spef

case-flat: $(CASES_DIR)/element_clock_load.spef $(CHECK_EXPORTS)
	@$(call keep_status,$(call check_command,scripts/flat_timing.tcl,case_flat,$(FLAT_ENV) $(FLAT_LIMITS) CHECK_MODE=func FLOW_CORNERS=slow \
	  CHECK_PARASITICS="$(CHECK_PARASITICS) u_element2 $(CASES_DIR)/element_clock_load"),case_flat)
	@$(call run_case,case_flat,core_clk skew)

# One lane pin of the top gets a 1 pF load behind 1.2 kohm.
case-flat-lane: tests/cases/lane_data_load.spef $(CHECK_EXPORTS)
	@$(call keep_status,$(call check_command,scripts/flat_timing.tcl,case_flat_lane,$(FLAT_ENV) $(FLAT_LIMITS) CHECK_MODE=func FLOW_CORNERS=slow \
	  CHECK_PARASITICS="$(CHECK_PARASITICS) aoa_emulator tests/cases/lane_data_load"),case_flat_lane)
	@$(call run_case,case_flat_lane,setup on fwd_clk2)

case-lanes: tests/cases/lane_data_load.spef $(CHECK_EXPORTS)
	@$(call keep_status,$(call check_command,scripts/lane_skew.tcl,case_lanes,$(FLAT_ENV) $(LANE_LIMITS) CHECK_MODE=func FLOW_CORNERS=slow \
	  CHECK_PARASITICS="$(CHECK_PARASITICS) aoa_emulator tests/cases/lane_data_load"),case_lanes)
	@$(call run_case,case_lanes,lane2_data[5])

# Element 3 moved 30 um east in a copy of the top's database.
$(CASES_DIR)/moved_element.odb: $(CHECKS_DIR)/aoa_emulator/database.stamp tests/cases/utilization_moved_element.tcl
	@mkdir -p $(@D)
	BLOCK=aoa_emulator BUILD_DIR=$(CHECKS_DIR) FLOW_CORNERS=slow BLOCK_LEFS= CHECK_DATABASE=$(CHECK_DATABASE_aoa_emulator) \
	  CHECK_CASE_DATABASE=$@ \
	  $(CHECK_PNR) $(CHECK_PNR_LOG) $(CASES_DIR)/moved_element.log tests/cases/utilization_moved_element.tcl > /dev/null

case-utilization: $(CASES_DIR)/moved_element.odb
	@$(call keep_status,$(call check_command,scripts/utilization.tcl,case_utilization,$(UTILIZATION_ENV) BLOCK=aoa_emulator \
	  CHECK_DATABASE=$< CHECK_UTILIZATION_LIMIT=$(UTILIZATION_LIMIT_aoa_emulator)),case_utilization)
	@$(call run_case,case_utilization,channel west of u_element3)

# A small element netlist and its own chain table: chain 0 has a latch that the table lacks, chain 1
# an inverting link, chain 2 passes from the rising to the falling edge of lane_clk without a latch,
# one scan register is on no chain and one clocked register has no scan input. Chain 3 crosses from
# lane_clk to core_clk as planned.
case-scan: tests/cases/scan_element.v tests/cases/scan_element.csv
	@$(call keep_status,$(call check_command,scripts/scan_chains.tcl,case_scan_chains,$(SCAN_ENV) BLOCK=aoa_element CHECK_CLOCK_TREE=0 \
	  CHECK_SOURCES= CHECK_NETLISTS=$< CHECK_SCAN_TABLE=tests/cases/scan_element.csv CHECK_SCAN_LENGTHS=$(REPORTS_DIR)/case_scan_chains.f \
	  CHECK_SCAN_ORDER=$(REPORTS_DIR)/case_scan_chains.order),case_scan_chains)
	@$(call run_case,case_scan_chains,where the table has 3 core_clk rise)
	@$(call run_case,case_scan_chains,chain 1: inverting link from chain1_a into chain1_b)
	@$(call run_case,case_scan_chains,chain 2 steps from a rising edge to a falling edge)
	@$(call run_case,case_scan_chains,1 scan registers are on no chain)
	@$(call run_case,case_scan_chains,1 clocked registers have no scan input)
	@$(call keep_status,$(call simulation_command,$(call check_sim_gate,scan_shift_bench,,scripts/scan_shift_bench.sv $<,$(CHECK_CELL_MODELS),$(REPORTS_DIR)/case_scan_chains.f),case_scan_shift,$(SCAN_LINES)),case_scan_shift)
	@$(call run_case,case_scan_shift,2 of 4 chains lose the pattern)

# Copies of the top's and the partition's netlists for the capture, each run against the chain walk
# of the netlists as built. In the first, one gate that the pattern opens has its GATE pin tied low,
# chosen from the good run's banks; in the second, every gate takes test_mode as its test enable.
CAPTURE_CASE_LEVEL := aoa_emulator
CAPTURE_CASE_NETLISTS = $(foreach netlist,$(SCAN_NETLISTS_$(CAPTURE_CASE_LEVEL)),$(1)/$(notdir $(netlist)))

case-capture-gate: scan-capture-$(CAPTURE_CASE_LEVEL)
	@rm -rf $(CASES_DIR)/tied_gate
	python3 scripts/scan_capture.py tie-gate $(CAPTURE_DIR)/$(CAPTURE_CASE_LEVEL)/banks.txt $(CAPTURE_CASE_LEVEL) $(CASES_DIR)/tied_gate \
	  $(SCAN_NETLISTS_$(CAPTURE_CASE_LEVEL))
	@$(call keep_status,$(call capture_command,$(CAPTURE_CASE_LEVEL),$(call CAPTURE_CASE_NETLISTS,$(CASES_DIR)/tied_gate),$(CASES_DIR)/tied_gate,case_capture_gate),case_capture_gate)
	@$(call run_case,case_capture_gate,registers kept their old value)

case-capture-test-mode: scan-capture-$(CAPTURE_CASE_LEVEL)
	@rm -rf $(CASES_DIR)/test_mode_gates
	python3 scripts/scan_capture.py gates-on-test-mode $(CASES_DIR)/test_mode_gates $(SCAN_NETLISTS_$(CAPTURE_CASE_LEVEL))
	@$(call keep_status,$(call capture_command,$(CAPTURE_CASE_LEVEL),$(call CAPTURE_CASE_NETLISTS,$(CASES_DIR)/test_mode_gates),$(CASES_DIR)/test_mode_gates,case_capture_test_mode),case_capture_test_mode)
	@$(call run_case,case_capture_test_mode,registers took their D input)

# The DDR stage's falling-edge clock register loses its reset, in a copy of the RTL.
$(CASES_DIR)/ddr_output.sv: rtl/element/ddr_output.sv
	@mkdir -p $(@D)
	sed '/clock_fall <= 1.b0;/d' $< > $@
	@! cmp -s $@ $<

case-xprop: $(CASES_DIR)/ddr_output.sv scripts/xprop_bench.sv
	@$(call keep_status,$(call simulation_command,$(call check_sim_rtl,xprop_bench,scripts/xprop_bench.sv \
	  $(filter-out rtl/element/ddr_output.sv,$(XPROP_SOURCES)) $<,$(CHECK_CELL_MODELS)),case_xprop,$(XPROP_LINES)),case_xprop)
	@$(call run_case,case_xprop,fwd_clk0)

# The first two lane pins of lane 0 swapped in a copy of the pin-order file.
$(CASES_DIR)/swapped_pins.csv: $(PIN_ORDER)
	@mkdir -p $(@D)
	awk -F, -v OFS=, 'NR == 2 { first = $$2; $$2 = "lane0_data[1]" } NR == 3 { $$2 = first } { print }' $< > $@
	@! cmp -s $@ $<

case-pins: $(CASES_DIR)/swapped_pins.csv scripts/check_pin_order.py
	@mkdir -p $(REPORTS_DIR)
	@$(call keep_status,python3 scripts/check_pin_order.py $< $(PIN_DEF) > $(REPORTS_DIR)/case_pins.txt,case_pins)
	@$(call run_case,case_pins,the layout has lane0_data[0] where the file has lane0_data[1])

# One pin of the partition, lane_data[3], moved one routing pitch (0.48 um) east in a copy of its
# final DEF.
# The checks never build the DEF: it is read as it stands.
$(CASES_DIR)/moved_pin.def: check-force
	@mkdir -p $(@D)
	@[ -s $(BUILD)/aoa_element/final/aoa_element.def ] || { echo "case pin shapes: FAIL: no $(BUILD)/aoa_element/final/aoa_element.def"; exit 1; }
	awk '/^    - lane_data\[3\] / { pin = 1 } pin && /\+ (PLACED|FIXED) \(/ { $$4 += 480; pin = 0 } { print }' $(BUILD)/aoa_element/final/aoa_element.def > $@
	@! cmp -s $@ $(BUILD)/aoa_element/final/aoa_element.def

case-pin-shapes: $(CASES_DIR)/moved_pin.def scripts/pin_table.py
	@mkdir -p $(REPORTS_DIR)
	@$(call keep_status,python3 scripts/pin_table.py check flow/aoa_element/pin_shapes.csv $< > $(REPORTS_DIR)/case_pin_shapes.txt,case_pin_shapes)
	@$(call run_case,case_pin_shapes,lane_data[3] has Metal)

# ONE PATH
# make report-path PATH_LEVEL=aoa_element PATH_FROM=PIN PATH_TO=PIN [PATH_DELAY=min] [PATH_BUILD=F]
# reports one path of a level's final database at the slow corner, with its extracted parasitics
# and functional constraints; PATH_BUILD points at another build folder, such as a release build's.
PATH_LEVEL ?= aoa_element
PATH_BUILD ?= $(BUILD)
PATH_DELAY ?= max
PATH_FROM ?=
PATH_TO ?=
# The cell library that sign-off reads at the slow corner
PATH_CELL_LIBRARY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: report-path
report-path:
	@[ -n "$(PATH_FROM)" ] && [ -n "$(PATH_TO)" ] || { echo "report path: FAIL: give PATH_FROM and PATH_TO"; exit 1; }
	@[ -s $(PATH_BUILD)/$(PATH_LEVEL)/final/final.odb ] && [ -s $(PATH_BUILD)/$(PATH_LEVEL)/final/final.slow.spef ] || \
	  { echo "report path: FAIL: no final database or slow parasitics under $(PATH_BUILD)/$(PATH_LEVEL)"; exit 1; }
	@PATH_LIBRARIES="$(PATH_CELL_LIBRARY) $(MACRO_LIBS_SLOW)" PATH_DATABASE=$(PATH_BUILD)/$(PATH_LEVEL)/final/final.odb \
	  PATH_PARASITICS=$(PATH_BUILD)/$(PATH_LEVEL)/final/final.slow.spef PATH_SDC=constraints/$(PATH_LEVEL).func.sdc \
	  PATH_FROM='$(PATH_FROM)' PATH_TO='$(PATH_TO)' PATH_DELAY=$(PATH_DELAY) \
	  $(CHECK_PNR) scripts/report_path.tcl
