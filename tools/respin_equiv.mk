# Equivalence of the respin's changed netlists with the patched RTL, as the
# base's netlists are proved in tools.mk. Read by eco/eco.mk, whose ECO_BUILD
# holds the changed netlists; eco/respin.mk writes the patched RTL.

RESPIN_EQUIV_RTL := build/respin
RESPIN_EQUIV_LEVELS := tsf_slice tsf_top

# A proof of LEVEL's NETLIST against the patched RTL in FOLDER:
# $(call respin_equiv_prove,LEVEL,NETLIST,FOLDER)
# It takes no hints. Those of the base's synthesis describe the base RTL, and
# with them the changed top ended with no answer (exit 2) after three minutes,
# where it proves in seconds without.
define respin_equiv_prove
	@rm -rf $(3) && mkdir -p $(3)/in
	@sed 's|^rtl/|$(RESPIN_EQUIV_RTL)/rtl/|' $(RESPIN_EQUIV_RTL)/rtl/files.f > $(3)/files.f
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES_$(1))) \
	  --remove-port scan_out --threads $(TOOL_THREADS) \
	  -o $(3)/in/reference.v --findings $(3)/in/reference.findings -f $(3)/files.f > $(3)/reference.log 2>&1 \
	  || { tail -30 $(3)/reference.log; exit 1; }
	@python3 $(EQUIV_WRITER) --top $(1) --folder $(3) --netlist $(2) --scan --libs $(SYNTH_LIBS) $(MACRO_LIBS) \
	  --clocks clk ring_clk --threads $(TOOL_THREADS) --wall $(EQUIV_WALL_SECONDS)
	@cd $$(realpath $(3)) && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_status; }
endef

define respin_equiv_rules
$(ECO_BUILD)/$(1)/equiv/$(1).proof: $(ECO_BUILD)/$(1)/eco.json $(RESPIN_EQUIV_RTL)/copy.done $(EQUIV_WRITER) \
		tools/respin_equiv.mk
	@rm -f $$@
	@echo "equivalence of the changed $(1) and the patched RTL"
	$$(call respin_equiv_prove,$(1),$(ECO_BUILD)/$(1)/$(1).v,$(ECO_BUILD)/$(1)/equiv)
	@grep -h "Verdict" $$(@D)/eqcheck.out || true
	@status=$$$$(cat $$(@D)/exit_status); test "$$$$status" = 0 || { echo "$(1): no proof, exit $$$$status"; exit 1; }
	@grep -h "Verdict" $$(@D)/eqcheck.out > $$@

.PHONY: respin-equiv-$(1)
respin-equiv-$(1): $(ECO_BUILD)/$(1)/equiv/$(1).proof
endef

$(foreach level,$(RESPIN_EQUIV_LEVELS),$(eval $(call respin_equiv_rules,$(level))))

respin-equiv: $(foreach level,$(RESPIN_EQUIV_LEVELS),respin-equiv-$(level))

# The base's routed top against the patched RTL must not prove, so the proof
# above is seen to look at the switchover. Two runs of the same job ended once
# not equivalent (exit 1) and once with no answer (exit 2), so either passes
# here; a proof, a refused job or a tool that could not run does not.
RESPIN_EQUIV_BAD_NETLIST ?= $(BUILD)/tsf_top/final/tsf_top.v

.PHONY: respin-equiv respin-equiv-bad
respin-equiv-bad: $(RESPIN_EQUIV_RTL)/copy.done
	@echo "equivalence of the base's top and the patched RTL, which must fail"
	$(call respin_equiv_prove,tsf_top,$(RESPIN_EQUIV_BAD_NETLIST),$(ECO_BUILD)/equiv_bad)
	@grep -h "Verdict" $(ECO_BUILD)/equiv_bad/eqcheck.out || true
	@status=$$(cat $(ECO_BUILD)/equiv_bad/exit_status); \
	  case "$$status" in \
	    1|2) echo "bad input: the base's top is not proved (exit $$status), as it must be" ;; \
	    *) echo "bad input: the base's top gave exit $$status, not 1 or 2"; exit 1 ;; \
	  esac
