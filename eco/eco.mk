# Layout change of the respin on the routed databases. PNR, PYTHON and the
# flow's folders and libraries come from tools/tools.mk and flow/flow.mk.

ECO_BUILD ?= $(BUILD)/respin
ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyp
ECO_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
ECO_XOR_THREADS ?= 4

# Start database and GDS of each level: the base's final layout unless given
ECO_START_tsf_slice ?= $(BUILD)/tsf_slice/final/tsf_slice.odb
ECO_BASE_GDS_tsf_slice ?= $(BUILD)/tsf_slice/final/tsf_slice.gds
ECO_START_tsf_top ?= $(BUILD)/tsf_top/final/tsf_top.odb
ECO_BASE_GDS_tsf_top ?= $(BUILD)/tsf_top/final/tsf_top.gds

# The partitions' views and the fabric's GDS, which the top reads as the base made them
ECO_VIEWS ?= $(BUILD)
ECO_FABRIC_GDS ?= $(BUILD)/tsf_fabric/final/tsf_fabric.gds

# One session of the place-and-route tool on a level's change: $(call eco_pnr,LEVEL,SCRIPT)
eco_pnr = mkdir -p $(ECO_BUILD)/$(1)/logs && cd $(PROJECT_DIR) && \
	LEVEL=$(1) BUILD_DIR=$(ECO_BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_THREADS=$(FLOW_THREADS) SETTINGS=$(FLOW_DIR)/$(1).cfg SDC=$(SDC_$(1)) ECO_START=$(ECO_START_$(1)) \
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(ECO_BUILD)/$(1)/logs/$(2).time \
	$(PNR) -exit -no_splash -log $(ECO_BUILD)/$(1)/logs/$(2).log $(PROJECT_DIR)/eco/$(2).tcl

# The record of a change gets the SHA-256 of every script and input of the
# session, so that the hand-off can trace the changed layout to its files.
eco_record = $(ECO_PYTHON) $(PROJECT_DIR)/scripts/handoff/handoff.py record --record $(ECO_BUILD)/$(1)/eco.json \
	--project $(PROJECT_DIR) $(ECO_INPUTS_$(1))

# Slice: the missed-replay flag
ECO_INPUTS_tsf_slice = $(ECO_START_tsf_slice) $(PROJECT_DIR)/eco/eco_slice.tcl $(PROJECT_DIR)/eco/hold_m1.tcl \
	$(FLOW_DIR)/common.tcl $(FLOW_DIR)/tsf_slice.cfg $(SDC_tsf_slice) $(SDC_SHARED) $(WIRING_CHECK_HOOK)

$(ECO_BUILD)/tsf_slice/eco.json: $(ECO_INPUTS_tsf_slice)
	@rm -f $@
	$(call eco_pnr,tsf_slice,eco_slice)
	@$(call eco_record,tsf_slice) || { rm -f $@; exit 1; }
	@cat $(ECO_BUILD)/tsf_slice/eco_report.txt

# Views of the changed slice, written as the base's are (flow/views.tcl, one
# corner a session) from its changed database and parasitics
eco_views_pnr = mkdir -p $(ECO_BUILD)/tsf_slice/logs && cd $(PROJECT_DIR) && \
	LEVEL=tsf_slice BUILD_DIR=$(ECO_BUILD)/tsf_slice FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_THREADS=$(FLOW_THREADS) SETTINGS=$(FLOW_DIR)/tsf_slice.cfg SDC=$(SDC_tsf_slice) VIEW_CORNER=$(1) \
	$(PNR) -exit -no_splash -log $(ECO_BUILD)/tsf_slice/logs/views_$(1).log $(FLOW_DIR)/views.tcl

$(ECO_BUILD)/tsf_slice/views/views.done: $(ECO_BUILD)/tsf_slice/eco.json $(FLOW_DIR)/views.tcl
	@rm -f $@
	mkdir -p $(ECO_BUILD)/tsf_slice/final
	ln -sfn ../tsf_slice.odb $(ECO_BUILD)/tsf_slice/final/tsf_slice.odb
	ln -sfn ../tsf_slice.spef $(ECO_BUILD)/tsf_slice/final/tsf_slice.spef
	$(call eco_views_pnr,slow)
	$(call eco_views_pnr,fast)
	$(call eco_views_pnr,typical)
	touch $@

# Top: the switchover on a frame boundary
# The top's stages read the partitions' views from beside the level's folder:
# the changed slice's own, and the base's fabric.
ECO_PARTITIONS := tsf_slice tsf_fabric
ECO_VIEW_LEFS = $(foreach block,$(ECO_PARTITIONS),$(ECO_BUILD)/$(block)/views/$(block).lef)

$(ECO_BUILD)/tsf_fabric/views/views.done: $(foreach view,.lef _slow.lib _fast.lib _typical.lib,$(ECO_VIEWS)/tsf_fabric/views/tsf_fabric$(view))
	@rm -f $@
	mkdir -p $(@D)
	cp $^ $(@D)/
	touch $@

ECO_INPUTS_tsf_top = $(ECO_START_tsf_top) $(PROJECT_DIR)/eco/eco_top.tcl $(PROJECT_DIR)/eco/hold_m1.tcl \
	$(FLOW_DIR)/common.tcl $(FLOW_DIR)/tsf_top.cfg $(SDC_tsf_top) $(SDC_SHARED) $(WIRING_CHECK_HOOK) \
	$(foreach block,$(ECO_PARTITIONS),$(foreach view,.lef _slow.lib _fast.lib _typical.lib,\
	$(ECO_BUILD)/$(block)/views/$(block)$(view)))

$(ECO_BUILD)/tsf_top/eco.json: $(filter-out $(ECO_BUILD)/%,$(ECO_INPUTS_tsf_top)) \
		$(foreach block,$(ECO_PARTITIONS),$(ECO_BUILD)/$(block)/views/views.done)
	@rm -f $@
	$(call eco_pnr,tsf_top,eco_top)
	@$(call eco_record,tsf_top) || { rm -f $@; exit 1; }
	@cat $(ECO_BUILD)/tsf_top/eco_report.txt

# GDS of the changed top, with the changed slice inside it
$(ECO_BUILD)/tsf_top/gds.done: $(ECO_BUILD)/tsf_top/eco.json $(ECO_BUILD)/tsf_slice/gds.done $(FLOW_DIR)/gds.py
	$(PYTHON) $(FLOW_DIR)/gds.py --def $(ECO_BUILD)/tsf_top/tsf_top.def --tech $(ECO_TECH) \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(ECO_VIEW_LEFS) \
		--gds $(CELL_GDS) $(ECO_BUILD)/tsf_slice/tsf_slice.gds $(ECO_FABRIC_GDS) --out $(ECO_BUILD)/tsf_top/tsf_top.gds
	touch $@

# GDS of a changed level, merged as the base's is
$(ECO_BUILD)/%/gds.done: $(ECO_BUILD)/%/eco.json $(FLOW_DIR)/gds.py
	$(PYTHON) $(FLOW_DIR)/gds.py --def $(ECO_BUILD)/$*/$*.def --tech $(ECO_TECH) \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
		--allow-empty '^fakeram' --out $(ECO_BUILD)/$*/$*.gds
	touch $@

# Layers through M1 against the base's GDS
eco_xor = $(ECO_PYTHON) $(PROJECT_DIR)/scripts/gds_xor.py --layer-map $(ECO_LAYER_MAP) --tech $(ECO_TECH) \
	--threads $(ECO_XOR_THREADS)

define eco_level
.PHONY: eco-$(1) eco-gds-$(1) eco-xor-$(1)
eco-$(1): $(ECO_BUILD)/$(1)/eco.json
eco-gds-$(1): $(ECO_BUILD)/$(1)/gds.done
eco-xor-$(1): $(ECO_BUILD)/$(1)/gds.done
	$(eco_xor) $(ECO_BASE_GDS_$(1)) $(ECO_BUILD)/$(1)/$(1).gds --report $(ECO_BUILD)/$(1)/xor.txt
endef
$(foreach level,tsf_slice tsf_top,$(eval $(call eco_level,$(level))))

# Bad inputs of the XOR: one M1 shape moved must fail it (exit 1), a change on
# M2 alone must pass, and a missing file must stop it (exit 2).
ECO_XOR_CASES := $(ECO_BUILD)/xor_bad
.PHONY: eco-xor-bad
eco-xor-bad:
	@mkdir -p $(ECO_XOR_CASES)
	$(ECO_PYTHON) tests/cases/xor_bad/generate.py --out $(ECO_XOR_CASES)
	@$(eco_xor) $(ECO_XOR_CASES)/base.gds $(ECO_XOR_CASES)/m1_moved.gds; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "bad input: m1_moved fails, as it must"; \
	  else echo "bad input: m1_moved gave exit $$status, not 1"; exit 1; fi
	@$(eco_xor) $(ECO_XOR_CASES)/base.gds $(ECO_XOR_CASES)/missing.gds; status=$$?; \
	  if [ $$status -eq 2 ]; then echo "bad input: a missing file stops the XOR, as it must"; \
	  else echo "bad input: a missing file gave exit $$status, not 2"; exit 1; fi
	@$(eco_xor) $(ECO_XOR_CASES)/unnamed_base.gds $(ECO_XOR_CASES)/unnamed_moved.gds; status=$$?; \
	  if [ $$status -eq 2 ]; then echo "bad input: a differing layer without a name stops the XOR, as it must"; \
	  else echo "bad input: a differing layer without a name gave exit $$status, not 2"; exit 1; fi
	@$(eco_xor) $(ECO_XOR_CASES)/base.gds $(ECO_XOR_CASES)/m2_moved.gds || \
	  { echo "good input: m2_moved does not pass"; exit 1; }
	@echo "good input: m2_moved passes"
	@$(eco_xor) $(ECO_XOR_CASES)/unnamed_base.gds $(ECO_XOR_CASES)/unnamed_same.gds || \
	  { echo "good input: an equal layer without a name does not pass"; exit 1; }
	@echo "good input: an equal layer without a name passes"

eco: eco-xor-tsf_slice eco-xor-tsf_top
.PHONY: eco

# Equivalence of the changed netlists with the patched RTL
include $(PROJECT_DIR)/tools/respin_equiv.mk

# Sign-off of the respin: the layout changes with their XOR and proofs, then a
# whole run of each changed level (the slice first, since the top's levels
# check reads its verdict), and flat timing of the changed chip. The fabric is
# the base's, signed off with the base.
RESPIN_SIGNOFF_RUNS = $(RESPIN_CASES) switchover switch_faults traffic placement errors ring reset_core jitter reset_release workload
RESPIN_SIGNOFF_VECTORS = $(foreach run,$(RESPIN_SIGNOFF_RUNS),$(RESPIN_VECTORS)/$(run)_control.hex)

# The vectors are made from the recipe, since the respin's runs and folders
# are defined in eco/respin.mk, which is read after this file.
.PHONY: respin-signoff
respin-signoff:
	$(MAKE) $(RESPIN_SIGNOFF_VECTORS)
	$(MAKE) eco-xor-tsf_slice eco-xor-tsf_top eco-xor-bad eco-gate-limit-bad respin-equiv respin-equiv-bad respin-equiv-bad-tsf_slice
	signoff run signoff/respin/tsf_slice.toml $(SIGNOFF_FLAGS)
	signoff run signoff/respin/tsf_top.toml $(SIGNOFF_FLAGS)
	$(MAKE) check-flat-timing-respin
	$(MAKE) -k respin-four-state

# Bad input of the gate count: the slice's change, which takes 11 gates, must
# stop before any rewiring when the limit is lowered to 11.
.PHONY: eco-gate-limit-bad
eco-gate-limit-bad: $(ECO_START_tsf_slice)
	@rm -rf $(ECO_BUILD)/gate_limit_bad
	@mkdir -p $(ECO_BUILD)/gate_limit_bad/logs
	@cd $(PROJECT_DIR) && LEVEL=tsf_slice BUILD_DIR=$(ECO_BUILD)/gate_limit_bad FLOW_DIR=$(FLOW_DIR) \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) SETTINGS=$(FLOW_DIR)/tsf_slice.cfg \
	  SDC=$(SDC_tsf_slice) ECO_START=$(ECO_START_tsf_slice) ECO_GATE_LIMIT=11 \
	  $(PNR) -exit -no_splash -log $(ECO_BUILD)/gate_limit_bad/logs/eco_slice.log $(PROJECT_DIR)/eco/eco_slice.tcl \
	  > /dev/null 2>&1; \
	if grep -q "takes 11 gates, the limit is under 11" $(ECO_BUILD)/gate_limit_bad/logs/eco_slice.log \
	    && [ ! -f $(ECO_BUILD)/gate_limit_bad/tsf_slice.odb ]; then \
	  echo "bad input: 11 gates against a limit under 11 stop the change, as they must"; \
	else echo "bad input: the lowered gate limit did not stop the change"; exit 1; fi

# Pictures of the changed layouts, the change's nets highlighted beside the spare groups
eco_picture = mkdir -p $(ECO_BUILD)/$(1)/picture && cd $(ECO_BUILD)/$(1)/picture && \
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) BUILD_DIR=$(ECO_BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	DEF=$(ECO_BUILD)/$(1)/$(1).def WIRES=1 PICTURE_NETS='respin_*' IMAGE=$(ECO_BUILD)/$(1)/picture/respin.png \
	$(OPENROAD) -exit -no_splash $(FLOW_DIR)/picture.tcl && \
	convert $(ECO_BUILD)/$(1)/picture/respin.png -colors 16 PNG8:$(PROJECT_DIR)/runs/$(1)_respin.png

.PHONY: eco-pictures
eco-pictures: $(ECO_BUILD)/tsf_slice/eco.json $(ECO_BUILD)/tsf_top/eco.json $(FLOW_DIR)/picture.tcl
	$(call eco_picture,tsf_slice)
	$(call eco_picture,tsf_top)
