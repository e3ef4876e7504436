# EARLIER RELEASES
# Each release is named by its commit, since the repository carries no tags:
#   2.0  24eb112  (layouts of e643dc0; the commits after it change documents only)
#   1.1  e7576db  (the partition after ECO 1, the top after ECO 2; its make signoff also rebuilds 1.0)
#   1.0  eaad41a
# make release-build RELEASE_COMMIT=e7576db checks that commit out into build/release-e7576db, from
# this repository's history, and runs that commit's own make signoff there, with its own scripts,
# patches and configurations. Nothing of the current tree takes part. The run's log is
# build/release-COMMIT.log; the target fails if that make signoff fails.
RELEASE_COMMIT ?=
RELEASE_BUILD = $(BUILD)/release-$(RELEASE_COMMIT)

.PHONY: release-build
release-build:
	@test -n "$(RELEASE_COMMIT)" || { echo "release-build: give RELEASE_COMMIT=<commit>"; exit 1; }
	@git cat-file -e $(RELEASE_COMMIT)^{commit} || { echo "release-build: no commit $(RELEASE_COMMIT)"; exit 1; }
	rm -rf $(RELEASE_BUILD)
	git clone --quiet --no-checkout . $(RELEASE_BUILD)
	git -C $(RELEASE_BUILD) -c advice.detachedHead=false checkout --quiet $(RELEASE_COMMIT)
	cd $(RELEASE_BUILD) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) signoff THREADS=$(THREADS) \
	  > $(abspath $(BUILD))/release-$(RELEASE_COMMIT).log 2>&1; \
	status=$$?; tail -n 40 $(abspath $(BUILD))/release-$(RELEASE_COMMIT).log; exit $$status

# DRC PROBE WITH THE KIT'S EXTRA RULES
# At over 10,000 cells a release run checks the top without the kit's extra rules. The probe runs
# sign-off's DRC alone with them, from a copy of the top's configuration that turns them on. It
# reads the layouts as they stand and builds nothing.
DRC_PROBE = $(BUILD)/drc-probe

.PHONY: drc-probe
drc-probe:
	@rm -rf $(DRC_PROBE) && mkdir -p $(DRC_PROBE)
	@sed 's/^extra_rules = false$$/extra_rules = true/' signoff/aoa_emulator.toml > $(DRC_PROBE)/aoa_emulator.toml
	@[ $$(grep -c '^extra_rules = true$$' $(DRC_PROBE)/aoa_emulator.toml) -eq 1 ] || \
	  { echo "drc probe: FAIL: the copy of signoff/aoa_emulator.toml does not turn the extra rules on"; exit 1; }
	signoff run $(DRC_PROBE)/aoa_emulator.toml --only drc --out $(DRC_PROBE)/run > $(DRC_PROBE)/run.log 2>&1; \
	  status=$$?; cat $(DRC_PROBE)/run.log; exit $$status
