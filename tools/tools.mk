# Tools, libraries and the synthesis and equivalence stages

# Tools
# Thread counts are pinned so that every run repeats exactly.
TOOL_THREADS := 6
SYNTH := gatesyn
PNR := laypnr -threads $(TOOL_THREADS)
SIM_VERILATOR := verilator
SIM_POPPY := poppy
EQUIV := eqcheck

# Hooks that the layout stages source
export ROUTE_REPAIR_HOOK := $(CURDIR)/tools/hooks/route_repair.tcl
export WIRING_CHECK_HOOK := $(CURDIR)/tools/hooks/wiring_check.tcl
TOOL_VERSIONS = $(shell $(SYNTH) --version; $(EQUIV) --version)

# Slow-corner libraries
# LVT comes first, so flops, clock gates and the time unit come from it.
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS := LVT RVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS = $(addprefix $(ASAP7_LIB_DIR)/,fakeram_256x128.lib fakeram7_64x256.lib fakeram7_256x32.lib)

# Design
RTL_LIST := rtl/files.f
RTL_FILES = $(shell grep -v '^\s*\(#\|$$\)' $(RTL_LIST))
SYNTH_LEVELS := tsf_slice tsf_fabric tsf_top
BLACKBOXES_tsf_top := tsf_slice tsf_fabric
SYNTH_SCRIPT := tools/synth.tcl
EQUIV_WRITER := tools/equiv_job.py

# Another netlist to prove, such as the layout's with scan flops
EQUIV_NETLIST ?=
EQUIV_WALL_SECONDS := 5400

.PHONY: FORCE synth equiv
FORCE:

# Content stamps
# A stamp holds the sums of a stage's inputs and is rewritten only when they change,
# so a fresh checkout with new file dates rebuilds nothing.
define write_stamp
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define level_rules
# Synthesis of $(1)
build/$(1)/synth/$(1).v.sha256: FORCE
	$$(call write_stamp,sha256sum $(RTL_LIST) $$(RTL_FILES) constraints/$(1).func.sdc constraints/tsf_common.tcl $(SYNTH_SCRIPT) tools/tools.mk; echo '$$(TOOL_VERSIONS)'; echo '$$(SYNTH_LIBS) $$(MACRO_LIBS)')

build/$(1)/synth/$(1).v: build/$(1)/synth/$(1).v.sha256
	@rm -f $$@
	@echo "synthesis of $(1), log in $$(@D)/$(1).log"
	@RTL_LIST=$(RTL_LIST) SYNTH_LIBS='$$(SYNTH_LIBS)' MACRO_LIBS='$$(MACRO_LIBS)' SYNTH_BLACKBOXES='$(BLACKBOXES_$(1))' \
	  $(SYNTH) $(SYNTH_SCRIPT) $(1) $$(@D) constraints/$(1).func.sdc $(TOOL_THREADS) \
	  > $$(@D)/$(1).log 2>&1 || { rm -f $$@; tail -30 $$(@D)/$(1).log; exit 1; }
	@grep -h "FLOW-04[0-4]" $$(@D)/$(1).log >> $$(@D)/$(1).cells.rpt
	@cat $$(@D)/$(1).cells.rpt

.PHONY: synth-$(1) equiv-$(1)
synth-$(1): build/$(1)/synth/$(1).v

# Equivalence of $(1)
# Only a proof (exit 0) passes.
build/$(1)/equiv/$(1).proof.sha256: FORCE
	$$(call write_stamp,sha256sum $(RTL_LIST) $$(RTL_FILES) $(or $(EQUIV_NETLIST),build/$(1)/synth/$(1).v) $(EQUIV_WRITER) tools/tools.mk; echo '$$(TOOL_VERSIONS)'; echo '$$(SYNTH_LIBS) $$(MACRO_LIBS) $(EQUIV_NETLIST)')

build/$(1)/equiv/$(1).proof: build/$(1)/equiv/$(1).proof.sha256 $(or $(EQUIV_NETLIST),build/$(1)/synth/$(1).v)
	@rm -f $$@
	@echo "equivalence of $(1) and $(or $(EQUIV_NETLIST),its synthesized netlist)"
	@rm -rf $$(@D)/in && mkdir -p $$(@D)/in
	@$(SYNTH) ref --top $(1) $$(addprefix --lib ,$$(SYNTH_LIBS) $$(MACRO_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES_$(1))) \
	  $(if $(EQUIV_NETLIST),--remove-port scan_out) --threads $(TOOL_THREADS) \
	  -o $$(@D)/in/reference.v --findings $$(@D)/in/reference.findings -f $(RTL_LIST) > $$(@D)/reference.log 2>&1 \
	  || { tail -30 $$(@D)/reference.log; exit 1; }
	@python3 $(EQUIV_WRITER) --top $(1) --folder $$(@D) --netlist $(or $(EQUIV_NETLIST),build/$(1)/synth/$(1).v) \
	  $(if $(EQUIV_NETLIST),--scan) --hints build/$(1)/synth/hints --libs $$(SYNTH_LIBS) $$(MACRO_LIBS) \
	  --clocks clk ring_clk --threads $(TOOL_THREADS) --wall $(EQUIV_WALL_SECONDS)
	@cd $$$$(realpath $$(@D)) && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  grep -h "Verdict" eqcheck.out; test $$$$status -eq 0 || { echo "$(1): no proof, exit $$$$status"; exit 1; }; }
	@grep -h "Verdict" $$(@D)/eqcheck.out > $$@

equiv-$(1): build/$(1)/equiv/$(1).proof

endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call level_rules,$(level))))

synth: $(foreach level,$(SYNTH_LEVELS),synth-$(level))

equiv: equiv-tsf_slice equiv-tsf_fabric
