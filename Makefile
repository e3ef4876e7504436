include tools/tools.mk

BUILD := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LEVELS := aoa_element aoa_emulator

.PHONY: all synth floorplan place cts grt route spares final views equivalence FORCE $(LEVELS)

all: place

.SECONDEXPANSION:

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
grt: $(foreach level,$(LEVELS),grt-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
spares: $(foreach level,$(LEVELS),spares-$(level))
final: $(foreach level,$(LEVELS),final-$(level))
views: $$(ELEMENT_VIEWS)

$(LEVELS): %: place-%
synth-%: $(BUILD)/$$*/synth/$$*.v ;
floorplan-%: $(BUILD)/%/floorplan.odb ;
place-%: $(BUILD)/%/place.odb ;
cts-%: $(BUILD)/%/cts.odb ;
grt-%: $(BUILD)/%/grt.odb ;
route-%: $(BUILD)/%/route.odb ;
spares-%: $(BUILD)/%/spares.odb ;
final-%: $(BUILD)/%/final/final.odb ;
equivalence: $(BUILD)/aoa_element/equivalence/report.json

# SOURCES
SOURCES_aoa_element ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/element/*.sv)
SOURCES_aoa_emulator ?= $(SOURCES_aoa_element) $(wildcard rtl/top/*.sv)
BLACKBOXES_aoa_emulator := aoa_element

# LIBRARIES
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LEFS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
MACRO_LIBS_SLOW := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# PARTITION VIEWS AT THE TOP
ELEMENT_VIEW_DIR := $(BUILD)/aoa_element/views
ELEMENT_VIEWS := $(ELEMENT_VIEW_DIR)/aoa_element.lef $(foreach corner,slow typ fast,$(ELEMENT_VIEW_DIR)/aoa_element_$(corner).lib)
BLOCK_LEFS_aoa_emulator := $(ELEMENT_VIEW_DIR)/aoa_element.lef
BLOCK_LIBS_SLOW_aoa_emulator := $(ELEMENT_VIEW_DIR)/aoa_element_slow.lib
BLOCK_LIBS_FAST_aoa_emulator := $(ELEMENT_VIEW_DIR)/aoa_element_fast.lib
VIEWS_aoa_emulator := $(ELEMENT_VIEWS)

# CONTENT STAMPS
# A stage runs again when the content of its inputs or its settings changes, whatever the dates say:
# the stamp is rewritten only when the hashes differ.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

PNR_ENV = BLOCK=$* FLOW_CORNERS="slow fast" BUILD_DIR=$(BUILD)/$* FLOW_HOOKS=$(PNR_HOOKS) \
  BLOCK_LEFS="$(BLOCK_LEFS_$*)" BLOCK_LIBS_SLOW="$(BLOCK_LIBS_SLOW_$*)" BLOCK_LIBS_FAST="$(BLOCK_LIBS_FAST_$*)"
FLOW_COMMON := $(wildcard flow/common/*.tcl) $(PNR_HOOKS) tools/tools.mk

# SYNTHESIS
$(BUILD)/%/synth.inputs: FORCE
	$(call stamp,$(SOURCES_$*) constraints/$*.func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(BLACKBOXES_$*))

define synth_rule
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.inputs
	@rm -rf $(BUILD)/$(1)/synth && mkdir -p $(BUILD)/$(1)/synth
	SYNTH_TOP=$(1) SYNTH_SOURCES="$$(SOURCES_$(1))" SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_NETLIST=$$@ SYNTH_THREADS=$$(THREADS) DONT_USE="$$(SYNTH_DONT_USE)" \
	TECH_LEF=$$(TECH_LEF) CELL_LEF=$$(CELL_LEF) MACRO_LEFS="$$(MACRO_LEFS)" \
	CELL_LIB_SLOW=$$(CELL_LIB_SLOW) MACRO_LIBS_SLOW="$$(MACRO_LIBS_SLOW)" \
	$$(SYNTH) $$(SYNTH_SCRIPT) > $(BUILD)/$(1)/synth.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

# FLOORPLAN
# The partition's pins come from its pin table.
FLOORPLAN_INPUTS_aoa_element := flow/aoa_element/pin_shapes.csv

$(BUILD)/%/floorplan.inputs: $(BUILD)/$$*/synth/$$*.v $$(VIEWS_$$*) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON) $(wildcard flow/$*/setup.tcl flow/$*/floorplan.tcl flow/$*/pdn.tcl) \
	  $(FLOORPLAN_INPUTS_$*) constraints/$*.func.sdc,)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.inputs
	$(PNR_ENV) $(PNR) $(PNR_LOG) $(BUILD)/$*/floorplan.log flow/$*/floorplan.tcl > /dev/null

