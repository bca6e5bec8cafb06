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

.PHONY: bench bench-four-state vectors model-test

vectors:
	python3 model/gen_vectors.py

model-test:
	python3 -m pytest -q model/test_tsf_model.py

$(TB_BUILD)/verilator/bench: $(TB_RTL) $(TB_CELLS) $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)/verilator
	$(SIM_VERILATOR) $(TB_VERILATOR_FLAGS) --top-module tsf_tb --Mdir $(TB_BUILD)/verilator -o bench \
	  $(TB_RTL) $(TB_CELLS) $(TB_SOURCES) > $(TB_BUILD)/verilator/build.log 2>&1 \
	  || (tail -20 $(TB_BUILD)/verilator/build.log; exit 1)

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
