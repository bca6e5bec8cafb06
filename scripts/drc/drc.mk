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
DRC_SEEDS_tsf_top ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20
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

# Stand-in for the windows that sign-off's draws do not reach at the partitions: the flow's own
# deck on each undrawn window and on the drawn windows beside them (scripts/drc/undrawn.py).
DRC_DECK ?= $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_UNDRAWN := scripts/drc/undrawn.py
DRC_UNDRAWN_JOBS ?= 4

define drc_undrawn
$(DRC_BUILD)/undrawn/$(1).json: $(DRC_RECORDS)/$(1)-default.json $(foreach seed,$(DRC_SEEDS_$(1)),$(DRC_RECORDS)/$(1)-s$(seed).json) \
  $(BUILD)/$(1)/final/gds.done $(DRC_UNDRAWN)
	@rm -rf $(DRC_BUILD)/undrawn/$(1) && mkdir -p $(DRC_BUILD)/undrawn/$(1)
	$(DRC_PYTHON) $(DRC_UNDRAWN) run $(BUILD)/$(1)/final/$(1).gds --deck $(DRC_DECK) --folder $(DRC_BUILD)/undrawn/$(1) \
	  --jobs $(DRC_UNDRAWN_JOBS) --output $(DRC_BUILD)/undrawn/$(1).partial \
	  --records $(DRC_RECORDS)/$(1)-default.json $(foreach seed,$(DRC_SEEDS_$(1)),$(DRC_RECORDS)/$(1)-s$(seed).json) \
	  > $(DRC_BUILD)/undrawn/$(1).log 2>&1; status=$$$$?; cat $(DRC_BUILD)/undrawn/$(1).log; \
	  rm -f $(DRC_BUILD)/undrawn/$(1)/window*.gds; \
	  if [ $$$$status -eq 0 ]; then mv $(DRC_BUILD)/undrawn/$(1).partial $$@; else exit $$$$status; fi

.PHONY: drc-undrawn-$(1)
drc-undrawn-$(1): $(DRC_BUILD)/undrawn/$(1).json
endef

$(eval $(call drc_undrawn,tsf_slice))
$(eval $(call drc_undrawn,tsf_fabric))

# Bad input: the fabric's window reports with one marker of a rule that no window breaks,
# put in the first undrawn window; the classification must fail on that rule.
DRC_UNDRAWN_BAD_RULE := M8.S.1
.PHONY: drc-undrawn-bad
drc-undrawn-bad: $(DRC_BUILD)/undrawn/tsf_fabric.json
	@rm -rf $(DRC_BUILD)/undrawn/bad && mkdir -p $(DRC_BUILD)/undrawn/bad
	@cp $(DRC_BUILD)/undrawn/tsf_fabric/window*.lyrdb $(DRC_BUILD)/undrawn/bad/
	@first=$$($(DRC_PYTHON) -c "import json; print(json.load(open('$<'))['undrawn'][0])"); \
	  $(DRC_PYTHON) $(DRC_UNDRAWN) inject $(DRC_BUILD)/undrawn/tsf_fabric/window$$first.lyrdb --rule $(DRC_UNDRAWN_BAD_RULE) \
	  --gds $(BUILD)/tsf_fabric/final/tsf_fabric.gds --window $$first --output $(DRC_BUILD)/undrawn/bad/window$$first.lyrdb
	@$(DRC_PYTHON) $(DRC_UNDRAWN) classify $(DRC_BUILD)/undrawn/bad/window*.lyrdb --gds $(BUILD)/tsf_fabric/final/tsf_fabric.gds \
	  --records $(DRC_RECORDS)/tsf_fabric-default.json $(foreach seed,$(DRC_SEEDS_tsf_fabric),$(DRC_RECORDS)/tsf_fabric-s$(seed).json) \
	  > $(DRC_BUILD)/undrawn/bad.log 2>&1; status=$$?; cat $(DRC_BUILD)/undrawn/bad.log; \
	  if [ $$status -eq 1 ] && grep -q "in none of the drawn ones: $(DRC_UNDRAWN_BAD_RULE)$$" $(DRC_BUILD)/undrawn/bad.log; then \
	    echo "bad input: a marker of $(DRC_UNDRAWN_BAD_RULE) in an undrawn window fails the check, as it must"; \
	  else echo "bad input: a marker of $(DRC_UNDRAWN_BAD_RULE) in an undrawn window was not refused (exit $$status)"; exit 1; fi