# PLACEMENT
$(BUILD)/%/place.inputs: $(BUILD)/%/floorplan.odb FORCE
	$(call stamp,$< $(VIEWS_$*) $(FLOW_COMMON) flow/$*/setup.tcl flow/$*/place.tcl constraints/$*.func.sdc,)

$(BUILD)/%/place.odb: $(BUILD)/%/place.inputs
	$(PNR_ENV) $(PNR) $(PNR_LOG) $(BUILD)/$*/place.log flow/$*/place.tcl > /dev/null

# CLOCK TREE
$(BUILD)/%/cts.inputs: $(BUILD)/%/place.odb FORCE
	$(call stamp,$< $(VIEWS_$*) $(FLOW_COMMON) flow/$*/setup.tcl flow/$*/clock.tcl constraints/$*.func.sdc,)

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.inputs
	$(PNR_ENV) $(PNR) $(PNR_LOG) $(BUILD)/$*/cts.log flow/$*/clock.tcl > /dev/null

# GLOBAL ROUTE
$(BUILD)/%/grt.inputs: $(BUILD)/%/cts.odb FORCE
	$(call stamp,$< $(VIEWS_$*) $(FLOW_COMMON) flow/$*/setup.tcl flow/common/global_route.tcl constraints/$*.func.sdc,)

$(BUILD)/%/grt.odb: $(BUILD)/%/grt.inputs
	$(PNR_ENV) $(PNR) $(PNR_LOG) $(BUILD)/$*/grt.log flow/common/global_route.tcl > /dev/null

# DETAILED ROUTE
$(BUILD)/%/route.inputs: $(BUILD)/%/grt.odb FORCE
	$(call stamp,$< $(VIEWS_$*) $(FLOW_COMMON) flow/$*/setup.tcl flow/common/detailed_route.tcl constraints/$*.func.sdc,)

$(BUILD)/%/route.odb: $(BUILD)/%/route.inputs
	$(PNR_ENV) $(PNR) $(PNR_LOG) $(BUILD)/$*/route.log flow/common/detailed_route.tcl > /dev/null

# SPARE CELLS
$(BUILD)/%/spares.inputs: $(BUILD)/%/route.odb FORCE
	$(call stamp,$< $(VIEWS_$*) $(FLOW_COMMON) flow/$*/setup.tcl flow/$*/spares.tcl constraints/$*.func.sdc,)

$(BUILD)/%/spares.odb: $(BUILD)/%/spares.inputs
	$(PNR_ENV) $(PNR) $(PNR_LOG) $(BUILD)/$*/spares.log flow/common/spares.tcl > /dev/null

# FINAL DATABASE AND GDS
# Fill, the final DEF and database, then the cells' and macros' layouts merged into the GDS.
GDS_aoa_element := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)
GDS_aoa_emulator := $(GDS_aoa_element) $(BUILD)/aoa_element/final/aoa_element.gds
PLATFORM_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
GDS_MERGE = klayout -zz -r flow/common/merge_gds.py

$(BUILD)/%/final.inputs: $(BUILD)/%/spares.odb FORCE
	$(call stamp,$< $(VIEWS_$*) $(FLOW_COMMON) flow/$*/setup.tcl flow/common/final.tcl flow/common/merge_gds.py,)

$(BUILD)/%/final/final.odb: $(BUILD)/%/final.inputs $$(filter $(BUILD)/%,$$(GDS_$$*))
	@mkdir -p $(@D)
	$(PNR_ENV) $(PNR) $(PNR_LOG) $(BUILD)/$*/final.log flow/common/final.tcl > /dev/null
	$(GDS_MERGE) -rd top=$* -rd def_file=$(@D)/$*.def -rd out=$(@D)/$*.gds -rd layer_map=$(LAYER_MAP) \
	  -rd lefs="$(PLATFORM_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$*)" -rd layouts="$(GDS_$*)" > $(BUILD)/$*/gds.log 2>&1

