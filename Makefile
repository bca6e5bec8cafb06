# Neepawa-TSF
LEVELS := tsf_slice tsf_fabric tsf_top

.PHONY: all ci check-floorplan-bad signoff-early signoff

all: layout

-include tools/tools.mk
-include tools/sim.mk
-include tools/checks.mk
-include flow/flow.mk
-include eco/eco.mk
-include tb/tb.mk
-include eco/respin.mk
-include tb/fabric.mk
-include tools/power.mk
-include scripts/targets/targets.mk
-include model/model.mk
-include tests/reset_x/reset_x.mk
-include tests/scan_shift/scan_shift.mk
-include scripts/flat_timing/flat_timing.mk
-include scripts/handoff/handoff.mk
-include scripts/drc/drc.mk

# Continuous integration
ci:
	python3 scripts/ci_checks.py

# The floorplan check must reject a placement that breaks its targets
FLOORPLAN_BAD := tests/cases/floorplan_bad
check-floorplan-bad:
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 python3 flow/check_floorplan.py \
	  --def $(FLOORPLAN_BAD)/tsf_slice.def --settings $(FLOORPLAN_BAD)/tsf_slice.cfg \
	  > build/check_floorplan_bad.log 2>&1; status=$$?; cat build/check_floorplan_bad.log; \
	  test $$status -eq 1 && grep -q "fails the floorplan and scan targets" build/check_floorplan_bad.log

# Early sign-off of every level on its placed layout
signoff-early: place
	signoff run signoff/tsf_slice.toml --early build/tsf_slice/4_placed.def --out build/signoff/tsf_slice.early
	signoff run signoff/tsf_fabric.toml --early build/tsf_fabric/4_placed.def --out build/signoff/tsf_fabric.early
	signoff run signoff/tsf_top.toml --early build/tsf_top/4_placed.def --out build/signoff/tsf_top.early

# Whole sign-off: every level of the base from its RTL to GDS, one sign-off
# run at a time with the release bars (partitions first, since the top's
# levels check reads their verdicts), the project's own checks of what
# sign-off does not measure, then the respin's layout change and sign-off on
# the base's layouts, and the hand-off views of both revisions
SIGNOFF_FLAGS ?= --release
signoff: final
	signoff run signoff/tsf_slice.toml $(SIGNOFF_FLAGS)
	signoff run signoff/tsf_fabric.toml $(SIGNOFF_FLAGS)
	signoff run signoff/tsf_top.toml $(SIGNOFF_FLAGS)
	$(MAKE) -k check-reset-x RESET_X_ON="rtl netlist" $(FINAL_NETLISTS:%=RESET_X_NETLIST_%) \
	  $(addprefix check-scan-shift-,$(SCAN_SHIFT_LEVELS))
	$(MAKE) -j3 check-flat-timing
	$(MAKE) -j2 signoff-targets respin-signoff
	$(MAKE) handoff

# The targets' long simulations run beside the respin's sign-off
.PHONY: signoff-targets
signoff-targets:
	$(MAKE) -k targets TARGETS_STAGE=routed $(FINAL_NETLISTS:%=POWER_NETLIST_%)

# Each level's routed netlist, for the checks that simulate or time it
FINAL_NETLISTS = $(foreach level,tsf_slice tsf_fabric tsf_top,$(level)=build/$(level)/final/$(level).v)

