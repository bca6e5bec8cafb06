# Further draws of sign-off's DRC windows, and the share of each die that the draws cover

DRC_BUILD := build/drc
DRC_RECORDS := $(DRC_BUILD)/records
DRC_CORES ?= 4
DRC_MIN_SHARE ?= 95
DRC_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_COVERAGE := scripts/drc/coverage.py

# Seeds drawn so far at each level; the default draw of the whole sign-off counts too
DRC_SEEDS_tsf_slice ?= 1 2 3 4 5 6 7 8 9 10 11 12 13
DRC_SEEDS_tsf_fabric ?= 1 2 3 4 5 6 7 8 9 10 11 12 13
DRC_SEEDS_tsf_top ?= 1 2 3 4 5 6 7 8 9
DRC_SEEDS_tsf_slice-respin ?= 1
DRC_SEEDS_tsf_top-respin ?= 1

# The window files take gigabytes at the top, so only the record of each draw is kept.
# $(call drc_level,NAME,CONFIG)
define drc_level
$(DRC_RECORDS)/$(1)-s%.json:
	@mkdir -p $$(@D)
	signoff run $(2) --only drc --seed $$* -j $(DRC_CORES) --out $(DRC_BUILD)/$(1)-s$$* > $(DRC_BUILD)/$(1)-s$$*.log 2>&1 \
	  || { tail -20 $(DRC_BUILD)/$(1)-s$$*.log; exit 1; }
	$(DRC_PYTHON) $(DRC_COVERAGE) collect $(DRC_BUILD)/$(1)-s$$* --seed $$* --output $$@
	rm -f $(DRC_BUILD)/$(1)-s$$*/drc/window*.gds

$(DRC_RECORDS)/$(1)-default.json: build/signoff/$(1)/report.json
	@mkdir -p $$(@D)
	$(DRC_PYTHON) $(DRC_COVERAGE) collect build/signoff/$(1) --seed default --output $$@

.PHONY: drc-coverage-$(1)
drc-coverage-$(1): $(DRC_RECORDS)/$(1)-default.json $(foreach seed,$(DRC_SEEDS_$(1)),$(DRC_RECORDS)/$(1)-s$(seed).json)
	$(DRC_PYTHON) $(DRC_COVERAGE) sum --min-share $(DRC_MIN_SHARE) $$^
endef

$(eval $(call drc_level,tsf_slice,signoff/tsf_slice.toml))
$(eval $(call drc_level,tsf_fabric,signoff/tsf_fabric.toml))
$(eval $(call drc_level,tsf_top,signoff/tsf_top.toml))
$(eval $(call drc_level,tsf_slice-respin,signoff/respin/tsf_slice.toml))
$(eval $(call drc_level,tsf_top-respin,signoff/respin/tsf_top.toml))

# Bad input: the default draw alone covers a third of the fabric's windows, which must fail
.PHONY: drc-coverage-bad
drc-coverage-bad: $(DRC_RECORDS)/tsf_fabric-default.json
	@$(DRC_PYTHON) $(DRC_COVERAGE) sum --min-share $(DRC_MIN_SHARE) $< > $(DRC_BUILD)/coverage_bad.log 2>&1; status=$$?; \
	  cat $(DRC_BUILD)/coverage_bad.log; \
	  if [ $$status -eq 1 ] && grep -q "under $(DRC_MIN_SHARE)% of the windows" $(DRC_BUILD)/coverage_bad.log; then \
	    echo "bad input: one draw fails the coverage, as it must"; \
	  else echo "bad input: one draw was not refused (exit $$status)"; exit 1; fi