$(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).gds $(BUILD)/$(level)/final/$(level).def): %: $$(@D)/final.odb ;

# EQUIVALENCE
CLOCKS_aoa_element := core_clk lane_clk

$(BUILD)/aoa_element/equivalence.inputs: $(BUILD)/aoa_element/place.odb FORCE
	$(call stamp,$< $(SOURCES_aoa_element) flow/common/equivalence.tcl $(EQUIVALENCE_JOB) tools/tools.mk tools/equivalence.mk,$(CLOCKS_aoa_element))

include tools/equivalence.mk

# PARTITION VIEWS
# Each corner's timing view comes from a session with that corner alone, so that the fast view keeps
# its own clock-to-output delays.
$(BUILD)/aoa_element/views.inputs: $(BUILD)/aoa_element/final/final.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/aoa_element/setup.tcl flow/common/views.tcl constraints/aoa_element.func.sdc,)

$(ELEMENT_VIEW_DIR)/aoa_element_%.lib: $(BUILD)/aoa_element/views.inputs
	@mkdir -p $(ELEMENT_VIEW_DIR)
	BLOCK=aoa_element BUILD_DIR=$(BUILD)/aoa_element FLOW_CORNERS=$* FLOW_HOOKS=$(PNR_HOOKS) BLOCK_LEFS= \
	  $(PNR) $(PNR_LOG) $(ELEMENT_VIEW_DIR)/$*.log flow/common/views.tcl > /dev/null

$(ELEMENT_VIEW_DIR)/aoa_element.lef: $(ELEMENT_VIEW_DIR)/aoa_element_slow.lib ;

# HAND-OFF VIEWS
# The top's views are written like the partition's, one corner a session, with the partition's
# views of the same corner. The partition's LEF and Liberty go along, since the top's netlist
# instantiates it.
HANDOFF := $(BUILD)/handoff
TOP_VIEW_DIR := $(BUILD)/aoa_emulator/views
TOP_FINAL := $(BUILD)/aoa_emulator/final
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
HANDOFF_FILES := $(addprefix $(HANDOFF)/,aoa_emulator.gds aoa_emulator.lef aoa_emulator.v aoa_element.lef \
  $(foreach corner,$(HANDOFF_CORNERS),aoa_emulator_$(corner).lib aoa_emulator_$(corner).spef aoa_element_$(corner).lib \
    $(foreach mode,$(HANDOFF_MODES),aoa_emulator.$(mode).$(corner).sdc)))
top_corner_env = BLOCK=aoa_emulator BUILD_DIR=$(BUILD)/aoa_emulator FLOW_CORNERS=$(1) FLOW_HOOKS=$(PNR_HOOKS) \
  BLOCK_LEFS=$(ELEMENT_VIEW_DIR)/aoa_element.lef BLOCK_LIBS_$(shell echo $(1) | tr a-z A-Z)=$(ELEMENT_VIEW_DIR)/aoa_element_$(1).lib

.PHONY: handoff handoff-read signoff
handoff: $(HANDOFF_FILES)

$(TOP_VIEW_DIR)/aoa_emulator_%.lib: $(TOP_FINAL)/final.odb $(ELEMENT_VIEWS)
	@mkdir -p $(TOP_VIEW_DIR)
	$(call top_corner_env,$*) $(PNR) $(PNR_LOG) $(TOP_VIEW_DIR)/$*.log flow/common/views.tcl > /dev/null

$(TOP_VIEW_DIR)/aoa_emulator.lef: $(TOP_VIEW_DIR)/aoa_emulator_slow.lib ;

# The kit's extraction rules hold one process corner, so the three files differ only in the
# session's corner; the delays of each corner come from its Liberty.
$(TOP_VIEW_DIR)/aoa_emulator_%.spef: $(TOP_FINAL)/final.odb $(ELEMENT_VIEWS)
	@mkdir -p $(TOP_VIEW_DIR)
	$(call top_corner_env,$*) SPEF_OUT=$@ $(PNR) $(PNR_LOG) $(TOP_VIEW_DIR)/spef_$*.log flow/common/parasitics.tcl > /dev/null

