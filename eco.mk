# ECOS ON RELEASE 1.0
# Release 1.0's databases stay as the rules above build them. Each ECO is a script on the database
# that it starts from, in a folder of its own under the level's build folder:
#   eco1  spare cells at both levels, from 1.0's routed databases
#   eco2  the frame-count and revision change, metal-only, on eco1's top
ECO_FLOW := $(FLOW_COMMON) flow/common/final.tcl flow/common/merge_gds.py

# eco_env: level, ECO folder, partition view folder (empty for the partition)
eco_env = BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1)/$(2) FLOW_CORNERS="slow fast" FLOW_HOOKS=$(PNR_HOOKS) \
  BLOCK_LEFS="$(if $(3),$(3)/aoa_element.lef)" BLOCK_LIBS_SLOW="$(if $(3),$(3)/aoa_element_slow.lib)" \
  BLOCK_LIBS_FAST="$(if $(3),$(3)/aoa_element_fast.lib)"

# ECO 1: SPARE CELLS
ECO1_ELEMENT := $(BUILD)/aoa_element/eco1
ECO1_TOP := $(BUILD)/aoa_emulator/eco1
ECO1_VIEW_DIR := $(ECO1_ELEMENT)/views
ECO1_VIEWS := $(ECO1_VIEW_DIR)/aoa_element.lef $(foreach corner,slow typ fast,$(ECO1_VIEW_DIR)/aoa_element_$(corner).lib)
ECO1_VIEWS_aoa_element :=
ECO1_VIEWS_aoa_emulator := $(ECO1_VIEWS)
ECO1_VIEW_DIR_aoa_emulator := $(ECO1_VIEW_DIR)
GDS_ECO1_aoa_element := $(GDS_aoa_element)
GDS_ECO1_aoa_emulator := $(GDS_aoa_element) $(ECO1_ELEMENT)/final/aoa_element.gds

.PHONY: eco1
eco1: eco1-aoa_element eco1-aoa_emulator
eco1-%: $(BUILD)/%/eco1/final/final.odb ;

$(BUILD)/%/eco1/route.inputs: $(BUILD)/%/final/final.odb $$(ECO1_VIEWS_$$*) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_FLOW) flow/$*/setup.tcl flow/eco/spares.tcl flow/eco/cluster.tcl flow/$*/spares.tcl \
	  constraints/$*.func.sdc,)

$(BUILD)/%/eco1/route.odb: $(BUILD)/%/eco1/route.inputs
	$(call eco_env,$*,eco1,$(ECO1_VIEW_DIR_$*)) ECO_START=$(BUILD)/$*/final/final.odb \
	  $(PNR) $(PNR_LOG) $(BUILD)/$*/eco1/eco.log flow/eco/spares.tcl > /dev/null

$(BUILD)/%/eco1/final/final.odb: $(BUILD)/%/eco1/route.odb $$(filter $(BUILD)/%,$$(GDS_ECO1_$$*))
	@mkdir -p $(@D)
	$(call eco_env,$*,eco1,$(ECO1_VIEW_DIR_$*)) $(PNR) $(PNR_LOG) $(BUILD)/$*/eco1/final.log flow/common/final.tcl > /dev/null
	$(GDS_MERGE) -rd top=$* -rd def_file=$(@D)/$*.def -rd out=$(@D)/$*.gds -rd layer_map=$(LAYER_MAP) \
	  -rd lefs="$(PLATFORM_LEFS) $(MACRO_LEFS) $(if $(ECO1_VIEW_DIR_$*),$(ECO1_VIEW_DIR)/aoa_element.lef)" \
	  -rd layouts="$(GDS_ECO1_$*)" > $(BUILD)/$*/eco1/gds.log 2>&1

$(foreach level,$(LEVELS),$(BUILD)/$(level)/eco1/final/$(level).gds $(BUILD)/$(level)/eco1/final/$(level).def): %: $$(@D)/final.odb ;

# The partition's views after ECO 1, one corner a session as for 1.0.
$(ECO1_VIEW_DIR)/aoa_element_%.lib: $(ECO1_ELEMENT)/final/final.odb
	@mkdir -p $(ECO1_VIEW_DIR)
	BLOCK=aoa_element BUILD_DIR=$(ECO1_ELEMENT) FLOW_CORNERS=$* FLOW_HOOKS=$(PNR_HOOKS) BLOCK_LEFS= \
	  $(PNR) $(PNR_LOG) $(ECO1_VIEW_DIR)/$*.log flow/common/views.tcl > /dev/null

$(ECO1_VIEW_DIR)/aoa_element.lef: $(ECO1_VIEW_DIR)/aoa_element_slow.lib ;

# ECO 2: FRAME COUNT RESTART AND REVISION, METAL-ONLY
# The patched RTL, model and bench are a copy of the sources with eco/eco2's patches applied; the
# copy's synthesis gives the netlist that the patched layout must equal.
ECO2 := $(BUILD)/aoa_emulator/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(wildcard eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/bench.patch)
ECO2_SOURCES := $(patsubst %,$(ECO2_SRC)/%,$(SOURCES_aoa_emulator))

.PHONY: eco2 eco2-sources
eco2: $(ECO2)/final/final.odb
eco2-sources: $(ECO2_SRC)/patched

