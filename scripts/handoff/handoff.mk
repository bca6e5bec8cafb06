# Hand-off views of both revisions. PNR, PYTHON and the flow's folders come
# from tools/tools.mk, flow/flow.mk and eco/eco.mk, which are read first.

HANDOFF_BASE ?= $(BUILD)
HANDOFF_RESPIN ?= $(or $(ECO_BUILD),$(BUILD)/respin)
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(HANDOFF_BASE)/signoff
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_STA ?= sta
HANDOFF_SCRIPTS := $(PROJECT_DIR)/scripts/handoff
HANDOFF_TOOL := $(PYTHON) $(HANDOFF_SCRIPTS)/handoff.py

HANDOFF_REVISIONS := base respin
HANDOFF_LEVELS := tsf_slice tsf_fabric tsf_top
HANDOFF_PARTITIONS := tsf_slice tsf_fabric
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift

# Checkouts that built each revision's layouts, when they are not this one
HANDOFF_CHECKOUT_base ?= $(PROJECT_DIR)
HANDOFF_CHECKOUT_respin ?= $(PROJECT_DIR)

# Routed layouts: database, parasitics, netlist and GDS of each level.
# The respin changes the slice and the top, and keeps the base's fabric.
HANDOFF_LAYOUT_base_tsf_slice ?= $(HANDOFF_BASE)/tsf_slice/final
HANDOFF_LAYOUT_base_tsf_fabric ?= $(HANDOFF_BASE)/tsf_fabric/final
HANDOFF_LAYOUT_base_tsf_top ?= $(HANDOFF_BASE)/tsf_top/final
HANDOFF_LAYOUT_respin_tsf_slice ?= $(HANDOFF_RESPIN)/tsf_slice
HANDOFF_LAYOUT_respin_tsf_fabric ?= $(HANDOFF_BASE)/tsf_fabric/final
HANDOFF_LAYOUT_respin_tsf_top ?= $(HANDOFF_RESPIN)/tsf_top

# Partition views. The top's are written here, from its routed database.
HANDOFF_VIEWS_base_tsf_slice ?= $(HANDOFF_BASE)/tsf_slice/views
HANDOFF_VIEWS_base_tsf_fabric ?= $(HANDOFF_BASE)/tsf_fabric/views
HANDOFF_VIEWS_respin_tsf_slice ?= $(HANDOFF_RESPIN)/tsf_slice/views
HANDOFF_VIEWS_respin_tsf_fabric ?= $(HANDOFF_BASE)/tsf_fabric/views
HANDOFF_VIEWS_base_tsf_top = $(HANDOFF_WORK)/base/tsf_top/views
HANDOFF_VIEWS_respin_tsf_top = $(HANDOFF_WORK)/respin/tsf_top/views

# Runs that the files come from
HANDOFF_CHANGED_LEVELS := tsf_slice tsf_top
HANDOFF_FINAL_STAGE = $(HANDOFF_BASE)/$(1)/9_final.json
HANDOFF_CHANGE = $(HANDOFF_RESPIN)/$(1)/eco.json
HANDOFF_REPORT_base_tsf_slice ?= $(HANDOFF_SIGNOFF)/tsf_slice/report.json
HANDOFF_REPORT_base_tsf_fabric ?= $(HANDOFF_SIGNOFF)/tsf_fabric/report.json
HANDOFF_REPORT_base_tsf_top ?= $(HANDOFF_SIGNOFF)/tsf_top/report.json
HANDOFF_REPORT_respin_tsf_slice ?= $(HANDOFF_SIGNOFF)/tsf_slice-respin/report.json
HANDOFF_REPORT_respin_tsf_fabric ?= $(HANDOFF_SIGNOFF)/tsf_fabric/report.json
HANDOFF_REPORT_respin_tsf_top ?= $(HANDOFF_SIGNOFF)/tsf_top-respin/report.json

# The respin's scripts, shipped under their paths in the project
HANDOFF_ECO_SCRIPTS = $(RESPIN_PATCHES) eco/eco_slice.tcl eco/eco_top.tcl eco/hold_m1.tcl eco/eco.mk

