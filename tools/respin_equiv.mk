# Equivalence of the respin's changed netlists with the patched RTL, as the
# base's netlists are proved in tools.mk. Read by eco/eco.mk, whose ECO_BUILD
# holds the changed netlists; eco/respin.mk writes the patched RTL.

RESPIN_EQUIV_RTL := build/respin
RESPIN_EQUIV_LEVELS := tsf_slice tsf_top

# Levels proved in two legs, through a synthesis of the patched RTL
RESPIN_EQUIV_TWO_LEGS := tsf_slice

# Reference of LEVEL from the patched RTL, in FOLDER/in:
# $(call respin_equiv_reference,LEVEL,FOLDER,OPTIONS)
define respin_equiv_reference
	@sed 's|^rtl/|$(RESPIN_EQUIV_RTL)/rtl/|' $(RESPIN_EQUIV_RTL)/rtl/files.f > $(2)/files.f
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES_$(1))) \
	  $(3) --threads $(TOOL_THREADS) \
	  -o $(2)/in/reference.v --findings $(2)/in/reference.findings -f $(2)/files.f > $(2)/reference.log 2>&1 \
	  || { tail -30 $(2)/reference.log; exit 1; }
endef

# Job file in FOLDER and its run, with the exit status kept in FOLDER/exit_status:
# $(call respin_equiv_job,LEVEL,FOLDER,OPTIONS)
define respin_equiv_job
	@python3 $(EQUIV_WRITER) --top $(1) --folder $(2) $(3) --libs $(SYNTH_LIBS) $(MACRO_LIBS) \
	  --clocks clk ring_clk --threads $(TOOL_THREADS) --wall $(EQUIV_WALL_SECONDS)
	@cd $$(realpath $(2)) && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_status; }
	@grep -h "Verdict" $(2)/eqcheck.out || true
endef

# A proof of LEVEL's NETLIST against the patched RTL in FOLDER, in one job:
# $(call respin_equiv_prove,LEVEL,NETLIST,FOLDER)
# It takes no hints. Those of the base's synthesis describe the base RTL, and
# with them the changed top ended with no answer (exit 2) after three minutes,
# where it proves in seconds without.
define respin_equiv_prove
	@rm -rf $(3) && mkdir -p $(3)/in
	$(call respin_equiv_reference,$(1),$(3),--remove-port scan_out)
	$(call respin_equiv_job,$(1),$(3),--netlist $(2) --scan)
endef

# Second leg: the synthesized netlist of the patched RTL against LEVEL's
# NETLIST in FOLDER, gates against gates:
# $(call respin_equiv_routed,LEVEL,NETLIST,FOLDER)
# Both hold the synthesis's register and clock gate names, so the job needs no
# hints. The first leg's reference gives the ports of the black boxes.
define respin_equiv_routed
	@rm -rf $(3) && mkdir -p $(3)/in
	@cp $(ECO_BUILD)/$(1)/equiv/synthesized/in/reference.v.boxes $(3)/in/
	$(call respin_equiv_job,$(1),$(3),--golden $(ECO_BUILD)/$(1)/synth/$(1).v --netlist $(2) --scan)
endef

respin_equiv_check = status=$$(cat $(1)/exit_status); test "$$status" = 0 || { echo "$(2): no proof, exit $$status"; exit 1; }

# One job for LEVEL
define respin_equiv_rules
$(ECO_BUILD)/$(1)/equiv/$(1).proof: $(ECO_BUILD)/$(1)/eco.json $(RESPIN_EQUIV_RTL)/copy.done $(EQUIV_WRITER) \
		tools/respin_equiv.mk
	@rm -f $$@
	@echo "equivalence of the changed $(1) and the patched RTL"
	$$(call respin_equiv_prove,$(1),$(ECO_BUILD)/$(1)/$(1).v,$(ECO_BUILD)/$(1)/equiv)
	@$$(call respin_equiv_check,$$(@D),$(1))
	@grep -h "Verdict" $$(@D)/eqcheck.out > $$@
endef

# Two legs for LEVEL
# A proof against the RTL needs the stages of the netlist's own synthesis as
# hints. The changed netlist has none: the base's stages start from the base
# RTL, and a synthesis of the patched RTL draws every cell anew, so with either
# the slice ended with no answer. The first leg proves a new synthesis of the
# patched RTL with its own stages, and the second proves that netlist against
# the changed one.
define respin_equiv_two_leg_rules
$(ECO_BUILD)/$(1)/synth/$(1).v: $(RESPIN_EQUIV_RTL)/copy.done $(SYNTH_SCRIPT) constraints/$(1).func.sdc \
		constraints/tsf_common.tcl tools/tools.mk tools/respin_equiv.mk
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "synthesis of the patched $(1), log in $$(@D)/$(1).log"
	@sed 's|^rtl/|$(RESPIN_EQUIV_RTL)/rtl/|' $(RESPIN_EQUIV_RTL)/rtl/files.f > $$(@D)/files.f
	@RTL_LIST=$$(@D)/files.f SYNTH_LIBS='$$(SYNTH_LIBS)' MACRO_LIBS='$$(MACRO_LIBS)' SYNTH_BLACKBOXES='$(BLACKBOXES_$(1))' \
	  $(SYNTH) $(SYNTH_SCRIPT) $(1) $$(@D) constraints/$(1).func.sdc $(TOOL_THREADS) \
	  > $$(@D)/$(1).log 2>&1 || { rm -f $$@; tail -30 $$(@D)/$(1).log; exit 1; }
	@cat $$(@D)/$(1).cells.rpt