$(ECO2_SRC)/patched.inputs: FORCE
	$(call stamp,$(SOURCES_aoa_emulator) $(wildcard model/*.sv tb/*.sv tb/models/*.sv) $(ECO2_PATCHES),)

$(ECO2_SRC)/patched: $(ECO2_SRC)/patched.inputs
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tb
	cp -r rtl model tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

$(ECO2_SOURCES): $(ECO2_SRC)/patched ;

$(ECO2)/synth.inputs: $(ECO2_SRC)/patched FORCE
	$(call stamp,$(ECO2_SOURCES) constraints/aoa_emulator.func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(BLACKBOXES_aoa_emulator))

$(ECO2)/synth/aoa_emulator.v: $(ECO2)/synth.inputs
	@rm -rf $(ECO2)/synth && mkdir -p $(ECO2)/synth
	SYNTH_TOP=aoa_emulator SYNTH_SOURCES="$(ECO2_SOURCES)" SYNTH_BLACKBOXES="$(BLACKBOXES_aoa_emulator)" \
	SYNTH_SDC=constraints/aoa_emulator.func.sdc SYNTH_OUT=$(ECO2)/synth SYNTH_NETLIST=$@ SYNTH_THREADS=$(THREADS) \
	DONT_USE="$(SYNTH_DONT_USE)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	CELL_LIB_SLOW=$(CELL_LIB_SLOW) MACRO_LIBS_SLOW="$(MACRO_LIBS_SLOW)" \
	$(SYNTH) $(SYNTH_SCRIPT) > $(ECO2)/synth.log 2>&1

$(ECO2)/route.inputs: $(ECO1_TOP)/final/final.odb $(ECO1_VIEWS) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_FLOW) flow/aoa_emulator/setup.tcl flow/aoa_emulator/spares.tcl \
	  flow/eco/patch.tcl flow/eco/cluster.tcl eco/eco2/gates.txt constraints/aoa_emulator.func.sdc,)

$(ECO2)/route.odb: $(ECO2)/route.inputs $(ECO2)/synth/aoa_emulator.v
	$(call eco_env,aoa_emulator,eco2,$(ECO1_VIEW_DIR)) ECO_START=$(ECO1_TOP)/final/final.odb ECO_PATCH=eco/eco2/gates.txt \
	  $(PNR) $(PNR_LOG) $(ECO2)/eco.log flow/eco/patch.tcl > /dev/null

$(ECO2)/final/final.odb: $(ECO2)/route.odb $(ECO1_ELEMENT)/final/aoa_element.gds
	@mkdir -p $(@D)
	$(call eco_env,aoa_emulator,eco2,$(ECO1_VIEW_DIR)) $(PNR) $(PNR_LOG) $(ECO2)/final.log flow/common/final.tcl > /dev/null
	$(GDS_MERGE) -rd top=aoa_emulator -rd def_file=$(@D)/aoa_emulator.def -rd out=$(@D)/aoa_emulator.gds \
	  -rd layer_map=$(LAYER_MAP) -rd lefs="$(PLATFORM_LEFS) $(MACRO_LEFS) $(ECO1_VIEW_DIR)/aoa_element.lef" \
	  -rd layouts="$(GDS_ECO1_aoa_emulator)" > $(ECO2)/gds.log 2>&1

$(ECO2)/final/aoa_emulator.gds $(ECO2)/final/aoa_emulator.def: $(ECO2)/final/final.odb ;

# MASKS CHANGED BY ECO 2
# Each layer of ECO 2's GDS against ECO 1's: a metal-only change leaves Activ to Cont as they are.
# The case compares ECO 1 with release 1.0, where the spares change the base layers, and must say
# so.
LAYER_NAMES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
BASE_LAYERS := Activ.drawing GatPoly.drawing Cont.drawing NWell.drawing pSD.drawing
mask_report = $(PYTHON_EXE) scripts/mask_changes.py $(1) $(2) --top aoa_emulator --layers $(LAYER_NAMES) > $(3) \
  && cat $(3) && grep -q '^layers changed: ' $(3)

.PHONY: mask-report mask-report-case
mask-report: $(ECO1_TOP)/final/aoa_emulator.gds $(ECO2)/final/aoa_emulator.gds scripts/mask_changes.py
	@$(call mask_report,$(word 1,$^),$(word 2,$^),$(ECO2)/masks.txt)
	@for layer in $(BASE_LAYERS); do grep -q "^$$layer .* same$$" $(ECO2)/masks.txt || \
	  { echo "mask-report: FAIL: $$layer is not the same, so the change is not metal-only"; exit 1; }; done
	@echo "mask-report: PASS: the base layers are unchanged"

mask-report-case: $(BUILD)/aoa_emulator/final/aoa_emulator.gds $(ECO1_TOP)/final/aoa_emulator.gds scripts/mask_changes.py
	@$(call mask_report,$(word 1,$^),$(word 2,$^),$(ECO1_TOP)/masks.txt)
	@if grep -q "^Activ.drawing .* changed$$" $(ECO1_TOP)/masks.txt; then \
	  echo "case mask-report: ECO 1 against 1.0 shows Activ.drawing changed"; \
	else echo "case mask-report: FAIL: the spares' base layers were not seen"; exit 1; fi
