# Top-level testbench runs, in Verilator and in the four-state simulator

TB_BUILD := build/tb
TB_RUNS := traffic switchover switch_faults jitter placement errors ring reset_core reset_ring idle workload hold_off
TB_PERIOD_NS := 0.953674
TB_THREADS := 4

TB_RTL := rtl/tsf_pkg.sv $(filter-out rtl/tsf_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
          $(sort $(wildcard rtl/models/*.sv rtl/models/*/*.sv))
TB_SOURCES := tb/tsf_tb.sv

# The kit's own cell models need timing-check support to pass the clock, so the bench runs use
# functional models of the cells that the RTL instantiates, unless rtl/models/cells has them
TB_CELLS ?= $(if $(wildcard rtl/models/cells/*.v rtl/models/cells/*.sv),,tb/ICGx1_ASAP7_75t_R.sv tb/TIELOx1_ASAP7_75t_R.sv)

TB_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                      -Wno-ZERODLY --x-initial unique --x-assign unique -j $(TB_THREADS)

.PHONY: bench bench-four-state bench-bad vectors model-test

vectors:
	python3 model/gen_vectors.py

model-test:
	python3 -m pytest -q model/test_tsf_model.py

# $(call tb_build,FOLDER,RTL)
define tb_build
	@mkdir -p $(1)
	$(SIM_VERILATOR) $(TB_VERILATOR_FLAGS) --top-module tsf_tb --Mdir $(1) -o bench \
	  $(2) $(TB_CELLS) $(TB_SOURCES) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

$(TB_BUILD)/verilator/bench: $(TB_RTL) $(TB_CELLS) $(TB_SOURCES)
	$(call tb_build,$(@D),$(TB_RTL))

# A run passes when it exits cleanly, its last line is BENCH PASS and nothing failed on the way
define tb_judge
  last=$$(grep -v '^- ' $(1) | grep -v '^FIGURE ' | sed '/^[[:space:]]*$$/d' | tail -1); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(1); then \
    echo "PASS $(2) $$seconds s"; \
  else echo "FAIL $(2) $$seconds s: $$(grep -m1 -E 'ERROR |BENCH FAIL|%Error|Assertion' $(1))"; status=1; fi
endef

tb_clock = date +%s.%N
tb_seconds = awk -v from=$$start -v to=$$($(tb_clock)) 'BEGIN { printf "%.2f", to - from }'

bench: vectors $(TB_BUILD)/verilator/bench
	@status=0; for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/verilator/$$run.log; start=$$($(tb_clock)); \
	  $(TB_BUILD)/verilator/bench +test=$$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  seconds=$$($(tb_seconds)); \
	  $(call tb_judge,$$log,$$run); \
	done; exit $$status

bench-four-state: vectors
	@mkdir -p $(TB_BUILD)/four_state
	@printf '%s\n' $(TB_RTL) $(TB_CELLS) $(TB_SOURCES) > $(TB_BUILD)/four_state/files.f
	@status=0; for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/four_state/$$run.log; start=$$($(tb_clock)); \
	  $(call sim_four_state,$(TB_BUILD)/four_state/files.f,tsf_tb,$(TB_THREADS),$(TB_BUILD)/four_state/cache) +test=$$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  seconds=$$($(tb_seconds)); \
	  $(call tb_judge,$$log,$$run); \
	done; exit $$status

# Bad input: the fabric node's busy flag set one cycle late at a core reset, patched into a copy
# of the RTL. This passes only when the reset_core run fails on the fabric's first refused request.
TB_BAD_PATCH := tests/cases/reset_window_bad/late_busy_flag.patch
TB_BAD := $(TB_BUILD)/bad

bench-bad: $(TB_BAD_PATCH) $(TB_SOURCES)
	@rm -rf $(TB_BAD) && mkdir -p $(TB_BAD)
	@cp -r rtl $(TB_BAD)/rtl
	@patch -s -p1 -d $(TB_BAD) < $(TB_BAD_PATCH)
	@echo "bench on $(TB_BAD_PATCH), expected to fail"
	$(call tb_build,$(TB_BAD)/verilator,$(patsubst rtl/%,$(TB_BAD)/rtl/%,$(TB_RTL)))
	@log=$(TB_BAD)/reset_core.log; \
	  $(TB_BAD)/verilator/bench +test=reset_core +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -q '^BENCH FAIL' $$log \
	     && grep -qE '^ERROR .*\(node 1 address 0000\) comes back with status 1, allowed mask 4' $$log; then \
	    echo "PASS bench-bad: the bench failed as it must"; grep -m2 '^ERROR' $$log; \
	  else echo "FAIL bench-bad: the broken RTL was not caught (exit $$code), log $$log"; exit 1; fi
