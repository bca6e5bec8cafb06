# Spare groups at every level
# Included at the end of targets.mk, whose variables and target_must_fail it uses.

SPARES_BUILD := $(TARGETS_BUILD)/spares
SPARES_BAD := tests/cases/spares_bad

# At the top the partitions are blocks, read from their abstracts.
SPARES_LEFS_tsf_top = $(TARGETS_VIEW_LEFS)

define target_spares
.PHONY: target-spares-$(1)
target-spares-$(1):
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/spares.py --def $(call target_def,$(1)) --stage $(TARGETS_STAGE) \
	  $(if $(SPARES_LEFS_$(1)),--lef $(SPARES_LEFS_$(1))) --json $(SPARES_BUILD)/$(1)_$(TARGETS_STAGE).json
targets: target-spares-$(1)
endef
$(foreach level,tsf_slice tsf_fabric tsf_top,$(eval $(call target_spares,$(level))))

# Bad inputs. A misnamed spare or an unread row must stop the check (exit 2), every other
# case must fail it (exit 1), and the good input must pass.
spares_check = $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/spares.py --def $(SPARES_BAD)/$(1).def

.PHONY: target-spares-bad
target-spares-bad:
	$(call target_must_fail,spares_no_spares,$(call spares_check,no_spares))
	$(call target_must_fail,spares_low_share,$(call spares_check,low_share))
	$(call target_must_fail,spares_far_reach,$(call spares_check,far_reach))
	$(call target_must_fail,spares_no_ring_group,$(call spares_check,no_ring_group))
	$(call target_must_fail,spares_wrong_master,$(call spares_check,wrong_master))
	@for case in bad_name bad_row; do \
	  log=$(TARGETS_BUILD)/bad/spares_$$case.log; \
	  $(call spares_check,$$case) > $$log 2>&1; status=$$?; cat $$log; \
	  if [ $$status -eq 2 ] && grep -q '^CANNOT RUN' $$log; then echo "bad input: spares_$$case stops the check, as it must"; \
	  else echo "bad input: spares_$$case gave exit $$status, not 2"; exit 1; fi; \
	done
	@$(call spares_check,good) > $(TARGETS_BUILD)/bad/spares_good.log 2>&1 || { cat $(TARGETS_BUILD)/bad/spares_good.log; \
	  echo "good input: spares does not pass"; exit 1; }
	@echo "good input: spares passes"
targets-bad: target-spares-bad
