# Metal-only respin: patched copies of the frozen RTL, bench and model, and their bench runs

RESPIN_BUILD := build/respin
RESPIN_RTL_PATCHES := eco/rtl/frame_boundary_switchover.patch eco/rtl/missed_replay_flag.patch
RESPIN_TB_PATCHES := eco/tb/vectors_folder.patch
RESPIN_MODEL_PATCHES := eco/model/frame_boundary_model.patch
RESPIN_PATCHES := $(RESPIN_RTL_PATCHES) $(RESPIN_TB_PATCHES) $(RESPIN_MODEL_PATCHES)

# The respin's cases stand in a folder of their own, which the base's generator does not read.
RESPIN_CASE_DIR := tests/cases/respin
RESPIN_CASES := $(basename $(notdir $(sort $(wildcard $(RESPIN_CASE_DIR)/respin_*.toml))))
RESPIN_BASE_RUNS = $(TB_RUNS)
RESPIN_RUNS = $(RESPIN_CASES) $(RESPIN_BASE_RUNS)
RESPIN_VECTORS := $(RESPIN_BUILD)/vectors
RESPIN_BENCH := $(RESPIN_BUILD)/verilator/bench
RESPIN_SOURCES := $(shell find rtl tb model tests/cases -type f ! -name '*.pyc' 2>/dev/null)

.PHONY: respin-rtl respin-vectors respin-bench respin-bench-bad

# Copies and patches
# A patch must apply with its context lines as written (no fuzz). A hunk may have moved.
define respin_apply
	@for patch in $(2); do \
	  out=$$(cd $(1) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	         -i $(CURDIR)/$$patch 2>&1) || { echo "$$patch does not apply cleanly to $(1):"; echo "$$out"; exit 1; }; \
	done
endef

define respin_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r $(2) $(1)/
	@find $(1) -name __pycache__ -prune -exec rm -rf {} +
endef

# The scenarios are copied too, because the generator finds the other cases of a run beside it.
$(RESPIN_BUILD)/copy.done: $(RESPIN_SOURCES) $(RESPIN_PATCHES)
	@rm -f $@
	@rm -rf $(RESPIN_BUILD)/rtl $(RESPIN_BUILD)/tb $(RESPIN_BUILD)/model $(RESPIN_BUILD)/tests
	@mkdir -p $(RESPIN_BUILD)/tests
	@cp -r rtl tb model $(RESPIN_BUILD)/
	@cp -r tests/cases $(RESPIN_BUILD)/tests/
	@find $(RESPIN_BUILD)/model -name __pycache__ -prune -exec rm -rf {} +
	$(call respin_apply,$(RESPIN_BUILD),$(RESPIN_PATCHES))
	@echo "patched copies in $(RESPIN_BUILD): $(notdir $(RESPIN_PATCHES))"
	@touch $@

respin-rtl: $(RESPIN_BUILD)/copy.done

# Vectors of the respin's cases and of the base's cases, from the patched model
$(RESPIN_VECTORS)/%_control.hex: tests/cases/%.toml $(RESPIN_BUILD)/copy.done
	@mkdir -p $(@D)
	@python3 $(RESPIN_BUILD)/model/respin_vectors.py $(RESPIN_BUILD)/$< --out $(@D) > $(@D)/$*.log 2>&1 \
	  || { cat $(@D)/$*.log; rm -f $@; exit 1; }
	@cat $(@D)/$*.log

$(RESPIN_VECTORS)/respin_%_control.hex: $(RESPIN_CASE_DIR)/respin_%.toml $(RESPIN_BUILD)/copy.done
	@mkdir -p $(@D)
	@python3 $(RESPIN_BUILD)/model/respin_vectors.py $(RESPIN_BUILD)/$< --out $(@D) > $(@D)/respin_$*.log 2>&1 \
	  || { cat $(@D)/respin_$*.log; rm -f $@; exit 1; }
	@cat $(@D)/respin_$*.log

respin-vectors: $(foreach run,$(RESPIN_RUNS),$(RESPIN_VECTORS)/$(run)_control.hex)

# Bench of a patched copy: $(call respin_sources,FOLDER)
respin_sources = $(1)/rtl/tsf_pkg.sv $(filter-out $(1)/rtl/tsf_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv))) \
                 $(sort $(wildcard $(1)/rtl/models/*.sv $(1)/rtl/models/*/*.sv)) \
                 $(RESPIN_BUILD)/tb/ICGx1_ASAP7_75t_R.sv $(RESPIN_BUILD)/tb/TIELOx1_ASAP7_75t_R.sv $(RESPIN_BUILD)/tb/tsf_tb.sv

