# Flat timing of the top with the partitions' routed netlists and parasitics

FLAT_TIMING_BUILD ?= build/flat_timing
FLAT_TIMING_STA ?= sta
FLAT_TIMING_THREADS ?= 1
FLAT_TIMING_TIMEOUT ?= 1800
FLAT_TIMING_SCRIPT := scripts/flat_timing/flat_timing.tcl
FLAT_TIMING_RUNS := func_slow func_fast shift_slow shift_fast

FLAT_TIMING_ENV ?=

FLAT_TIMING_CASES := tests/cases/flat_timing_bad
FLAT_TIMING_BAD := $(FLAT_TIMING_BUILD)/bad

# One session a mode and corner: $(call flat_timing_run,MODE,CORNER,FOLDER[,SDC,ENVIRONMENT])
flat_timing_run = mkdir -p $(3) && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_THREADS=$(FLAT_TIMING_THREADS) \
	$(if $(4),FLAT_SDC=$(4)) $(5) PLATFORM_DIR=$(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7) \
	timeout $(FLAT_TIMING_TIMEOUT) $(FLAT_TIMING_STA) -no_splash -exit $(FLAT_TIMING_SCRIPT) > $(3)/flat_timing.log 2>&1

.PHONY: check-flat-timing check-flat-timing-bad $(addprefix flat-timing-,$(FLAT_TIMING_RUNS))

# Each session keeps its exit code, so that make -j runs them side by side and
# the check still sees every table. Exit 1 with the verdict line is negative
# slack. OpenSTA also exits with 1 on a Tcl error, so exit 1 without that line
# counts as a session that could not run, as does any other code.
$(addprefix flat-timing-,$(FLAT_TIMING_RUNS)): flat-timing-%:
	@rm -f $(FLAT_TIMING_BUILD)/$*/status $(FLAT_TIMING_BUILD)/$*/summary.txt
	@$(call flat_timing_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_TIMING_BUILD)/$*,,$(FLAT_TIMING_ENV)); \
	  echo $$? > $(FLAT_TIMING_BUILD)/$*/status

check-flat-timing: $(addprefix flat-timing-,$(FLAT_TIMING_RUNS))
	@status=0; for run in $(FLAT_TIMING_RUNS); do \
	  folder=$(FLAT_TIMING_BUILD)/$$run; code=$$(cat $$folder/status 2>/dev/null || echo 2); \
	  if [ -f $$folder/summary.txt ]; then cat $$folder/summary.txt; else echo "flat timing, $$run: no table"; fi; \
	  grep -h '^FLAT TIMING' $$folder/flat_timing.log; echo; \
	  if [ $$code -eq 0 ] && grep -qx 'FLAT TIMING PASS' $$folder/flat_timing.log; then :; \
	  elif [ $$code -eq 1 ] && grep -q '^FLAT TIMING FAIL' $$folder/flat_timing.log; then \
	    echo "FAIL $$run: negative slack, log $$folder/flat_timing.log"; status=1; \
	  else echo "FAIL $$run: could not run (exit $$code), log $$folder/flat_timing.log"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS flat timing in every mode and corner"; else exit 1; fi

# Bad inputs. A clock period cut to 800 ps must fail on slack (exit 1), and a
# missing parasitics file must stop the check (exit 2).
.PHONY: flat-timing-bad-tight_period flat-timing-bad-no_parasitics

check-flat-timing-bad: flat-timing-bad-tight_period flat-timing-bad-no_parasitics

flat-timing-bad-tight_period: $(FLAT_TIMING_CASES)/tight_period.patch
	@rm -rf $(FLAT_TIMING_BAD)/tight_period && mkdir -p $(FLAT_TIMING_BAD)/tight_period
	@cp constraints/tsf_top.func.sdc $(FLAT_TIMING_BAD)/tight_period/tsf_top.func.sdc
	@patch -s $(FLAT_TIMING_BAD)/tight_period/tsf_top.func.sdc < $<
	@echo "flat timing with an 800 ps clock, expected to fail on slack"
	@$(call flat_timing_run,func,slow,$(FLAT_TIMING_BAD)/tight_period,$(FLAT_TIMING_BAD)/tight_period/tsf_top.func.sdc); \
	  code=$$?; log=$(FLAT_TIMING_BAD)/tight_period/flat_timing.log; \
	  grep -E '^(overall|slice to fabric|FLAT TIMING)' $$log; \
	  if [ $$code -eq 1 ] && grep -q '^FLAT TIMING FAIL' $$log && grep -qE '^overall +-[0-9]' $$log; then \
	    echo "PASS tight_period: the check failed as it must"; \
	  else echo "FAIL tight_period: the tightened clock was not caught (exit $$code), log $$log"; exit 1; fi

flat-timing-bad-no_parasitics:
	@rm -rf $(FLAT_TIMING_BAD)/no_parasitics && mkdir -p $(FLAT_TIMING_BAD)/no_parasitics
	@echo "flat timing without the fabric's parasitics, expected to stop"
	@$(call flat_timing_run,func,slow,$(FLAT_TIMING_BAD)/no_parasitics,,SPEF_tsf_fabric=$(FLAT_TIMING_BAD)/no_parasitics/tsf_fabric.spef); \
	  code=$$?; log=$(FLAT_TIMING_BAD)/no_parasitics/flat_timing.log; grep '^FLAT TIMING' $$log; \
	  if [ $$code -eq 2 ] && grep -q '^FLAT TIMING CANNOT RUN: missing .*tsf_fabric.spef' $$log; then \
	    echo "PASS no_parasitics: the check stopped as it must"; \
	  else echo "FAIL no_parasitics: a missing file was not caught (exit $$code), log $$log"; exit 1; fi

# The respin: the changed top and slices with the base's fabric, and the
# flag registers' paths as a group of their own
FLAT_TIMING_RESPIN_ENV = FLAT_RESPIN=1 \
	NETLIST_tsf_top=$(ECO_BUILD)/tsf_top/tsf_top.v SPEF_tsf_top=$(ECO_BUILD)/tsf_top/tsf_top.spef \
	NETLIST_tsf_slice=$(ECO_BUILD)/tsf_slice/tsf_slice.v SPEF_tsf_slice=$(ECO_BUILD)/tsf_slice/tsf_slice.spef

.PHONY: check-flat-timing-respin
check-flat-timing-respin:
	$(MAKE) -j4 check-flat-timing FLAT_TIMING_BUILD=$(ECO_BUILD)/flat_timing FLAT_TIMING_ENV="$(FLAT_TIMING_RESPIN_ENV)"
