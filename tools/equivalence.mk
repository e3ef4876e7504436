# EQUIVALENCE
# The placed, scan-stitched netlist against the RTL, in the folder's real path with the inputs one
# folder below, as the checker asks.
EQUIVALENCE_LIBS = $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)

$(BUILD)/aoa_element/equivalence/report.json: $(BUILD)/aoa_element/equivalence.inputs
	@rm -rf $(@D) && mkdir -p $(@D)/inputs
	BLOCK=aoa_element BUILD_DIR=$(BUILD)/aoa_element FLOW_CORNERS=slow BLOCK_LEFS= EQUIVALENCE_NETLIST=$(@D)/inputs/netlist.v \
	  $(PNR) $(PNR_LOG) $(@D)/netlist.log flow/common/equivalence.tcl > /dev/null
	$(EQCHECK_REFERENCE) --top aoa_element $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(@D)/inputs/reference.v $(SOURCES_aoa_element) > $(@D)/reference.log 2>&1
	cp -r $(BUILD)/aoa_element/synth/stages $(@D)/inputs/stages
	sed -e 's|@TOP@|aoa_element|' -e "s|@LIBERTY@|$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)',)|" -e 's|,]|]|' \
	  -e "s|@CLOCKS@|$(foreach clock,$(CLOCKS_aoa_element),'$(clock)',)|" -e 's|,]|]|' -e 's|@THREADS@|$(THREADS)|' \
	  $(EQUIVALENCE_JOB) > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1
