comma := ,

# CONTINUOUS INTEGRATION
# Each step leaves a .pass or .fail file and its log under build/ci, so that one failing step does
# not hide the others; the summary fails if any step failed or left no result.
CI := $(BUILD)/ci
CI_STEPS := top-function element-function element-place equivalence floorplan-check element-early top-early

.PHONY: ci ci-summary $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI) && mkdir -p $(CI)
	@$(MAKE) --no-print-directory -k -j 4 $(addprefix ci-,$(CI_STEPS)) || true
	@$(MAKE) --no-print-directory ci-summary

define ci_step
	@echo "ci: $(1) started"
	@if $(2) > $(CI)/$(1).log 2>&1; then touch $(CI)/$(1).pass; echo "ci: $(1) passed"; \
	else touch $(CI)/$(1).fail; echo "ci: $(1) FAILED"; tail -n 25 $(CI)/$(1).log; fi
endef

ci-top-function:
	$(call ci_step,top-function,signoff run signoff/aoa_emulator.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI)/top-function)

ci-element-function:
	$(call ci_step,element-function,signoff run signoff/aoa_element.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI)/element-function)

ci-element-place:
	$(call ci_step,element-place,$(MAKE) --no-print-directory place-aoa_element synth-aoa_emulator)

ci-equivalence: ci-element-place
	$(call ci_step,equivalence,$(MAKE) --no-print-directory equivalence)

ci-floorplan-check: ci-element-place
	$(call ci_step,floorplan-check,python3 scripts/check_floorplan.py $(BUILD)/aoa_element/place.def --block aoa_element)

ci-element-early: ci-element-place
	$(call ci_step,element-early,signoff run signoff/aoa_element.toml --early $(BUILD)/aoa_element/place.def --out $(CI)/element-early)

ci-top-early: ci-element-place
	$(call ci_step,top-early,signoff run signoff/aoa_emulator.toml --early $(BUILD)/aoa_emulator/synth/aoa_emulator.v --out $(CI)/top-early)

ci-summary:
	@passed=$$(ls $(CI)/*.pass 2>/dev/null | wc -l); failed=$$(( $(words $(CI_STEPS)) - passed )); \
	for step in $(CI_STEPS); do test -e $(CI)/$$step.pass && echo "PASS $$step" || echo "FAIL $$step"; done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
