# Targets of the specification that sign-off does not measure
# Include from the project's root, after tools/tools.mk and tools/power.mk.

TARGETS_BUILD := build/targets
TARGETS_SCRIPTS := scripts/targets
TARGETS_STAGE ?= placed
TARGETS_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
TARGETS_OPENROAD ?= openroad -exit -no_splash -threads 2
TARGETS_BAD := tests/cases/targets_bad
TARGETS_GOOD := tests/cases/targets_good
TARGETS_PYTHON = PLATFORM_DIR=$(TARGETS_PLATFORM) python3

# The layout of a level at the stage under test
target_def = $(if $(filter routed,$(TARGETS_STAGE)),build/$(1)/final/$(1).def,build/$(1)/4_placed.def)

TARGETS_VIEW_LEFS = build/tsf_slice/views/tsf_slice.lef build/tsf_fabric/views/tsf_fabric.lef

.PHONY: targets targets-bad FORCE
FORCE:

# Utilization of the partitions
define target_utilization
.PHONY: target-utilization-$(1)
target-utilization-$(1):
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/utilization.py --def $(call target_def,$(1)) --stage $(TARGETS_STAGE)
targets: target-utilization-$(1)
endef
$(foreach level,tsf_slice tsf_fabric,$(eval $(call target_utilization,$(level))))

# Channels between the partitions at the top
.PHONY: target-channels
target-channels:
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/channels.py --def $(call target_def,tsf_top) --lef $(TARGETS_VIEW_LEFS) \
	  --plan build/tsf_top/1_plan.json
targets: target-channels

# SLVT share at every level
define target_slvt
.PHONY: target-slvt-$(1)
target-slvt-$(1):
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/slvt.py --netlist build/$(1)/synth/$(1).v --def $(call target_def,$(1)) \
	  --stage $(TARGETS_STAGE)
targets: target-slvt-$(1)
endef
$(foreach level,tsf_slice tsf_fabric tsf_top,$(eval $(call target_slvt,$(level))))

# Static drop on the top's grid, with each partition drawing its own run's power. It stands in for
# sign-off's ir check at the top, which stops on the memories' powers (see signoff/pending).
TOP_DROP_LIBS = $(POWER_CELL_LIBS) build/tsf_slice/views/tsf_slice_typical.lib build/tsf_fabric/views/tsf_fabric_typical.lib
.PHONY: target-top-drop
target-top-drop:
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/top_drop.py --odb build/tsf_top/final/tsf_top.odb \
	  --sdc constraints/tsf_top.func.sdc --bumps flow/tsf_top.bumps --libs $(TOP_DROP_LIBS) \
	  --reports build/signoff --tool '$(PNR)' --out $(TARGETS_BUILD)/top_drop

# Static IR drop along the levels, from a whole sign-off run of each
.PHONY: target-ir-budget
target-ir-budget: target-top-drop
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/ir_budget.py --reports build/signoff --configs signoff \
	  --top-drop $(TARGETS_BUILD)/top_drop/top_drop.json
targets: target-ir-budget

# Idle power
# The testbench runs on the netlists of all three levels at once. Each run goes twice: once whole
# for its verdict and window, then again with the dump of that window.
POWER_BUILD := $(TARGETS_BUILD)/power

# Routed, each level's final netlist goes with the extraction of its final layout. The rules
# hold one process model, so that file serves the typical corner as well as the slow and fast.
power_netlist = $(if $(filter routed,$(TARGETS_STAGE)),build/$(1)/final/$(1).v,build/$(1)/synth/$(1).v)
power_spef = $(if $(filter routed,$(TARGETS_STAGE)),build/$(1)/final/$(1).spef)
POWER_NETLIST_tsf_slice ?= $(call power_netlist,tsf_slice)
POWER_NETLIST_tsf_fabric ?= $(call power_netlist,tsf_fabric)
POWER_NETLIST_tsf_top ?= $(call power_netlist,tsf_top)
POWER_NETLISTS = $(POWER_NETLIST_tsf_slice) $(POWER_NETLIST_tsf_fabric) $(POWER_NETLIST_tsf_top)
POWER_SPEF_tsf_slice ?= $(call power_spef,tsf_slice)
POWER_SPEF_tsf_fabric ?= $(call power_spef,tsf_fabric)
POWER_SPEF_tsf_top ?= $(call power_spef,tsf_top)

