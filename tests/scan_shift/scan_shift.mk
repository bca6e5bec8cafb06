# Scan shift check: a shift through every chain of a placed, stitched netlist

CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 3
CHECKS_TIMEOUT ?= 1800
SCAN_SHIFT_BUILD := $(CHECKS_BUILD)/scan_shift

include tests/scan_shift/cell_models.mk

LEVEL ?= tsf_slice
SCAN_SHIFT_LEVELS := tsf_slice tsf_fabric tsf_top
SCAN_SHIFT_CHAINS ?= build/$(LEVEL)/4_chains.txt

# The flow's own netlist of the placed database, or one written here from it
SCAN_SHIFT_NETLIST ?= $(or $(wildcard build/$(LEVEL)/4_placed.v),$(SCAN_SHIFT_BUILD)/$(LEVEL)/placed.v)

# The top's partitions are blocks in its layout, so their own netlists are read beside it.
SCAN_SHIFT_BLOCKS_tsf_top = $(foreach block,tsf_slice tsf_fabric,$(or $(wildcard build/$(block)/4_placed.v),build/$(block)/synth/$(block).v))
SCAN_SHIFT_MODELS = $(CHECK_CELL_MODELS) $(sort $(wildcard rtl/models/*.sv))

SCAN_SHIFT_CASES := tests/cases/scan_shift_bad
SCAN_SHIFT_BAD := cut_link mixed_clock crossed_chains

# The placed database and chain list are read as they stand; a missing one fails.
$(SCAN_SHIFT_BUILD)/%/placed.v: tests/scan_shift/write_netlist.tcl FORCE
	@test -f build/$*/4_placed.odb || { echo "FAIL scan shift: no placed database build/$*/4_placed.odb"; exit 1; }
	@mkdir -p $(@D)
	DATABASE=build/$*/4_placed.odb NETLIST=$@ $(PNR) -exit -no_splash -log $(@D)/write_netlist.log $<

# Trace and shift, both of which must pass
# $(call scan_shift_run,FOLDER,NETLIST,CHAINS,BLOCKS)
define scan_shift_run
	@mkdir -p $(1)
	@for input in $(2) $(3) $(4); do test -f $$input || { echo "FAIL scan shift: no $$input"; exit 1; }; done
	@echo "scan shift: $(2) with $(3)"
	@python3 tests/scan_shift/scan_shift.py --netlist $(2) --chains $(3) --out $(1) > $(1)/trace.log 2>&1; \
	  trace=$$?; cat $(1)/trace.log; \
	  printf '%s\n' $(SCAN_SHIFT_MODELS) $(4) $(2) $(1)/scan_shift_plan.sv $(1)/scan_shift_dut.sv \
	    tests/scan_shift/scan_shift_tb.sv > $(1)/files.f; \
	  if [ -f $(1)/scan_shift_plan.sv ]; then \
	    timeout $(CHECKS_TIMEOUT) $(call sim_four_state_netlist,$(1)/files.f,scan_shift_tb,$(CHECKS_THREADS),$(1)/cache) \
	      > $(1)/shift.log 2>&1; shift=$$?; \
	  else shift=1; echo "no plan written" > $(1)/shift.log; fi; \
	  grep -E '^(FAIL|chain on port)' $(1)/shift.log | head -20; \
	  if [ $$trace -eq 0 ] && [ $$shift -eq 0 ] && grep -qx 'SCAN-SHIFT PASS' $(1)/shift.log \
	    && ! grep -qE '^(FAIL|ERROR)|SCAN-SHIFT FAIL' $(1)/shift.log; then \
	    echo "PASS scan shift of $(notdir $(2))"; \
	  else echo "FAIL scan shift of $(notdir $(2)): trace exit $$trace, shift exit $$shift, logs in $(1)"; exit 1; fi
endef

.PHONY: check-scan-shift check-scan-shift-bad $(addprefix check-scan-shift-,$(SCAN_SHIFT_LEVELS))

check-scan-shift: $(CHECK_CELL_MODELS) $(SCAN_SHIFT_NETLIST)
	$(call scan_shift_run,$(SCAN_SHIFT_BUILD)/$(LEVEL),$(SCAN_SHIFT_NETLIST),$(SCAN_SHIFT_CHAINS),$(SCAN_SHIFT_BLOCKS_$(LEVEL)))

$(addprefix check-scan-shift-,$(SCAN_SHIFT_LEVELS)): check-scan-shift-%:
	@$(MAKE) --no-print-directory check-scan-shift LEVEL=$*

# Bad inputs: the small netlist must pass as it is and fail with each patch.
define scan_shift_case
.PHONY: check-scan-shift-case-$(1)
check-scan-shift-case-$(1): $(CHECK_CELL_MODELS)
	@rm -rf $(SCAN_SHIFT_BUILD)/cases/$(1) && mkdir -p $(SCAN_SHIFT_BUILD)/cases/$(1)
	@cp $(SCAN_SHIFT_CASES)/base.v $(SCAN_SHIFT_BUILD)/cases/$(1)/netlist.v
	@$(if $(filter base,$(1)),true,patch -s $(SCAN_SHIFT_BUILD)/cases/$(1)/netlist.v < $(SCAN_SHIFT_CASES)/$(1).patch)
	$$(call scan_shift_run,$(SCAN_SHIFT_BUILD)/cases/$(1),$(SCAN_SHIFT_BUILD)/cases/$(1)/netlist.v,$(SCAN_SHIFT_CASES)/base_chains.txt,)
endef
$(foreach case,base $(SCAN_SHIFT_BAD),$(eval $(call scan_shift_case,$(case))))

# A case passes here only when the check ran to its verdict and failed on the chain
# the patch broke (port 0).
check-scan-shift-bad:
	@$(MAKE) --no-print-directory check-scan-shift-case-base
	@status=0; for case in $(SCAN_SHIFT_BAD); do \
	  $(MAKE) --no-print-directory check-scan-shift-case-$$case > $(SCAN_SHIFT_BUILD)/cases/$$case.log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] && grep -q '^chain on port 0: .* [1-9][0-9]* wrong' $(SCAN_SHIFT_BUILD)/cases/$$case/shift.log; then \
	    echo "PASS $$case: the check failed as it must"; grep -m2 '^FAIL scan_out' $(SCAN_SHIFT_BUILD)/cases/$$case/shift.log; \
	  else echo "FAIL $$case: the broken netlist was not caught, log $(SCAN_SHIFT_BUILD)/cases/$$case.log"; status=1; fi; \
	done; exit $$status