# Port budgets follow the clock tree's latency, which differs by more than a nanosecond from the
# slow to the fast corner, so each mode has one SDC per corner. The check keeps paths of this
# machine and sourced helpers out of them.
portable_sdc = test -s $(1) && { grep -n -E '(/opt|/work|/var|/tmp|/home|/usr)/|^[[:space:]]*source[[:space:]]|-reference_pin' $(1); test $$? -eq 1; } \
  && { grep -n -F '$(PDK_ROOT)' $(1); test $$? -eq 1; }

$(HANDOFF)/aoa_emulator.%.sdc: $(TOP_FINAL)/final.odb $(ELEMENT_VIEWS) scripts/handoff_sdc.tcl \
  constraints/aoa_emulator.$$(basename $$*).sdc
	@mkdir -p $(@D) $(TOP_VIEW_DIR)
	$(call top_corner_env,$(subst .,,$(suffix $*))) HANDOFF_MODE=$(basename $*) SDC_OUT=$@.new \
	  $(PNR) $(PNR_LOG) $(TOP_VIEW_DIR)/sdc.$*.log scripts/handoff_sdc.tcl > /dev/null
	$(call portable_sdc,$@.new)
	mv $@.new $@

$(HANDOFF)/aoa_emulator_%: $(TOP_VIEW_DIR)/aoa_emulator_%
	@mkdir -p $(@D) && cp $< $@
$(HANDOFF)/aoa_emulator.lef: $(TOP_VIEW_DIR)/aoa_emulator.lef
	@mkdir -p $(@D) && cp $< $@
$(HANDOFF)/aoa_emulator.%: $(TOP_FINAL)/final.odb
	@mkdir -p $(@D) && cp $(TOP_FINAL)/aoa_emulator.$* $@
$(HANDOFF)/aoa_element%: $(ELEMENT_VIEW_DIR)/aoa_element%
	@mkdir -p $(@D) && cp $< $@

# HAND-OFF READ
# A fresh session per mode and corner reads the kit and the hand-off files alone, as a chip team
# would. Every object that the SDC or the SPEF names must match the netlist.
HANDOFF_READ := $(BUILD)/handoff_read
UNMATCHED_MESSAGES := not found|no such|unmatched|cannot find|can.t find|does not exist|names otherwise|unknown (cell|pin|port|net|instance|clock)

handoff-read: $(HANDOFF_FILES) scripts/handoff_read.tcl
	@rm -rf $(HANDOFF_READ) && mkdir -p $(HANDOFF_READ)
	@status=0; unmatched=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  run=$(HANDOFF_READ)/$$mode.$$corner; \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_RESULT=$$run.txt \
	    $(PNR) $(PNR_LOG) $$run.log scripts/handoff_read.tcl > /dev/null || { echo "$$run: session failed"; status=1; }; \
	  messages=$$(grep -c -i -E '$(UNMATCHED_MESSAGES)' $$run.log); \
	  parasitics=$$(sed -n 's/^unannotated //p' $$run.txt 2> /dev/null); \
	  case "$$messages" in ''|*[!0-9]*) echo "$$run: no message count"; status=1; messages=0;; esac; \
	  case "$$parasitics" in ''|*[!0-9]*) echo "$$run: no annotation count"; status=1; parasitics=0;; esac; \
	  unmatched=$$((unmatched + messages + parasitics)); \
	done; done; \
	{ echo "Generated by make handoff-read from $(TOP_FINAL)/final.odb with the partition views of $(BUILD)/aoa_element/final/final.odb"; \
	  printf '%-6s %-6s %-10s %10s %10s %10s %10s\n' mode corner clock setup_wns setup_tns hold_wns hold_tns; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    grep -v '^unannotated' $(HANDOFF_READ)/$$mode.$$corner.txt 2> /dev/null; \
	  done; done; \
	  echo "Unmatched objects: $$unmatched in $(words $(HANDOFF_MODES)) modes x $(words $(HANDOFF_CORNERS)) corners (not-found messages and unannotated drivers)"; \
	} > $(HANDOFF_READ)/report.txt; \
	cat $(HANDOFF_READ)/report.txt; \
	test $$status -eq 0 && test $$unmatched -eq 0