POWER_SCOPE := power_window/bench/dut
POWER_SCOPES_tsf_slice := $(foreach index,0 1 2 3,$(POWER_SCOPE)/u_slice$(index))
POWER_SCOPES_tsf_fabric := $(POWER_SCOPE)/u_fabric
POWER_SCOPES_tsf_top := $(POWER_SCOPE)

# At the top the check takes the whole block, with the partitions linked from their netlists.
POWER_LEVEL_NETLISTS_tsf_slice = $(POWER_NETLIST_tsf_slice)
POWER_LEVEL_NETLISTS_tsf_fabric = $(POWER_NETLIST_tsf_fabric)
POWER_LEVEL_NETLISTS_tsf_top = $(POWER_NETLIST_tsf_top) $(POWER_NETLIST_tsf_slice) $(POWER_NETLIST_tsf_fabric)
POWER_LEVEL_SPEFS_tsf_slice = $(POWER_SPEF_tsf_slice)
POWER_LEVEL_SPEFS_tsf_fabric = $(POWER_SPEF_tsf_fabric)
POWER_LEVEL_SPEFS_tsf_top = $(strip $(POWER_SPEF_tsf_top) \
  $(if $(POWER_SPEF_tsf_slice),$(foreach index,0 1 2 3,u_slice$(index)=$(POWER_SPEF_tsf_slice))) \
  $(if $(POWER_SPEF_tsf_fabric),u_fabric=$(POWER_SPEF_tsf_fabric)))
power_wires = $(if $(POWER_LEVEL_SPEFS_$(1)),--spef $(POWER_LEVEL_SPEFS_$(1)),--no-parasitics)
POWER_VECTORS := $(foreach run,idle workload,$(foreach part,control ingress egress ring,tb/vectors/$(run)_$(part).hex))

# Typical-corner views of every threshold flavour and of the memories, the corner of sign-off's power check
POWER_LIB_DIR = $(TARGETS_PLATFORM)/lib/NLDM
POWER_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE INVBUF SEQ,\
  $(firstword $(wildcard $(POWER_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))))
POWER_MACRO_LIBS = $(addprefix $(POWER_LIB_DIR)/,fakeram_256x128.lib fakeram7_64x256.lib fakeram7_256x32.lib)
POWER_LEFS = $(TARGETS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TARGETS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addprefix $(TARGETS_PLATFORM)/lef/,fakeram_256x128.lef fakeram7_64x256.lef fakeram7_256x32.lef)

# Functional cell models from the typical Liberty; clock gates come from power_cells.sv.
$(POWER_BUILD)/cells.v:
	@mkdir -p $(@D)/liberty
	@for library in $(POWER_CELL_LIBS); do \
	  case $$library in *.gz) zcat $$library ;; *) cat $$library ;; esac > $(@D)/liberty/$$(basename $$library .gz); done
	yosys -q -p "$(foreach library,$(notdir $(POWER_CELL_LIBS:.gz=)),read_liberty -ignore_miss_func $(@D)/liberty/$(library);) \
	  write_verilog -noattr $@" > $(@D)/cells.log 2>&1 || { rm -f $@; cat $(@D)/cells.log; exit 1; }

