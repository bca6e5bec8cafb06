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
NETLIST_$(1) ?= build/$(1)/synth/$(1).v
SDC_$(1) ?= $(PROJECT_DIR)/constraints/$(1).func.sdc
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_inputs,$(level))))

CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# One session of the place-and-route tool: $(call pnr,LEVEL,SCRIPT[,ENVIRONMENT,LOG])
pnr = mkdir -p $(BUILD)/$(1)/logs && cd $(PROJECT_DIR) && \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_THREADS=$(FLOW_THREADS) SETTINGS=$(FLOW_DIR)/$(1).cfg \
	NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) $(3) \
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(BUILD)/$(1)/logs/$(or $(4),$(2)).time \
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
		$(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/%.cfg $$(VIEWS_$$*) FORCE
	$(stamp)

$(BUILD)/%/4_placed.odb: $(BUILD)/%/4_placed.stamp
	$(call pnr,$*,place)

$(BUILD)/%/5_report.stamp: $(BUILD)/%/4_placed.odb $(BUILD)/%/1_netlist.json $$(SDC_$$*) $(SDC_SHARED) \
		$(FLOW_DIR)/report.tcl $(FLOW_DIR)/common.tcl $$(VIEWS_$$*) FORCE
	$(stamp)

$(BUILD)/%/5_report.json: $(BUILD)/%/5_report.stamp
	$(call pnr,$*,report)

# Clock tree, routing and the final database of a partition
$(BUILD)/%/6_cts.stamp: $(BUILD)/%/4_placed.odb $$(SDC_$$*) $(SDC_SHARED) $(FLOW_DIR)/cts.tcl \
		$(FLOW_DIR)/common.tcl $(FLOW_DIR)/%.cfg FORCE
	$(stamp)

$(BUILD)/%/6_cts.odb: $(BUILD)/%/6_cts.stamp
	$(call pnr,$*,cts)

$(BUILD)/%/7_global_route.stamp: $(BUILD)/%/6_cts.odb $$(SDC_$$*) $(SDC_SHARED) $(FLOW_DIR)/global_route.tcl \
		$(FLOW_DIR)/common.tcl $(FLOW_DIR)/%.cfg FORCE
	$(stamp)

$(BUILD)/%/7_global_route.odb: $(BUILD)/%/7_global_route.stamp
	$(call pnr,$*,global_route)

$(BUILD)/%/8_route.stamp: $(BUILD)/%/7_global_route.odb $$(SDC_$$*) $(SDC_SHARED) $(FLOW_DIR)/route.tcl $(FLOW_DIR)/spare_stubs.tcl $(ROUTE_REPAIR_HOOK) \
		$(FLOW_DIR)/common.tcl $(FLOW_DIR)/%.cfg FORCE
	$(stamp)

$(BUILD)/%/8_route.odb: $(BUILD)/%/8_route.stamp
	$(call pnr,$*,route)

$(BUILD)/%/9_final.stamp: $(BUILD)/%/8_route.odb $$(SDC_$$*) $(SDC_SHARED) $(FLOW_DIR)/final.tcl \
		$(FLOW_DIR)/common.tcl $(FLOW_DIR)/%.cfg FORCE
	$(stamp)

$(BUILD)/%/9_final.json: $(BUILD)/%/9_final.stamp
	$(call pnr,$*,final)

# GDS: the final DEF with the kit's cell layouts merged in. The SRAMs have no
# layout in the kit, and their cells stay empty, as the open flow leaves them.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)

$(BUILD)/%/final/gds.stamp: $(BUILD)/%/9_final.json $(FLOW_DIR)/gds.py FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(BUILD)/$*/final/$*.def $(FLOW_DIR)/gds.py | cut -c1-64; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%/final/gds.done: $(BUILD)/%/final/gds.stamp
	$(PYTHON) $(FLOW_DIR)/gds.py --def $(BUILD)/$*/final/$*.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
		--allow-empty '^fakeram' --out $(BUILD)/$*/final/$*.gds
	touch $@

# Pictures, drawn by OpenROAD from a stage's DEF and cut to 16 colours
picture = mkdir -p $(BUILD)/$(1)/picture && cd $(BUILD)/$(1)/picture && \
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	DEF=$(2) WIRES=$(3) IMAGE=$(BUILD)/$(1)/picture/$(4).png $(OPENROAD) -exit -no_splash $(FLOW_DIR)/picture.tcl && \
	convert $(BUILD)/$(1)/picture/$(4).png -colors 16 PNG8:$(PROJECT_DIR)/runs/$(1)_$(4).png

$(PROJECT_DIR)/runs/%_placed.png: $(BUILD)/%/5_report.json $(FLOW_DIR)/picture.tcl
	$(call picture,$*,$(BUILD)/$*/4_placed.def,0,placed)

$(PROJECT_DIR)/runs/%_cts.png: $(BUILD)/%/6_cts.odb $(FLOW_DIR)/picture.tcl
	$(call picture,$*,$(BUILD)/$*/6_cts.def,0,cts)

$(PROJECT_DIR)/runs/%_route.png: $(BUILD)/%/9_final.json $(FLOW_DIR)/picture.tcl
	$(call picture,$*,$(BUILD)/$*/final/$*.def,1,route)

# Views of a routed partition for the top: abstract LEF and one Liberty file a corner,
# each corner in a session of its own. The top reads the slow and fast ones,
# sign-off the typical one too.
VIEW_LEFS = $(BUILD)/tsf_slice/views/tsf_slice.lef $(BUILD)/tsf_fabric/views/tsf_fabric.lef
VIEWS_tsf_top = $(foreach block,tsf_slice tsf_fabric,$(BUILD)/$(block)/views/$(block).lef \
	$(BUILD)/$(block)/views/$(block)_slow.lib $(BUILD)/$(block)/views/$(block)_fast.lib)

define view_rules
$(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).spef: $(BUILD)/$(1)/9_final.json ;

$(BUILD)/$(1)/views/views.stamp: $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).spef $(FLOW_DIR)/views.tcl \
		$(FLOW_DIR)/common.tcl FORCE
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