define respin_build_bench
	@mkdir -p $(@D)
	@echo "building the patched bench on $(1), log in $(@D)/build.log"
	@$(SIM_VERILATOR) $(TB_VERILATOR_FLAGS) --top-module tsf_tb --Mdir $(@D) -o bench $(call respin_sources,$(1)) \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
endef

$(RESPIN_BENCH): $(RESPIN_BUILD)/copy.done
	$(call respin_build_bench,$(RESPIN_BUILD))

respin-bench: $(RESPIN_BENCH) respin-vectors
	@test -n "$(RESPIN_CASES)" || { echo "respin-bench: no $(RESPIN_CASE_DIR)/respin_*.toml"; exit 1; }
	@test -n "$(RESPIN_BASE_RUNS)" || { echo "respin-bench: no base runs, tb/tb.mk is not included"; exit 1; }
	@status=0; for run in $(RESPIN_RUNS); do \
	  log=$(RESPIN_BUILD)/verilator/$$run.log; start=$$($(tb_clock)); \
	  $(RESPIN_BENCH) +test=$$run +vectors=$(RESPIN_VECTORS) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  seconds=$$($(tb_seconds)); \
	  $(call tb_judge,$$log,$$run); \
	done; exit $$status

# The patched bench on RTL that lacks one change or both
# Each listed run must fail: the base RTL fails every respin case, the RTL with the switchover
# change alone fails the flag's case, and the RTL with the flag alone fails the switchover's cases.
RESPIN_BAD_VARIANTS := base switchover_only flag_only
RESPIN_BAD_PATCHES_base :=
RESPIN_BAD_PATCHES_switchover_only := eco/rtl/frame_boundary_switchover.patch
RESPIN_BAD_PATCHES_flag_only := eco/rtl/missed_replay_flag.patch
RESPIN_BAD_RUNS_base = $(RESPIN_CASES)
RESPIN_BAD_RUNS_switchover_only := respin_flag
RESPIN_BAD_RUNS_flag_only := respin_switchover respin_reset

define respin_bad_rules
$(RESPIN_BUILD)/bad/$(1)/copy.done: $(RESPIN_BUILD)/copy.done
	@rm -f $$@
	$$(call respin_copy,$(RESPIN_BUILD)/bad/$(1),rtl)
	$$(call respin_apply,$(RESPIN_BUILD)/bad/$(1),$(RESPIN_BAD_PATCHES_$(1)))
	@touch $$@

$(RESPIN_BUILD)/bad/$(1)/verilator/bench: $(RESPIN_BUILD)/bad/$(1)/copy.done
	$$(call respin_build_bench,$(RESPIN_BUILD)/bad/$(1))

respin-bench-bad-$(1): $(RESPIN_BUILD)/bad/$(1)/verilator/bench $$(foreach run,$$(RESPIN_BAD_RUNS_$(1)),$(RESPIN_VECTORS)/$$(run)_control.hex)
	@test -n "$$(RESPIN_BAD_RUNS_$(1))" || { echo "respin-bench-bad: no runs for $(1)"; exit 1; }
	@status=0; for run in $$(RESPIN_BAD_RUNS_$(1)); do \
	  log=$(RESPIN_BUILD)/bad/$(1)/verilator/$$$$run.log; start=$$$$($$(tb_clock)); \
	  $(RESPIN_BUILD)/bad/$(1)/verilator/bench +test=$$$$run +vectors=$(RESPIN_VECTORS) +period_ns=$$(TB_PERIOD_NS) \
	    > $$$$log 2>&1; code=$$$$?; \
	  seconds=$$$$($$(tb_seconds)); \
	  verdict=$$$$($$(call tb_judge,$$$$log,$$$$run)); \
	  case "$$$$verdict" in \
	    PASS*) echo "NOT CAUGHT on $(1): $$$$verdict"; status=1 ;; \
	    *) echo "caught on $(1): $$$$verdict" ;; \
	  esac; \
	done; exit $$$$status
endef

$(foreach variant,$(RESPIN_BAD_VARIANTS),$(eval $(call respin_bad_rules,$(variant))))

respin-bench-bad: $(foreach variant,$(RESPIN_BAD_VARIANTS),respin-bench-bad-$(variant))

# Four-state runs of the patched bench
# The netlist runs take the changed slice and top with the base's fabric. A frame-timed
# run takes minutes there (ten for respin_switchover on four threads), so by default the
# netlists run only the respin's own cases.
include tests/scan_shift/cell_models.mk