# One session of the place-and-route tool in the hand-off's work folder:
# $(call handoff_pnr,REVISION,LEVEL,LOG,SCRIPT,ENVIRONMENT)
handoff_pnr = mkdir -p $(HANDOFF_WORK)/$(1)/$(2)/logs && cd $(PROJECT_DIR) && \
	LEVEL=$(2) BUILD_DIR=$(HANDOFF_WORK)/$(1)/$(2) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_THREADS=$(FLOW_THREADS) SETTINGS=$(FLOW_DIR)/$(2).cfg SDC=$(SDC_$(2)) $(5) \
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(HANDOFF_WORK)/$(1)/$(2)/logs/$(3).time \
	$(PNR) -exit -no_splash -log $(HANDOFF_WORK)/$(1)/$(2)/logs/$(3).log $(4)

# Inputs of a level's sessions: its database and parasitics, and for the top
# the partitions' views, which the flow reads from beside the level's folder
handoff_partition_views = $(foreach block,$(HANDOFF_PARTITIONS),\
	$(addprefix $(HANDOFF_VIEWS_$(1)_$(block))/$(block),.lef _slow.lib _fast.lib _typical.lib))
handoff_link_views = $(foreach block,$(HANDOFF_PARTITIONS),mkdir -p $(HANDOFF_WORK)/$(1)/$(block) && \
	ln -sfn $(HANDOFF_VIEWS_$(1)_$(block)) $(HANDOFF_WORK)/$(1)/$(block)/views &&) true
handoff_session_inputs = $(HANDOFF_LAYOUT_$(1)_$(2))/$(2).odb $(HANDOFF_LAYOUT_$(1)_$(2))/$(2).spef \
	$(if $(filter tsf_top,$(2)),$(call handoff_partition_views,$(1)))

# Files of a level in a revision folder, as DESTINATION=SOURCE
handoff_level_files = \
	$(2)/$(2).gds=$(HANDOFF_WORK)/$(1)/$(2)/$(2).gds \
	$(2)/$(2).lef=$(HANDOFF_VIEWS_$(1)_$(2))/$(2).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(2)_$(corner).lib=$(HANDOFF_VIEWS_$(1)_$(2))/$(2)_$(corner).lib) \
	$(2)/$(2).v=$(HANDOFF_LAYOUT_$(1)_$(2))/$(2).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(2)_$(corner).spef=$(HANDOFF_LAYOUT_$(1)_$(2))/$(2).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(2)/$(2).$(mode).sdc=$(HANDOFF_WORK)/$(1)/$(2)/sdc/$(2).$(mode).sdc)

handoff_files_base = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_files,base,$(level)))
handoff_files_respin = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_files,respin,$(level))) \
	$(foreach level,$(HANDOFF_CHANGED_LEVELS),$(level)/eco_report.txt=$(HANDOFF_RESPIN)/$(level)/eco_report.txt) \
	$(foreach script,$(HANDOFF_ECO_SCRIPTS),$(script)=$(PROJECT_DIR)/$(script))

