# Layout flow through placement. PNR, the place-and-route command, comes from the includer.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD ?= $(PROJECT_DIR)/build
FLOW_THREADS ?= 6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

FLOW_LEVELS := tsf_slice tsf_fabric tsf_top

# Netlists and constraints from synthesis; the constraints are read from the
# project folder, since they source their shared part by a relative path.
SDC_SHARED ?= $(PROJECT_DIR)/constraints/tsf_common.tcl
define level_inputs
NETLIST_$(1) ?= $(BUILD)/$(1)/synth/$(1).v
SDC_$(1) ?= $(PROJECT_DIR)/constraints/$(1).func.sdc
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_inputs,$(level))))

CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# One session of the place-and-route tool: $(call pnr,LEVEL,SCRIPT[,ENVIRONMENT,LOG])
pnr = mkdir -p $(BUILD)/$(1)/logs && cd $(PROJECT_DIR) && \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_THREADS=$(FLOW_THREADS) SETTINGS=$(FLOW_DIR)/$(1).cfg \
	NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) $(3) \
	$(PNR) -exit -no_splash -log $(BUILD)/$(1)/logs/$(or $(4),$(2)).log $(FLOW_DIR)/$(2).tcl

# A stage reruns only when the content of its inputs changes: its stamp holds
# their hashes and is rewritten only when these differ, so dates don't matter.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | cut -c1-64; echo '$(PNR)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE
.SECONDEXPANSION:

# Netlist figures
$(BUILD)/%/1_netlist.stamp: $$(NETLIST_$$*) $(FLOW_DIR)/netlist_summary.tcl $(FLOW_DIR)/common.tcl \
		$(FLOW_DIR)/%.cfg $$(VIEWS_$$*) FORCE
	$(stamp)

$(BUILD)/%/1_netlist.json: $(BUILD)/%/1_netlist.stamp
	$(call pnr,$*,netlist_summary)

# Plan of the outline, macros and pins
PLAN_ARGS_tsf_slice =
PLAN_ARGS_tsf_fabric = --slice-plan $(BUILD)/tsf_slice/1_plan.json --top-settings $(FLOW_DIR)/tsf_top.cfg \
	--top-netlist $(NETLIST_tsf_top) --lef $(CELL_LEFS)
PLAN_ARGS_tsf_top = --slice-plan $(BUILD)/tsf_slice/1_plan.json --fabric-plan $(BUILD)/tsf_fabric/1_plan.json
PLAN_INPUTS_tsf_fabric = $(BUILD)/tsf_slice/1_plan.json $(FLOW_DIR)/tsf_top.cfg $(NETLIST_tsf_top)
PLAN_INPUTS_tsf_top = $(BUILD)/tsf_slice/1_plan.json $(BUILD)/tsf_fabric/1_plan.json

$(BUILD)/%/1_plan.stamp: $(BUILD)/%/1_netlist.json $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/%.cfg \
		$$(PLAN_INPUTS_$$*) FORCE
	$(stamp)

$(BUILD)/%/1_plan.json: $(BUILD)/%/1_plan.stamp
	$(PYTHON) $(FLOW_DIR)/floorplan.py $* --settings $(FLOW_DIR)/$*.cfg --summary $(BUILD)/$*/1_netlist.json \
		$(PLAN_ARGS_$*) --out $(BUILD)/$*

# Stages on the database
$(BUILD)/%/1_floorplan.stamp: $(BUILD)/%/1_plan.json $$(SDC_$$*) $(SDC_SHARED) $(FLOW_DIR)/floorplan.tcl \
		$(FLOW_DIR)/common.tcl $$(VIEWS_$$*) FORCE
	$(stamp)

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/1_floorplan.stamp
	$(call pnr,$*,floorplan)

$(BUILD)/%/2_scan.stamp: $(BUILD)/%/1_floorplan.odb $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/common.tcl FORCE
	$(stamp)

$(BUILD)/%/2_scan.odb: $(BUILD)/%/2_scan.stamp
	$(call pnr,$*,scan_swap)

$(BUILD)/%/3_power.stamp: $(BUILD)/%/2_scan.odb $(FLOW_DIR)/power.tcl $(FLOW_DIR)/common.tcl FORCE
	$(stamp)