RESPIN_FOUR_STATE := $(RESPIN_BUILD)/four_state
RESPIN_FOUR_STATE_TIMEOUT ?= 3600
RESPIN_FOUR_STATE_NETLIST_RUNS ?= $(RESPIN_CASES)
RESPIN_NETLIST_tsf_slice ?= $(ECO_BUILD)/tsf_slice/tsf_slice.v
RESPIN_NETLIST_tsf_fabric ?= $(BUILD)/tsf_fabric/final/tsf_fabric.v
RESPIN_NETLIST_tsf_top ?= $(ECO_BUILD)/tsf_top/tsf_top.v
RESPIN_NETLISTS = $(foreach level,tsf_slice tsf_fabric tsf_top,$(RESPIN_NETLIST_$(level)))

.PHONY: respin-four-state respin-bench-four-state respin-bench-four-state-netlist respin-bench-four-state-bad

# A time-out or a simulator error fails the run.
# $(call respin_four_state_runs,FOLDER,SIMULATE,RUNS)
define respin_four_state_runs
	@test -n "$(3)" || { echo "respin four-state: no runs"; exit 1; }; \
	status=0; for run in $(3); do \
	  log=$(1)/$$run.log; start=$$($(tb_clock)); \
	  timeout $(RESPIN_FOUR_STATE_TIMEOUT) $(call $(2),$(1)/files.f,tsf_tb,$(TB_THREADS),$(1)/cache) \
	    +test=$$run +vectors=$(RESPIN_VECTORS) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  seconds=$$($(tb_seconds)); \
	  $(call tb_judge,$$log,$$run); \
	done; exit $$status
endef

$(RESPIN_FOUR_STATE)/rtl/files.f: $(RESPIN_BUILD)/copy.done
	@mkdir -p $(@D)
	@printf '%s\n' $(call respin_sources,$(RESPIN_BUILD)) > $@

# The bench is listed before the cell models. Their `timescale 1ns/10ps would
# otherwise carry over to it and round its clock edges to 10 ps, so that clk
# drifts against ring_clk and the runs around resets fail.
$(RESPIN_FOUR_STATE)/netlist/files.f: $(RESPIN_BUILD)/copy.done $(CHECK_CELL_MODELS) FORCE
	@mkdir -p $(@D)
	@for netlist in $(RESPIN_NETLISTS); do \
	  test -f $$netlist || { echo "FAIL respin four-state: no netlist $$netlist"; exit 1; }; done
	@printf '%s\n' $(RESPIN_BUILD)/rtl/tsf_pkg.sv $(RESPIN_BUILD)/tb/tsf_tb.sv $(CHECK_CELL_MODELS) \
	  $(sort $(wildcard $(RESPIN_BUILD)/rtl/models/*.sv)) $(RESPIN_NETLISTS) > $@

respin-bench-four-state: $(RESPIN_FOUR_STATE)/rtl/files.f respin-vectors
	$(call respin_four_state_runs,$(RESPIN_FOUR_STATE)/rtl,sim_four_state,$(RESPIN_RUNS))

respin-bench-four-state-netlist: $(RESPIN_FOUR_STATE)/netlist/files.f \
		$(foreach run,$(RESPIN_FOUR_STATE_NETLIST_RUNS),$(RESPIN_VECTORS)/$(run)_control.hex)
	$(call respin_four_state_runs,$(RESPIN_FOUR_STATE)/netlist,sim_four_state_netlist,$(RESPIN_FOUR_STATE_NETLIST_RUNS))

# Bad input: the flag's case on the base RTL, which must fail in this simulator too
$(RESPIN_FOUR_STATE)/bad/files.f: $(RESPIN_BUILD)/bad/base/copy.done
	@mkdir -p $(@D)
	@printf '%s\n' $(call respin_sources,$(RESPIN_BUILD)/bad/base) > $@

respin-bench-four-state-bad: $(RESPIN_FOUR_STATE)/bad/files.f $(RESPIN_VECTORS)/respin_flag_control.hex
	@log=$(RESPIN_FOUR_STATE)/bad/respin_flag.log; run=respin_flag; start=$$($(tb_clock)); \
	  timeout $(RESPIN_FOUR_STATE_TIMEOUT) $(call sim_four_state,$(RESPIN_FOUR_STATE)/bad/files.f,tsf_tb,$(TB_THREADS),$(RESPIN_FOUR_STATE)/bad/cache) \
	    +test=$$run +vectors=$(RESPIN_VECTORS) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  seconds=$$($(tb_seconds)); \
	  verdict=$$($(call tb_judge,$$log,$$run)); \
	  case "$$verdict" in \
	    FAIL*"ERROR "*) echo "caught on the base RTL: $$verdict" ;; \
	    *) echo "NOT CAUGHT on the base RTL: $$verdict"; exit 1 ;; \
	  esac

respin-four-state: respin-bench-four-state respin-bench-four-state-netlist check-reset-x-respin