POWER_SOURCES = rtl/tsf_pkg.sv $(sort $(wildcard rtl/models/*.sv)) $(POWER_BUILD)/cells.v \
  $(TARGETS_SCRIPTS)/power_cells.sv $(POWER_NETLISTS) tb/tsf_tb.sv $(TARGETS_SCRIPTS)/power_window.sv

# The build reruns only when the content of its sources changes.
$(POWER_BUILD)/sources.sha256: $(POWER_BUILD)/cells.v FORCE
	@mkdir -p $(@D)
	@sha256sum $(POWER_SOURCES) tools/power.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_BUILD)/sim/bench: $(POWER_BUILD)/sources.sha256
	@echo "gate-level testbench with tracing, log in $(POWER_BUILD)/build.log"
	@rm -rf $(POWER_BUILD)/sim
	@$(call power_sim_build,$(POWER_BUILD)/sim,$(POWER_SOURCES),$(POWER_BUILD)/build.log) \
	  || { tail -20 $(POWER_BUILD)/build.log; exit 1; }

# The verdicts are read by idle_power.py, so a failed run stops nothing here.
POWER_RUNS := idle workload

$(POWER_RUNS:%=$(POWER_BUILD)/%.log): $(POWER_BUILD)/%.log: $(POWER_BUILD)/sim/bench $(POWER_VECTORS)
	-$(call power_sim_run,$(POWER_BUILD)/sim,$*,,$@)

$(POWER_RUNS:%=$(POWER_BUILD)/%.vcd): $(POWER_BUILD)/%.vcd: $(POWER_BUILD)/%.log
	-from=$$(sed -n 's/^FIGURE window_from_ns //p' $<); to=$$(sed -n 's/^FIGURE window_to_ns //p' $<); \
	  $(call power_sim_run,$(POWER_BUILD)/sim,$*,+dump_file=$@ +dump_from_ns=$$from +dump_to_ns=$$to,$(POWER_BUILD)/$*_dump.log)

define target_idle_power
.PHONY: target-idle-power-$(1)
target-idle-power-$(1): $(POWER_BUILD)/idle.vcd $(POWER_BUILD)/workload.vcd
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/idle_power.py --folder $(POWER_BUILD) --level $(1) --netlist $(POWER_LEVEL_NETLISTS_$(1)) \
	  $(call power_wires,$(1)) --sdc constraints/$(1).func.sdc --scope $(POWER_SCOPES_$(1)) --timer '$(POWER_TIMER)' \
	  --lefs $(POWER_LEFS) --libs $(POWER_CELL_LIBS) $(POWER_MACRO_LIBS)
targets: target-idle-power-$(1)
endef
$(foreach level,tsf_slice tsf_fabric tsf_top,$(eval $(call target_idle_power,$(level))))

# Power of the respin against the base on the same activity
# The changed slice runs in the block beside the base's top and fabric, since the changed top
# holds every switchover to a frame boundary and the base's workload run would then switch none.
# Both dumps thus come from the base's vectors and window, each with its own routed netlists.
RESPIN_POWER_BUILD := $(TARGETS_BUILD)/power_respin
RESPIN_POWER_LAYOUT := build/respin/tsf_slice
RESPIN_POWER_JOBS ?= 2
RESPIN_POWER_BASE = POWER_BUILD=$(POWER_BUILD) TARGETS_STAGE=routed
RESPIN_POWER_CHANGED = POWER_BUILD=$(RESPIN_POWER_BUILD) TARGETS_STAGE=routed RESPIN_POWER_FLAG=--flag-reads \
  POWER_NETLIST_tsf_slice=$(RESPIN_POWER_LAYOUT)/tsf_slice.v POWER_SPEF_tsf_slice=$(RESPIN_POWER_LAYOUT)/tsf_slice.spef
respin_power_measure = $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/respin_power.py measure --level tsf_slice \
  --folder $(1) --netlist $(2) --spef $(3) --sdc constraints/tsf_slice.func.sdc \
  --scope $(POWER_SCOPES_tsf_slice) --lefs $(POWER_LEFS) --libs $(POWER_CELL_LIBS) $(POWER_MACRO_LIBS) \
  --timer '$(POWER_TIMER)' --jobs $(RESPIN_POWER_JOBS) --eco-report $(RESPIN_POWER_LAYOUT)/eco_report.txt --output $(4) \
  $(RESPIN_POWER_FLAG)

# Each revision's power analyses are made in a make of their own, with that revision's dump and netlists.
# The base bench fails the changed slice on its slice STATUS reads after the window, which return
# the missed-replay flag, so the changed slice's run passes with those errors alone.
$(RESPIN_POWER_BUILD)/base/tsf_slice.json $(RESPIN_POWER_BUILD)/respin/tsf_slice.json: $(POWER_BUILD)/workload.vcd \
  $(TARGETS_SCRIPTS)/respin_power.py $(TARGETS_SCRIPTS)/respin_power.tcl
	$(call respin_power_measure,$(POWER_BUILD),$(POWER_NETLIST_tsf_slice),$(POWER_SPEF_tsf_slice),$(@D))

.PHONY: power-respin power-respin-bad
power-respin:
	$(MAKE) $(RESPIN_POWER_BUILD)/base/tsf_slice.json $(RESPIN_POWER_BASE)
	$(MAKE) $(RESPIN_POWER_BUILD)/respin/tsf_slice.json $(RESPIN_POWER_CHANGED)
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/respin_power.py compare --level tsf_slice --base $(RESPIN_POWER_BUILD)/base \
	  --respin $(RESPIN_POWER_BUILD)/respin --limits signoff/tsf_slice.limits.toml \
	  --eco-report $(RESPIN_POWER_LAYOUT)/eco_report.txt > $(RESPIN_POWER_BUILD)/table.txt 2>&1; \
	  status=$$?; cat $(RESPIN_POWER_BUILD)/table.txt; exit $$status

# The comparison must stop without the changed slice's parasitics, on a bench error other than the flag,
# and, for the base under the respin's vectors, on a read that carries the flag instead of lacking it.
power-respin-bad:
	@mkdir -p $(TARGETS_BUILD)/bad
	@$(call respin_power_measure,$(RESPIN_POWER_BUILD),$(RESPIN_POWER_LAYOUT)/tsf_slice.v,\
	  $(TARGETS_BUILD)/bad/respin_power/tsf_slice.spef,$(TARGETS_BUILD)/bad/respin_power) \
	  > $(TARGETS_BUILD)/bad/respin_power.log 2>&1; status=$$?; cat $(TARGETS_BUILD)/bad/respin_power.log; \
	  if [ $$status -eq 2 ] && grep -q "tsf_slice.spef is missing" $(TARGETS_BUILD)/bad/respin_power.log; then \
	  echo "bad input: respin_power stops without the parasitics, as it must"; \
	  else echo "bad input: respin_power gave exit $$status without the parasitics, not 2"; exit 1; fi
	@$(call respin_power_measure,$(TARGETS_BAD)/respin_power,$(RESPIN_POWER_LAYOUT)/tsf_slice.v,\
	  $(RESPIN_POWER_LAYOUT)/tsf_slice.spef,$(TARGETS_BUILD)/bad/respin_power) --flag-reads \
	  > $(TARGETS_BUILD)/bad/respin_power_flag.log 2>&1; status=$$?; cat $(TARGETS_BUILD)/bad/respin_power_flag.log; \
	  if [ $$status -eq 2 ] && grep -q "fails on more than the flag" $(TARGETS_BUILD)/bad/respin_power_flag.log; then \
	  echo "bad input: respin_power stops on a bench error other than the flag, as it must"; \
	  else echo "bad input: respin_power gave exit $$status on a bench error other than the flag, not 2"; exit 1; fi
	@$(call respin_power_measure,$(TARGETS_BAD)/respin_power_missing,$(RESPIN_POWER_LAYOUT)/tsf_slice.v,\
	  $(RESPIN_POWER_LAYOUT)/tsf_slice.spef,$(TARGETS_BUILD)/bad/respin_power) --missing-flag-reads \
	  > $(TARGETS_BUILD)/bad/respin_power_missing.log 2>&1; status=$$?; cat $(TARGETS_BUILD)/bad/respin_power_missing.log; \
	  if [ $$status -eq 2 ] && grep -q "fails on more than the flag" $(TARGETS_BUILD)/bad/respin_power_missing.log; then \
	  echo "bad input: respin_power stops on a read with the flag where it must lack it, as it must"; \
	  else echo "bad input: respin_power gave exit $$status on a read with the flag where it must lack it, not 2"; exit 1; fi

# Power of the changed top against the base on the same activity
# The base's vectors would hold the changed top's first switchover, armed in period 150, past the end
# of their run, so both blocks run the respin's workload vectors (each arm at period 254 of a frame)
# through the base bench, each from a gate-level build of its own netlists. The base block then
# fails only the slice STATUS reads after the window that expect the changed slice's missed-replay flag.
RESPIN_TOP_POWER_BUILD := $(TARGETS_BUILD)/power_respin_top
RESPIN_TOP_VECTORS := build/respin/vectors
RESPIN_TOP_LAYOUTS := build/respin/tsf_top build/respin/tsf_slice
RESPIN_TOP_CHANGED_NETLISTS = POWER_NETLIST_tsf_top=build/respin/tsf_top/tsf_top.v \
  POWER_NETLIST_tsf_slice=build/respin/tsf_slice/tsf_slice.v
RESPIN_TOP_CHANGED_SPEFS = POWER_SPEF_tsf_top=build/respin/tsf_top/tsf_top.spef \
  POWER_SPEF_tsf_slice=build/respin/tsf_slice/tsf_slice.spef
RESPIN_TOP_RUN_ARGS := +report_limit=1000000
RESPIN_TOP_LIMITS := signoff/tsf_slice.limits.toml signoff/tsf_fabric.limits.toml
RESPIN_TOP_ECO_REPORTS := build/respin/tsf_top/eco_report.txt \
  $(foreach index,0 1 2 3,u_slice$(index)=build/respin/tsf_slice/eco_report.txt)

# One run of the respin's workload vectors: $(call respin_top_run,NAME,BUILD)
# The bench reads its vectors from tb/vectors under the folder that it runs in.
define respin_top_run
$(RESPIN_TOP_POWER_BUILD)/$(1)_run/workload.log: $(RESPIN_TOP_VECTORS)/workload_control.hex
	@rm -rf $$(@D) && mkdir -p $$(@D)/tb
	@ln -s $$(abspath $(RESPIN_TOP_VECTORS)) $$(@D)/tb/vectors
	@cp $(2)/sources.sha256 $$(@D)/sources.sha256
	-cd $$(@D) && $$(call power_sim_run,$$(abspath $(2))/sim,workload,$(RESPIN_TOP_RUN_ARGS),workload.log)

$(RESPIN_TOP_POWER_BUILD)/$(1)_run/workload.vcd: $(RESPIN_TOP_POWER_BUILD)/$(1)_run/workload.log
	-from=$$$$(sed -n 's/^FIGURE window_from_ns //p' $$<); to=$$$$(sed -n 's/^FIGURE window_to_ns //p' $$<); \
	  cd $$(@D) && $$(call power_sim_run,$$(abspath $(2))/sim,workload,$(RESPIN_TOP_RUN_ARGS) \
	  +dump_file=workload.vcd +dump_from_ns=$$$$from +dump_to_ns=$$$$to,workload_dump.log)
endef
$(eval $(call respin_top_run,base,$(POWER_BUILD)))
$(eval $(call respin_top_run,changed,$(RESPIN_TOP_POWER_BUILD)/changed))

respin_top_measure = $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/respin_power.py measure --level tsf_top \
  --folder $(1) --netlist $(POWER_LEVEL_NETLISTS_tsf_top) --spef $(POWER_LEVEL_SPEFS_tsf_top) \
  --sdc constraints/tsf_top.func.sdc --scope $(POWER_SCOPES_tsf_top) --lefs $(POWER_LEFS) \
  --libs $(POWER_CELL_LIBS) $(POWER_MACRO_LIBS) --timer '$(POWER_TIMER)' --jobs 1 \
  --eco-report $(RESPIN_TOP_ECO_REPORTS) --output $(2) $(3)

$(RESPIN_TOP_POWER_BUILD)/base/tsf_top.json: $(RESPIN_TOP_POWER_BUILD)/base_run/workload.vcd \
  $(TARGETS_SCRIPTS)/respin_power.py $(TARGETS_SCRIPTS)/respin_power.tcl
	$(call respin_top_measure,$(RESPIN_TOP_POWER_BUILD)/base_run,$(@D),--missing-flag-reads)

$(RESPIN_TOP_POWER_BUILD)/respin/tsf_top.json: $(RESPIN_TOP_POWER_BUILD)/changed_run/workload.vcd \
  $(TARGETS_SCRIPTS)/respin_power.py $(TARGETS_SCRIPTS)/respin_power.tcl
	$(call respin_top_measure,$(RESPIN_TOP_POWER_BUILD)/changed_run,$(@D))

.PHONY: power-respin-top
power-respin-top:
	$(MAKE) $(POWER_BUILD)/sim/bench TARGETS_STAGE=routed
	$(MAKE) $(RESPIN_TOP_POWER_BUILD)/changed/sim/bench POWER_BUILD=$(RESPIN_TOP_POWER_BUILD)/changed \
	  TARGETS_STAGE=routed $(RESPIN_TOP_CHANGED_NETLISTS)
	$(MAKE) $(RESPIN_TOP_POWER_BUILD)/base/tsf_top.json TARGETS_STAGE=routed
	$(MAKE) $(RESPIN_TOP_POWER_BUILD)/respin/tsf_top.json TARGETS_STAGE=routed $(RESPIN_TOP_CHANGED_NETLISTS) \
	  $(RESPIN_TOP_CHANGED_SPEFS)
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/respin_power.py compare --level tsf_top --base $(RESPIN_TOP_POWER_BUILD)/base \
	  --respin $(RESPIN_TOP_POWER_BUILD)/respin --limits $(RESPIN_TOP_LIMITS) --eco-report $(RESPIN_TOP_ECO_REPORTS) \
	  --parts u_slice0 u_slice1 u_slice2 u_slice3 u_fabric > $(RESPIN_TOP_POWER_BUILD)/table.txt 2>&1; \
	  status=$$?; cat $(RESPIN_TOP_POWER_BUILD)/table.txt; exit $$status

# Each check must fail on its bad input: exit 1, not 0 and not 2.
# $(call target_must_fail,NAME,COMMAND)
define target_must_fail
	@mkdir -p $(TARGETS_BUILD)/bad
	@$(2) > $(TARGETS_BUILD)/bad/$(1).log 2>&1; status=$$?; cat $(TARGETS_BUILD)/bad/$(1).log; \
	  if [ $$status -eq 1 ]; then echo "bad input: $(1) fails, as it must"; \
	  else echo "bad input: $(1) gave exit $$status, not 1"; exit 1; fi
endef

targets-bad:
	$(call target_must_fail,utilization,$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/utilization.py \
	  --def $(TARGETS_BAD)/utilization/tsf_fabric.def --stage routed)
	$(call target_must_fail,channels,$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/channels.py --def $(TARGETS_BAD)/channels/tsf_top.def \
	  --lef $(TARGETS_BAD)/channels/partitions.lef --plan $(TARGETS_BAD)/channels/plan.json)
	$(call target_must_fail,slvt,$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/slvt.py --netlist $(TARGETS_BAD)/slvt/tsf_top.v)
	$(call target_must_fail,ir_budget,$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/ir_budget.py --reports $(TARGETS_BAD)/ir_budget \
	  --configs signoff)
	$(call target_must_fail,top_drop,$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/top_drop.py --odb build/tsf_top/final/tsf_top.odb \
	  --sdc constraints/tsf_top.func.sdc --bumps $(TARGETS_BAD)/top_drop/tsf_top.bumps --libs $(TOP_DROP_LIBS) \
	  --reports build/signoff --tool '$(PNR)' --out $(TARGETS_BUILD)/bad/top_drop)
	$(call target_must_fail,idle_power,$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/idle_power.py --folder $(TARGETS_BAD)/idle_power \
	  --level idle_case --netlist $(TARGETS_BAD)/idle_power/idle_case.v --sdc $(TARGETS_BAD)/idle_power/idle_case.sdc \
	  --no-parasitics --scope bench/dut --timer '$(POWER_TIMER)' --lefs $(POWER_LEFS) --libs $(POWER_CELL_LIBS) \
	  --output $(TARGETS_BUILD)/bad)
	@$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/idle_power.py --folder $(TARGETS_BAD)/idle_power --level idle_case \
	  --netlist $(TARGETS_BAD)/idle_power/idle_case.v --sdc $(TARGETS_BAD)/idle_power/idle_case.sdc \
	  --spef $(TARGETS_BUILD)/bad/idle_case.spef --scope bench/dut --timer '$(POWER_TIMER)' --lefs $(POWER_LEFS) \
	  --libs $(POWER_CELL_LIBS) --output $(TARGETS_BUILD)/bad > $(TARGETS_BUILD)/bad/idle_power_spef.log 2>&1; \
	  status=$$?; cat $(TARGETS_BUILD)/bad/idle_power_spef.log; \
	  if [ $$status -eq 2 ] && grep -q "idle_case.spef is missing" $(TARGETS_BUILD)/bad/idle_power_spef.log; then \
	  echo "bad input: idle_power stops without its parasitics, as it must"; \
	  else echo "bad input: idle_power gave exit $$status without its parasitics, not 2"; exit 1; fi
	@$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/ir_budget.py --reports $(TARGETS_GOOD)/ir_budget --configs signoff \
	  > $(TARGETS_BUILD)/bad/ir_budget_good.log 2>&1 || { cat $(TARGETS_BUILD)/bad/ir_budget_good.log; \
	  echo "good input: ir_budget does not pass"; exit 1; }
	@echo "good input: ir_budget passes"
-include scripts/targets/spares.mk