$(ECO_BUILD)/$(1)/equiv/synthesized/$(1).proof: $(ECO_BUILD)/$(1)/synth/$(1).v $(EQUIV_WRITER) tools/respin_equiv.mk
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	@echo "equivalence of the patched RTL and its synthesized $(1)"
	$$(call respin_equiv_reference,$(1),$$(@D))
	$$(call respin_equiv_job,$(1),$$(@D),--netlist $(ECO_BUILD)/$(1)/synth/$(1).v --hints $(ECO_BUILD)/$(1)/synth/hints)
	@$$(call respin_equiv_check,$$(@D),$(1))
	@grep -h "Verdict" $$(@D)/eqcheck.out > $$@

$(ECO_BUILD)/$(1)/equiv/$(1).proof: $(ECO_BUILD)/$(1)/equiv/synthesized/$(1).proof $(ECO_BUILD)/$(1)/eco.json \
		$(EQUIV_WRITER) tools/respin_equiv.mk
	@rm -f $$@
	@echo "equivalence of the synthesized and the changed $(1)"
	$$(call respin_equiv_routed,$(1),$(ECO_BUILD)/$(1)/$(1).v,$$(@D)/routed)
	@$$(call respin_equiv_check,$$(@D)/routed,$(1))
	@cat $$< > $$@
	@grep -h "Verdict" $$(@D)/routed/eqcheck.out >> $$@
endef

$(foreach level,$(filter-out $(RESPIN_EQUIV_TWO_LEGS),$(RESPIN_EQUIV_LEVELS)),$(eval $(call respin_equiv_rules,$(level))))
$(foreach level,$(RESPIN_EQUIV_TWO_LEGS),$(eval $(call respin_equiv_two_leg_rules,$(level))))

define respin_equiv_target
.PHONY: respin-equiv-$(1)
respin-equiv-$(1): $(ECO_BUILD)/$(1)/equiv/$(1).proof
endef

$(foreach level,$(RESPIN_EQUIV_LEVELS),$(eval $(call respin_equiv_target,$(level))))

respin-equiv: $(foreach level,$(RESPIN_EQUIV_LEVELS),respin-equiv-$(level))

# Bad inputs
# The base's routed netlists against the patched RTL must not prove, so the
# proofs above are seen to look at the changes. Two runs of the top's job
# ended once not equivalent (exit 1) and once with no answer (exit 2), so
# either passes here; a proof, a refused job or a tool that could not run does
# not. The slice's first leg must prove, and its second then must not.
RESPIN_EQUIV_BAD_NETLIST ?= $(BUILD)/tsf_top/final/tsf_top.v
RESPIN_EQUIV_BAD_SLICE ?= $(BUILD)/tsf_slice/final/tsf_slice.v

respin_equiv_refused = status=$$(cat $(1)/exit_status); \
	case "$$status" in \
	  1|2) echo "bad input: the base's $(2) is not proved (exit $$status), as it must be" ;; \
	  *) echo "bad input: the base's $(2) gave exit $$status, not 1 or 2"; exit 1 ;; \
	esac

.PHONY: respin-equiv respin-equiv-bad respin-equiv-bad-tsf_slice
respin-equiv-bad: $(RESPIN_EQUIV_RTL)/copy.done
	@echo "equivalence of the base's top and the patched RTL, which must fail"
	$(call respin_equiv_prove,tsf_top,$(RESPIN_EQUIV_BAD_NETLIST),$(ECO_BUILD)/equiv_bad)
	@$(call respin_equiv_refused,$(ECO_BUILD)/equiv_bad,top)

respin-equiv-bad-tsf_slice: $(ECO_BUILD)/tsf_slice/equiv/synthesized/tsf_slice.proof
	@echo "equivalence of the synthesized patched slice and the base's slice, which must fail"
	$(call respin_equiv_routed,tsf_slice,$(RESPIN_EQUIV_BAD_SLICE),$(ECO_BUILD)/equiv_bad_tsf_slice)
	@$(call respin_equiv_refused,$(ECO_BUILD)/equiv_bad_tsf_slice,slice)