cts-$(1): $(BUILD)/$(1)/6_cts.odb $(PROJECT_DIR)/runs/$(1)_cts.png
global-route-$(1): $(BUILD)/$(1)/7_global_route.odb
route-$(1): $(BUILD)/$(1)/8_route.odb
final-$(1): $(BUILD)/$(1)/final/gds.done $(PROJECT_DIR)/runs/$(1)_route.png

# The placed netlist against the RTL, with scan held off
equiv-placed-$(1): $(BUILD)/$(1)/4_placed.odb
	$$(MAKE) equiv-$(1) EQUIV_NETLIST=build/$(1)/4_placed.v

.PHONY: check-floorplan-$(1) floorplan-$(1) place-$(1) layout-$(1) equiv-placed-$(1) cts-$(1) \
	global-route-$(1) route-$(1) final-$(1)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_targets,$(level))))

place: $(foreach level,$(FLOW_LEVELS),place-$(level))
layout: $(foreach level,$(FLOW_LEVELS),layout-$(level))
final: final-tsf_slice final-tsf_fabric final-tsf_top

.PHONY: place layout final
.SECONDARY:

# The top from its grid to the GDS. Its stages run the partitions' scripts, or
# wrap them, with the settings of tsf_top_route.cfg, and these rules come ahead
# of the pattern rules above.
TOP_DIR := $(BUILD)/tsf_top
TOP_SETTINGS := $(FLOW_DIR)/tsf_top_route.cfg
TOP_INPUTS = $(SDC_tsf_top) $(SDC_SHARED) $(FLOW_DIR)/common.tcl $(TOP_SETTINGS) $(FLOW_DIR)/top_boundary.tcl \
	$(VIEWS_tsf_top)
top_pnr = $(call pnr,tsf_top,$(1),SETTINGS=$(TOP_SETTINGS))

$(TOP_DIR)/3_power.stamp: $(TOP_DIR)/2_scan.odb $(FLOW_DIR)/top_power.tcl $(FLOW_DIR)/common.tcl \
		$(FLOW_DIR)/tsf_top.cfg $(TOP_SETTINGS) $(FLOW_DIR)/tsf_top.bumps FORCE
	$(stamp)

$(TOP_DIR)/3_power.odb: $(TOP_DIR)/3_power.stamp
	$(call pnr,tsf_top,top_power)

$(TOP_DIR)/6_cts.stamp: $(TOP_DIR)/4_placed.odb $(FLOW_DIR)/top_cts.tcl $(TOP_INPUTS) FORCE
	$(stamp)

$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/6_cts.stamp
	$(call top_pnr,top_cts)

$(TOP_DIR)/7_global_route.stamp: $(TOP_DIR)/6_cts.odb $(FLOW_DIR)/top_global_route.tcl $(FLOW_DIR)/global_route.tcl \
		$(TOP_INPUTS) FORCE
	$(stamp)

$(TOP_DIR)/7_global_route.odb: $(TOP_DIR)/7_global_route.stamp
	$(call top_pnr,top_global_route)

$(TOP_DIR)/8_route.stamp: $(TOP_DIR)/7_global_route.odb $(FLOW_DIR)/top_route.tcl $(FLOW_DIR)/route.tcl $(FLOW_DIR)/spare_stubs.tcl $(ROUTE_REPAIR_HOOK) \
		$(TOP_INPUTS) FORCE
	$(stamp)

$(TOP_DIR)/8_route.odb: $(TOP_DIR)/8_route.stamp
	$(call top_pnr,top_route)

$(TOP_DIR)/9_final.stamp: $(TOP_DIR)/8_route.odb $(FLOW_DIR)/top_final.tcl $(FLOW_DIR)/final.tcl $(TOP_INPUTS) FORCE
	$(stamp)

$(TOP_DIR)/9_final.json: $(TOP_DIR)/9_final.stamp
	$(call top_pnr,top_final)

# GDS of the top: the partitions' own GDS go in beside the kit's cells.
PARTITION_GDS := $(BUILD)/tsf_slice/final/tsf_slice.gds $(BUILD)/tsf_fabric/final/tsf_fabric.gds

$(TOP_DIR)/final/gds.stamp: $(TOP_DIR)/9_final.json $(FLOW_DIR)/gds.py $(BUILD)/tsf_slice/final/gds.done \
		$(BUILD)/tsf_fabric/final/gds.done FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TOP_DIR)/final/tsf_top.def $(FLOW_DIR)/gds.py $(VIEW_LEFS) $(PARTITION_GDS) | cut -c1-64; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_DIR)/final/gds.done: $(TOP_DIR)/final/gds.stamp
	$(PYTHON) $(FLOW_DIR)/gds.py --def $(TOP_DIR)/final/tsf_top.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(VIEW_LEFS) --gds $(CELL_GDS) $(PARTITION_GDS) \
		--out $(TOP_DIR)/final/tsf_top.gds
	touch $@

# A top-level wire crosses a partition only upright on M7, so every horizontal
# one runs in a channel.
check-crossings-tsf_top: $(TOP_DIR)/9_final.json
	$(PYTHON) $(FLOW_DIR)/check_crossings.py --def $(TOP_DIR)/final/tsf_top.def --lef $(VIEW_LEFS)

final-tsf_top: check-crossings-tsf_top

.PHONY: check-crossings-tsf_top
