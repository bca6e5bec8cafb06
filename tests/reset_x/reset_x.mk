# Four-state reset check: no control output unknown after reset, egress idle

CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 3
CHECKS_TIMEOUT ?= 1800
RESET_X_BUILD := $(CHECKS_BUILD)/reset_x

# rtl, netlist or both. The netlists run with the kit's cell models and are
# read as they stand, so a missing one fails and a stale one is not rebuilt.
RESET_X_ON ?= rtl
RESET_X_NETLIST_tsf_slice ?= build/tsf_slice/synth/tsf_slice.v
RESET_X_NETLIST_tsf_fabric ?= build/tsf_fabric/synth/tsf_fabric.v
RESET_X_NETLIST_tsf_top ?= build/tsf_top/synth/tsf_top.v

RESET_X_BENCH := tests/reset_x/reset_x_monitor.sv
RESET_X_TOP_tsf_top := reset_x_tb
RESET_X_TOP_tsf_slice := reset_x_slice_tb
RESET_X_TOP_tsf_fabric := reset_x_fabric_tb
RESET_X_LEVELS := tsf_top tsf_slice tsf_fabric

RESET_X_MACRO_MODELS := $(sort $(wildcard rtl/models/*.sv))
RESET_X_RTL_CELLS := tb/ICGx1_ASAP7_75t_R.sv tb/TIELOx1_ASAP7_75t_R.sv
RESET_X_BAD_PATCH := tests/cases/reset_x_bad/egress_ctx_no_reset.patch

include tests/scan_shift/cell_models.mk

# A run passes only when the simulator exits cleanly within the time limit and
# the bench reached its own verdict with no failing sample on the way.
# $(call reset_x_run,FILE_LIST,TOP,CACHE,LOG,SIMULATE)
define reset_x_run
	@echo "reset check: $(2) on the $(lastword $(subst /, ,$(dir $(1)))) of $(notdir $(1:.f=))"
	@timeout $(CHECKS_TIMEOUT) $(call $(5),$(1),$(2),$(CHECKS_THREADS),$(3)) > $(4) 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -qx 'RESET-X PASS' $(4) && ! grep -qE '^(FAIL|ERROR)|RESET-X FAIL' $(4); then \
	    echo "PASS $(2) on the $(lastword $(subst /, ,$(dir $(1)))): $$(grep -m1 '^released' $(4))"; \
	  else echo "FAIL $(2), exit $$code, log $(4)"; grep -m8 -E '^(FAIL|ERROR)|RESET-X FAIL|rror' $(4); exit 1; fi
endef

# Source lists
$(RESET_X_BUILD)/rtl/%.f: $(RTL_LIST) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(RESET_X_MACRO_MODELS) $(RESET_X_RTL_CELLS) $(RESET_X_BENCH) \
	  tests/reset_x/$(RESET_X_TOP_$*).sv > $@

$(RESET_X_BUILD)/netlist/tsf_top.f: $(CHECK_CELL_MODELS) FORCE
	@mkdir -p $(@D)
	@for netlist in $(foreach level,$(RESET_X_LEVELS),$(RESET_X_NETLIST_$(level))); do \
	  test -f $$netlist || { echo "FAIL reset check: no netlist $$netlist"; exit 1; }; done
	@printf '%s\n' $(CHECK_CELL_MODELS) $(RESET_X_MACRO_MODELS) $(RESET_X_NETLIST_tsf_slice) \
	  $(RESET_X_NETLIST_tsf_fabric) $(RESET_X_NETLIST_tsf_top) $(RESET_X_BENCH) tests/reset_x/reset_x_tb.sv > $@

$(RESET_X_BUILD)/netlist/%.f: $(CHECK_CELL_MODELS) FORCE
	@mkdir -p $(@D)
	@test -f "$(RESET_X_NETLIST_$*)" || { echo "FAIL reset check: no netlist for $* ($(RESET_X_NETLIST_$*))"; exit 1; }
	@printf '%s\n' $(CHECK_CELL_MODELS) $(RESET_X_MACRO_MODELS) $(RESET_X_NETLIST_$*) $(RESET_X_BENCH) \
	  tests/reset_x/$(RESET_X_TOP_$*).sv > $@

# Runs by level
define reset_x_level
.PHONY: check-reset-x-rtl-$(1) check-reset-x-netlist-$(1)

check-reset-x-rtl-$(1): $(RESET_X_BUILD)/rtl/$(1).f
	$$(call reset_x_run,$$<,$(RESET_X_TOP_$(1)),$(RESET_X_BUILD)/rtl/cache_$(1),$(RESET_X_BUILD)/rtl/$(1).log,sim_four_state)

check-reset-x-netlist-$(1): $(RESET_X_BUILD)/netlist/$(1).f
	$$(call reset_x_run,$$<,$(RESET_X_TOP_$(1)),$(RESET_X_BUILD)/netlist/cache_$(1),$(RESET_X_BUILD)/netlist/$(1).log,sim_four_state_netlist)
endef
$(foreach level,$(RESET_X_LEVELS),$(eval $(call reset_x_level,$(level))))

.PHONY: check-reset-x check-reset-x-bad

check-reset-x: $(foreach on,$(RESET_X_ON),$(foreach level,$(RESET_X_LEVELS),check-reset-x-$(on)-$(level)))

# Bad input: one egress register without reset, patched into a copy of the RTL.
# This passes only when the check runs to its verdict and fails on egr<p>_ctx.
RESET_X_BAD := $(RESET_X_BUILD)/bad

check-reset-x-bad: $(RESET_X_BAD_PATCH) $(RTL_LIST)
	@rm -rf $(RESET_X_BAD) && mkdir -p $(RESET_X_BAD)
	@cp -r rtl $(RESET_X_BAD)/rtl
	@patch -s -p1 -d $(RESET_X_BAD) < $(RESET_X_BAD_PATCH)
	@printf '%s\n' $(addprefix $(RESET_X_BAD)/,$(RTL_FILES) $(RESET_X_MACRO_MODELS)) $(RESET_X_RTL_CELLS) \
	  $(RESET_X_BENCH) tests/reset_x/reset_x_tb.sv > $(RESET_X_BAD)/tsf_top.f
	@echo "reset check on $(RESET_X_BAD_PATCH), expected to fail"
	@timeout $(CHECKS_TIMEOUT) $(call sim_four_state,$(RESET_X_BAD)/tsf_top.f,reset_x_tb,$(CHECKS_THREADS),$(RESET_X_BAD)/cache) \
	  > $(RESET_X_BAD)/tsf_top.log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] && [ $$code -ne 124 ] && grep -q '^released' $(RESET_X_BAD)/tsf_top.log \
	    && grep -qx 'RESET-X FAIL' $(RESET_X_BAD)/tsf_top.log && grep -qE '^FAIL egr[0-3]_ctx = ' $(RESET_X_BAD)/tsf_top.log; then \
	    echo "PASS check-reset-x-bad: the check failed as it must"; grep -m2 '^FAIL egr' $(RESET_X_BAD)/tsf_top.log; \
	  else echo "FAIL check-reset-x-bad: the broken RTL was not caught (exit $$code), log $(RESET_X_BAD)/tsf_top.log"; exit 1; fi

# Respin: the patched RTL, and the changed slice and top with the base's fabric
# (RESPIN_NETLIST_<level> of eco/respin.mk). The fabric is the base's, checked above.
RESET_X_RESPIN_BUILD := $(CHECKS_BUILD)/reset_x_respin
RESET_X_RESPIN_ON ?= rtl netlist
RESET_X_RESPIN_LEVELS := tsf_top tsf_slice

$(RESET_X_RESPIN_BUILD)/rtl/%.f: $(RESPIN_BUILD)/copy.done FORCE
	@mkdir -p $(@D)
	@{ grep -v '^\s*\(#\|$$\)' $(RESPIN_BUILD)/$(RTL_LIST) | sed 's|^|$(RESPIN_BUILD)/|'; \
	  printf '%s\n' $(RESET_X_MACRO_MODELS) $(RESET_X_RTL_CELLS) $(RESET_X_BENCH) tests/reset_x/$(RESET_X_TOP_$*).sv; } > $@

$(RESET_X_RESPIN_BUILD)/netlist/tsf_top.f: $(CHECK_CELL_MODELS) FORCE
	@mkdir -p $(@D)
	@for netlist in $(foreach level,$(RESET_X_LEVELS),$(RESPIN_NETLIST_$(level))); do \
	  test -f $$netlist || { echo "FAIL reset check: no netlist $$netlist"; exit 1; }; done
	@printf '%s\n' $(CHECK_CELL_MODELS) $(RESET_X_MACRO_MODELS) $(RESPIN_NETLIST_tsf_slice) \
	  $(RESPIN_NETLIST_tsf_fabric) $(RESPIN_NETLIST_tsf_top) $(RESET_X_BENCH) tests/reset_x/reset_x_tb.sv > $@

$(RESET_X_RESPIN_BUILD)/netlist/tsf_slice.f: $(CHECK_CELL_MODELS) FORCE
	@mkdir -p $(@D)
	@test -f "$(RESPIN_NETLIST_tsf_slice)" || { echo "FAIL reset check: no netlist $(RESPIN_NETLIST_tsf_slice)"; exit 1; }
	@printf '%s\n' $(CHECK_CELL_MODELS) $(RESET_X_MACRO_MODELS) $(RESPIN_NETLIST_tsf_slice) $(RESET_X_BENCH) \
	  tests/reset_x/reset_x_slice_tb.sv > $@

define reset_x_respin_level
.PHONY: check-reset-x-respin-rtl-$(1) check-reset-x-respin-netlist-$(1)

check-reset-x-respin-rtl-$(1): $(RESET_X_RESPIN_BUILD)/rtl/$(1).f
	$$(call reset_x_run,$$<,$(RESET_X_TOP_$(1)),$(RESET_X_RESPIN_BUILD)/rtl/cache_$(1),$(RESET_X_RESPIN_BUILD)/rtl/$(1).log,sim_four_state)

check-reset-x-respin-netlist-$(1): $(RESET_X_RESPIN_BUILD)/netlist/$(1).f
	$$(call reset_x_run,$$<,$(RESET_X_TOP_$(1)),$(RESET_X_RESPIN_BUILD)/netlist/cache_$(1),$(RESET_X_RESPIN_BUILD)/netlist/$(1).log,sim_four_state_netlist)
endef
$(foreach level,$(RESET_X_RESPIN_LEVELS),$(eval $(call reset_x_respin_level,$(level))))

.PHONY: check-reset-x-respin
check-reset-x-respin: $(foreach on,$(RESET_X_RESPIN_ON),$(foreach level,$(RESET_X_RESPIN_LEVELS),check-reset-x-respin-$(on)-$(level)))