# The case renames one net of the slow SPEF, spare_c0_low_0, in a copy of the hand-off files; the
# read must then count it unmatched.
HANDOFF_CASE := $(BUILD)/handoff_case

.PHONY: handoff-read-case
handoff-read-case: $(HANDOFF_FILES) scripts/handoff_read.tcl
	@rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE) && cp $(HANDOFF_FILES) $(HANDOFF_CASE)/
	@sed -i 's/^\(\*[0-9]* \)spare_c0_low_0$$/\1spare_c0_low_0_renamed/' $(HANDOFF_CASE)/aoa_emulator_slow.spef
	@! cmp -s $(HANDOFF_CASE)/aoa_emulator_slow.spef $(HANDOFF)/aoa_emulator_slow.spef
	@HANDOFF_DIR=$(HANDOFF_CASE) HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_RESULT=$(HANDOFF_CASE)/result.txt \
	  $(PNR) $(PNR_LOG) $(HANDOFF_CASE)/read.log scripts/handoff_read.tcl > /dev/null
	@parasitics=$$(sed -n 's/^unannotated //p' $(HANDOFF_CASE)/result.txt); \
	messages=$$(grep -c -i -E '$(UNMATCHED_MESSAGES)' $(HANDOFF_CASE)/read.log); \
	if [ -n "$$parasitics" ] && [ $$((parasitics + messages)) -ge 1 ]; then \
	  echo "case handoff-read: $$messages message and $$parasitics driver unmatched with one SPEF net renamed"; \
	else echo "case handoff-read: FAIL: the renamed net was not seen"; exit 1; fi

# LAYOUT PICTURE
# The routed top for the README with the partition's own final DEF drawn in each of its four
# places, and the partition alone.
.PHONY: picture partition-picture
picture: $(BUILD)/aoa_emulator/final/aoa_emulator.def $(BUILD)/aoa_element/final/aoa_element.def
	$(PYTHON_EXE) scripts/layout_picture.py $< doc/layout.png --lef $(ELEMENT_VIEW_DIR)/aoa_element.lef \
	  --partition $(word 2,$^)

partition-picture: $(BUILD)/aoa_element/final/aoa_element.def
	$(PYTHON_EXE) scripts/layout_picture.py $< doc/partition.png --width 600

# LANE PIN CELL STUDY
# The lane window left at the top by each choice of DDR register, gate, pin driver and top pin
# buffer, from the kit's Liberty at the slow and fast corners (runs/04-lane-window.rst).
LANE_STUDY := $(BUILD)/lane_cells
.PHONY: lane-cells
lane-cells: $(LANE_STUDY)/report.txt

$(LANE_STUDY)/report.txt: scripts/lane_cells.py scripts/lane_cells.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/lane_cells.py netlist $(@D)
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  STUDY_CORNER=$$corner STUDY_DIR=$(@D) $(PNR) $(PNR_LOG) $(@D)/$$corner.log scripts/lane_cells.tcl > /dev/null || exit 1; \
	done
	python3 scripts/lane_cells.py report $(@D) > $@.new && mv $@.new $@

# SIGN-OFF
# Both levels from their sources to GDS with the hand-off, the sign-off command on each level, then
# the project's own checks. Each part runs even when an earlier one fails, and the target fails if
# any did. The two makes stand on lines of their own, since make -n runs every line that calls make.
SIGNOFF_FAILED := $(BUILD)/signoff.failed

signoff:
	@mkdir -p $(BUILD) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) final-aoa_element final-aoa_emulator handoff || touch $(SIGNOFF_FAILED)
	for level in $(LEVELS); do signoff run signoff/$$level.toml || touch $(SIGNOFF_FAILED); done
	$(MAKE) -k checks || touch $(SIGNOFF_FAILED)
	@test ! -e $(SIGNOFF_FAILED) || { echo "signoff: a part failed, see above"; exit 1; }

.SECONDARY:

-include checks.mk
-include ci.mk
include tests.mk
include release.mk
include trace.mk
include probes.mk
include power.mk
include area.mk