# Scripts and inputs that made each file, for the manifest. A base layout is
# made by the whole flow from the RTL, so it names every file of flow/ and
# constraints/, the synthesis script, the hooks and the RTL. A changed layout
# names what its layout change recorded.
HANDOFF_FLOW_INPUTS = $(sort $(wildcard $(FLOW_DIR)/*) $(wildcard $(PROJECT_DIR)/constraints/*)) \
	$(PROJECT_DIR)/$(SYNTH_SCRIPT) $(ROUTE_REPAIR_HOOK) $(PROJECT_DIR)/$(RTL_LIST) $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
HANDOFF_KIT_GDS_INPUTS = $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/KLayout/asap7.lyp \
	$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(CELL_GDS)

handoff_changed = $(and $(filter respin,$(1)),$(filter $(2),$(HANDOFF_CHANGED_LEVELS)))
handoff_layout_inputs = $(if $(call handoff_changed,$(1),$(2)),$(ECO_INPUTS_$(2)) $(PROJECT_DIR)/eco/eco.mk,\
	$(HANDOFF_FLOW_INPUTS) $(if $(filter tsf_top,$(2)),$(call handoff_partition_views,$(1))))
handoff_database = $(HANDOFF_LAYOUT_$(1)_$(2))/$(2).odb $(HANDOFF_LAYOUT_$(1)_$(2))/$(2).spef
handoff_gds_inputs = $(FLOW_DIR)/gds.py $(HANDOFF_SCRIPTS)/gds_blockages.py $(HANDOFF_LAYOUT_$(1)_$(2))/$(2).def \
	$(HANDOFF_KIT_GDS_INPUTS) $(if $(call handoff_changed,$(1),$(2)),$(PROJECT_DIR)/eco/eco.mk) \
	$(if $(filter tsf_top,$(2)),$(foreach block,$(HANDOFF_PARTITIONS),\
	$(HANDOFF_VIEWS_$(1)_$(block))/$(block).lef $(HANDOFF_LAYOUT_$(1)_$(block))/$(block).gds),$(MACRO_LEFS))
handoff_view_inputs = $(FLOW_DIR)/views.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/$(2).cfg $(SDC_$(2)) $(SDC_SHARED) \
	$(call handoff_database,$(1),$(2)) $(if $(filter tsf_top,$(2)),$(call handoff_partition_views,$(1)))
handoff_sdc_inputs = $(HANDOFF_SCRIPTS)/write_sdc.tcl $(PROJECT_DIR)/constraints/$(2).$(3).sdc $(SDC_SHARED) \
	$(FLOW_DIR)/common.tcl $(FLOW_DIR)/$(2).cfg $(call handoff_database,$(1),$(2)) \
	$(if $(filter tsf_top,$(2)),$(call handoff_partition_views,$(1)))

# Lines of DESTINATION INPUT: $(call handoff_made_from,DESTINATION,INPUTS)
handoff_made_from = $(foreach input,$(2),$(1) $(input)$(HANDOFF_NEWLINE))
define HANDOFF_NEWLINE


endef

handoff_level_made_from = \
	$(call handoff_made_from,$(2)/$(2).gds,$(call handoff_gds_inputs,$(1),$(2))) \
	$(foreach view,.lef _slow.lib _fast.lib _typical.lib,$(call handoff_made_from,$(2)/$(2)$(view),$(call handoff_view_inputs,$(1),$(2)))) \
	$(foreach view,.v _slow.spef _fast.spef _typical.spef,$(call handoff_made_from,$(2)/$(2)$(view),$(call handoff_layout_inputs,$(1),$(2)))) \
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_made_from,$(2)/$(2).$(mode).sdc,$(call handoff_sdc_inputs,$(1),$(2),$(mode))))

handoff_made_from_base = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_made_from,base,$(level)))
handoff_made_from_respin = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_made_from,respin,$(level))) \
	$(foreach level,$(HANDOFF_CHANGED_LEVELS),$(call handoff_made_from,$(level)/eco_report.txt,$(ECO_INPUTS_$(level)) $(PROJECT_DIR)/eco/eco.mk)) \
	$(foreach script,$(HANDOFF_ECO_SCRIPTS),$(call handoff_made_from,$(script),$(PROJECT_DIR)/$(script)))

handoff_records_base = $(foreach level,$(HANDOFF_LEVELS),\
	--final $(level)=$(call HANDOFF_FINAL_STAGE,$(level)) --report $(level)=$(HANDOFF_REPORT_base_$(level)))
handoff_records_respin = $(foreach level,$(HANDOFF_LEVELS),\
	--final $(level)=$(call HANDOFF_FINAL_STAGE,$(level)) --report $(level)=$(HANDOFF_REPORT_respin_$(level))) \
	$(foreach level,$(HANDOFF_CHANGED_LEVELS),--change $(level)=$(call HANDOFF_CHANGE,$(level)) \
	--base-layout $(level)=$(HANDOFF_LAYOUT_base_$(level))/$(level).odb)

# Work of one level in one revision: $(1) revision, $(2) level
define handoff_level
# The database and parasitics are linked where the flow's scripts look for them.
# The stamp holds the sums of every input and changes only with them.
$(HANDOFF_WORK)/$(1)/$(2)/inputs.stamp: $(FLOW_DIR)/views.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/$(2).cfg \
		$(HANDOFF_SCRIPTS)/write_sdc.tcl $(SDC_SHARED) $(foreach mode,$(HANDOFF_MODES),$(PROJECT_DIR)/constraints/$(2).$(mode).sdc) FORCE
	@$(HANDOFF_TOOL) require $(call handoff_session_inputs,$(1),$(2))
	@mkdir -p $$(@D)/final
	@ln -sfn $(HANDOFF_LAYOUT_$(1)_$(2))/$(2).odb $$(@D)/final/$(2).odb
	@ln -sfn $(HANDOFF_LAYOUT_$(1)_$(2))/$(2).spef $$(@D)/final/$(2).spef
	@$(if $(filter tsf_top,$(2)),$(call handoff_link_views,$(1)),true)
	@{ sha256sum $$(filter-out FORCE,$$^) $(call handoff_session_inputs,$(1),$(2)) | cut -c1-64; echo '$(PNR)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# GDS without the placement blockages, which the merge writes on a layer that
# the kit does not name (31/0 at the top). The layout that sign-off reads keeps them.
$(HANDOFF_WORK)/$(1)/$(2)/$(2).gds: $(HANDOFF_LAYOUT_$(1)_$(2))/$(2).gds $(HANDOFF_LAYOUT_$(1)_$(2))/$(2).def \
		$(HANDOFF_SCRIPTS)/gds_blockages.py
	@mkdir -p $$(@D)
	$(PYTHON) $(HANDOFF_SCRIPTS)/gds_blockages.py --gds $$< --def $(HANDOFF_LAYOUT_$(1)_$(2))/$(2).def \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyp --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $$@

# Constraints of each mode, and their reading by the open timer
$(HANDOFF_WORK)/$(1)/$(2)/sdc/$(2).%.sdc: $(HANDOFF_WORK)/$(1)/$(2)/inputs.stamp
	@rm -f $$@
	$$(call handoff_pnr,$(1),$(2),sdc_$$*,$(HANDOFF_SCRIPTS)/write_sdc.tcl,SDC_MODE=$$* SDC=$(PROJECT_DIR)/constraints/$(2).$$*.sdc)

$(HANDOFF_WORK)/$(1)/$(2)/sdc/$(2).%.read: $(HANDOFF_WORK)/$(1)/$(2)/sdc/$(2).%.sdc $(HANDOFF_SCRIPTS)/read_sdc.tcl
	@rm -f $$@
	@$(HANDOFF_TOOL) require $(HANDOFF_LAYOUT_$(1)_$(2))/$(2).v
	@PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(HANDOFF_LAYOUT_$(1)_$(2))/$(2).v TOP=$(2) SDC_FILE=$$< \
	  BLOCK_LIBERTY='$(if $(filter tsf_top,$(2)),$(foreach block,$(HANDOFF_PARTITIONS),$(HANDOFF_VIEWS_$(1)_$(block))/$(block)_fast.lib))' \
	  $(HANDOFF_STA) -no_splash -exit $(HANDOFF_SCRIPTS)/read_sdc.tcl > $$(@D)/read_$$*.log 2>&1 \
	  || { grep -v '^Warning 1212' $$(@D)/read_$$*.log | tail -20; exit 1; }
	@tail -1 $$(@D)/read_$$*.log
	@touch $$@
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
	$(eval $(call handoff_level,$(revision),$(level)))))

# Views of the top, written as the partitions' are, one corner a session
define handoff_top_views
$(HANDOFF_WORK)/$(1)/tsf_top/views/tsf_top.lef: $(HANDOFF_WORK)/$(1)/tsf_top/inputs.stamp
	@rm -f $$(@D)/tsf_top.lef $$(@D)/tsf_top_*.lib
	$$(call handoff_pnr,$(1),tsf_top,views_slow,$(FLOW_DIR)/views.tcl,VIEW_CORNER=slow)
	$$(call handoff_pnr,$(1),tsf_top,views_fast,$(FLOW_DIR)/views.tcl,VIEW_CORNER=fast)
	$$(call handoff_pnr,$(1),tsf_top,views_typical,$(FLOW_DIR)/views.tcl,VIEW_CORNER=typical)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/tsf_top/views/tsf_top_$(corner).lib): \
	$(HANDOFF_WORK)/$(1)/tsf_top/views/tsf_top.lef ;
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_top_views,$(revision))))

# Revision folders, each packed afresh and then held to its manifest. The
# inputs that come from elsewhere are looked for first, so that a missing one
# stops the hand-off before any session runs.
handoff_sources = $(filter-out $(HANDOFF_WORK)/%,$(foreach pair,$(1),$(lastword $(subst =, ,$(pair)))))

define handoff_revision
handoff-inputs-$(1):
	@$(HANDOFF_TOOL) require $(call handoff_sources,$(handoff_files_$(1))) \
	  $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_LAYOUT_$(1)_$(level))/$(level),.gds .def)) \
	  $(foreach level,$(HANDOFF_LEVELS),$(call HANDOFF_FINAL_STAGE,$(level))) \
	  $(if $(filter respin,$(1)),$(foreach level,$(HANDOFF_CHANGED_LEVELS),$(call HANDOFF_CHANGE,$(level))))

handoff-$(1): handoff-inputs-$(1) $(HANDOFF_WORK)/$(1)/tsf_top/views/tsf_top.lef \
		$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(1)/$(level)/$(level).gds) \
		$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
		$(addprefix $(HANDOFF_WORK)/$(1)/$(level)/sdc/$(level).$(mode),.sdc .read)))
	@$(if $(filter respin,$(1)),$(if $(RESPIN_PATCHES),true,echo "handoff: RESPIN_PATCHES of eco/respin.mk is empty"; exit 1),true)
	@$$(file >$(HANDOFF_WORK)/$(1)/made_from.txt,$$(handoff_made_from_$(1)))
	$(HANDOFF_TOOL) pack --out $(HANDOFF_OUT)/$(1) --revision $(1) --project $(PROJECT_DIR) \
	  --checkout $(HANDOFF_CHECKOUT_$(1)) $(addprefix --file ,$(handoff_files_$(1))) $(handoff_records_$(1)) \
	  --made-from $(HANDOFF_WORK)/$(1)/made_from.txt
	$(HANDOFF_TOOL) check $(HANDOFF_OUT)/$(1) --project $(PROJECT_DIR)

handoff-check-$(1):
	$(HANDOFF_TOOL) check $(HANDOFF_OUT)/$(1) --project $(PROJECT_DIR)

.PHONY: handoff-inputs-$(1) handoff-$(1) handoff-check-$(1)
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# Bad inputs of the checks, on hard-linked copies of the base folder: a file
# changed at its size (one load), a file added, a file removed and a manifest
# whose SHA-256 of an input script is not that of the commit must each fail the
# manifest check (exit 1), a layout change record without input sums must stop
# the packing, a constraint on a port that does not exist
# must fail the reading of the constraints, and a missing input must stop the
# packing. A changed file is written anew, so that the base folder's own copy
# stays as it is.
HANDOFF_BAD := $(HANDOFF_OUT)/bad
HANDOFF_BAD_SDC := tsf_slice/tsf_slice.func.sdc

handoff_expect_fail = status=0; $(1) > $(HANDOFF_BAD)/$(2).log 2>&1 || status=$$?; tail -3 $(HANDOFF_BAD)/$(2).log; \
	if [ $$status -eq 1 ]; then echo "bad input $(2): fails, as it must"; \
	else echo "bad input $(2): exit $$status, not 1"; exit 1; fi

handoff-check-bad:
	@test -f $(HANDOFF_OUT)/base/manifest.json || { echo "no base revision folder in $(HANDOFF_OUT): run make handoff"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@for case in changed added removed input_hash; do cp -al $(HANDOFF_OUT)/base $(HANDOFF_BAD)/$$case; done
	@cp $(HANDOFF_BAD)/changed/$(HANDOFF_BAD_SDC) $(HANDOFF_BAD)/changed.sdc
	@sed -i '0,/-pin_load 4.0000/s//-pin_load 5.0000/' $(HANDOFF_BAD)/changed.sdc
	@mv $(HANDOFF_BAD)/changed.sdc $(HANDOFF_BAD)/changed/$(HANDOFF_BAD_SDC)
	@echo 'notes of an integrator' > $(HANDOFF_BAD)/added/tsf_top/notes.txt
	@rm $(HANDOFF_BAD)/removed/tsf_fabric/tsf_fabric_fast.spef
	@$(call handoff_expect_fail,$(HANDOFF_TOOL) check $(HANDOFF_BAD)/changed,changed)
	@$(call handoff_expect_fail,$(HANDOFF_TOOL) check $(HANDOFF_BAD)/added,added)
	@$(call handoff_expect_fail,$(HANDOFF_TOOL) check $(HANDOFF_BAD)/removed,removed)
	@rm $(HANDOFF_BAD)/input_hash/manifest.json
	@$(PYTHON) -c 'import json, sys; manifest = json.load(open(sys.argv[1])); \
	  manifest["inputs"]["flow/gds.py"]["sha256"] = "0" * 64; json.dump(manifest, open(sys.argv[2], "w"), indent=2)' \
	  $(HANDOFF_OUT)/base/manifest.json $(HANDOFF_BAD)/input_hash/manifest.json
	@$(call handoff_expect_fail,$(HANDOFF_TOOL) check $(HANDOFF_BAD)/input_hash --project $(PROJECT_DIR),input_hash)
	@cp $(HANDOFF_OUT)/base/$(HANDOFF_BAD_SDC) $(HANDOFF_BAD)/unknown_port.sdc
	@echo 'set_input_delay 100 -clock clk [get_ports {ing_data_spare}]' >> $(HANDOFF_BAD)/unknown_port.sdc
	@$(call handoff_expect_fail,PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(HANDOFF_OUT)/base/tsf_slice/tsf_slice.v TOP=tsf_slice \
	  SDC_FILE=$(HANDOFF_BAD)/unknown_port.sdc BLOCK_LIBERTY= $(HANDOFF_STA) -no_splash -exit $(HANDOFF_SCRIPTS)/read_sdc.tcl,unknown_port)
	@$(call handoff_expect_fail,$(HANDOFF_TOOL) pack --out $(HANDOFF_BAD)/missing_input --revision base --project $(PROJECT_DIR) \
	  $(addprefix --file ,$(patsubst tsf_top/tsf_top.v=%,tsf_top/tsf_top.v=%.missing,$(handoff_files_base))),missing_input)
	@test ! -e $(HANDOFF_BAD)/missing_input || { echo "bad input missing_input: a folder was written"; exit 1; }
	@$(PYTHON) -c 'import json, sys; record = json.load(open(sys.argv[1])); record.pop("inputs", None); \
	  json.dump(record, open(sys.argv[2], "w"), indent=2)' $(call HANDOFF_CHANGE,tsf_slice) $(HANDOFF_BAD)/no_input_sums.json
	@$(call handoff_expect_fail,$(HANDOFF_TOOL) pack --out $(HANDOFF_BAD)/no_input_sums --revision respin --project $(PROJECT_DIR) \
	  --file tsf_slice/eco_report.txt=$(HANDOFF_RESPIN)/tsf_slice/eco_report.txt --change tsf_slice=$(HANDOFF_BAD)/no_input_sums.json,no_input_sums)
	@test ! -e $(HANDOFF_BAD)/no_input_sums || { echo "bad input no_input_sums: a folder was written"; exit 1; }
	@rm -rf $(HANDOFF_BAD)/changed $(HANDOFF_BAD)/added $(HANDOFF_BAD)/removed $(HANDOFF_BAD)/input_hash

.PHONY: handoff handoff-check-bad