$(BUILD)/%/3_power.odb: $(BUILD)/%/3_power.stamp
	$(call pnr,$*,power)

$(BUILD)/%/4_placed.stamp: $(BUILD)/%/3_power.odb $$(SDC_$$*) $(SDC_SHARED) $(FLOW_DIR)/place.tcl \
		$(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/common.tcl $$(VIEWS_$$*) FORCE
	$(stamp)

$(BUILD)/%/4_placed.odb: $(BUILD)/%/4_placed.stamp
	$(call pnr,$*,place)

$(BUILD)/%/5_report.stamp: $(BUILD)/%/4_placed.odb $(BUILD)/%/1_netlist.json $$(SDC_$$*) $(SDC_SHARED) \
		$(FLOW_DIR)/report.tcl $(FLOW_DIR)/common.tcl $$(VIEWS_$$*) FORCE
	$(stamp)

$(BUILD)/%/5_report.json: $(BUILD)/%/5_report.stamp
	$(call pnr,$*,report)

# Picture of the placement, drawn by OpenROAD from the DEF and cut to 16 colours
$(PROJECT_DIR)/runs/%_placed.png: $(BUILD)/%/5_report.json $(FLOW_DIR)/picture.tcl
	mkdir -p $(BUILD)/$*/picture
	cd $(BUILD)/$*/picture && QT_QPA_PLATFORM=offscreen LEVEL=$* BUILD_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) \
		IMAGE=$(BUILD)/$*/picture/placed.png $(OPENROAD) -exit -no_splash $(FLOW_DIR)/picture.tcl
	convert $(BUILD)/$*/picture/placed.png -colors 16 PNG8:$@

# Views of a placed partition for the top: abstract LEF and one Liberty file a corner.
# The top reads the slow and fast ones, sign-off the typical one too.
VIEW_LEFS = $(BUILD)/tsf_slice/views/tsf_slice.lef $(BUILD)/tsf_fabric/views/tsf_fabric.lef
VIEWS_tsf_top = $(foreach block,tsf_slice tsf_fabric,$(BUILD)/$(block)/views/$(block).lef \
	$(BUILD)/$(block)/views/$(block)_slow.lib $(BUILD)/$(block)/views/$(block)_fast.lib)

define view_rules
$(BUILD)/$(1)/views/views.stamp: $(BUILD)/$(1)/4_placed.odb $(FLOW_DIR)/views.tcl $(FLOW_DIR)/common.tcl FORCE
	$$(stamp)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/views.stamp
	$$(call pnr,$(1),views,VIEW_CORNER=slow,views_slow)
	$$(call pnr,$(1),views,VIEW_CORNER=fast,views_fast)
	$$(call pnr,$(1),views,VIEW_CORNER=typical,views_typical)

$(foreach corner,slow fast typical,$(BUILD)/$(1)/views/$(1)_$(corner).lib): $(BUILD)/$(1)/views/$(1).lef ;
endef
$(foreach block,tsf_slice tsf_fabric,$(eval $(call view_rules,$(block))))

# Floorplan and scan targets held to the placed design, and the targets by level
define level_targets
check-floorplan-$(1): $(BUILD)/$(1)/4_placed.odb
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) $(FLOW_DIR)/check_floorplan.py --def $(BUILD)/$(1)/4_placed.def \
		--settings $(FLOW_DIR)/$(1).cfg $(if $(filter tsf_top,$(1)),--lef $(VIEW_LEFS))

floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
place-$(1): $(BUILD)/$(1)/4_placed.odb
layout-$(1): $(BUILD)/$(1)/5_report.json $(PROJECT_DIR)/runs/$(1)_placed.png check-floorplan-$(1)

# The placed netlist against the RTL, with scan held off
equiv-placed-$(1): $(BUILD)/$(1)/4_placed.odb
	$$(MAKE) equiv-$(1) EQUIV_NETLIST=build/$(1)/4_placed.v

.PHONY: check-floorplan-$(1) floorplan-$(1) place-$(1) layout-$(1) equiv-placed-$(1)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_targets,$(level))))

place: $(foreach level,$(FLOW_LEVELS),place-$(level))
layout: $(foreach level,$(FLOW_LEVELS),layout-$(level))

.PHONY: place layout
.SECONDARY:
