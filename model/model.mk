# Murphi protocol models, run outside CI

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model model-variants

model: $(MODEL_BUILD)/placement.log $(MODEL_BUILD)/switchover.log

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	$< > $@.part 2>&1 || { tail -n 60 $@.part; exit 1; }
	grep -E 'cover|states,' $@.part
	mv $@.part $@

# Fault variants
# Each variant breaks one rule of the specification and must fail with the
# message given. The silent-refusal variant drops the free clients and the
# cover statements, because an unreached cover also counts as an error and
# its liveness proof over the full model takes about five minutes.
placement-short.edit := s/^  LATENCY: 7;/  LATENCY: 5;/
placement-short.expect := cell left before its slot closed
placement-long.edit := s/^  LATENCY: 7;/  LATENCY: 9;/
placement-long.expect := cell missed the grant of the slot it closed for
placement-full.edit := s/^  FULL_AT_WRITE: 1;/  FULL_AT_WRITE: 0;/
placement-full.expect := overrun of a conforming context
placement-order.edit := s/^  B_FIRST: 0;/  B_FIRST: 1;/
placement-order.expect := grant sent a mixed cell
placement-flight.edit := s/^  COUNT_IN_FLIGHT: 1;/  COUNT_IN_FLIGHT: 0;/
placement-flight.expect := empty slot while its owner points elsewhere
switchover-grant.edit := s/^  OLD_GRANT_RULE: 1;/  OLD_GRANT_RULE: 0;/
switchover-grant.expect := fabric received a cell of the other page
switchover-stamp.edit := s/^  STAMP_EMPTY: 1;/  STAMP_EMPTY: 0;/
switchover-stamp.expect := empty-slot event for a context that sent every cell
switchover-pending.edit := s/^  PENDING_END: 1;/  PENDING_END: 0;/
switchover-pending.expect := ring write executed on a page half in use
switchover-silent.edit := s/^  ANSWER_REFUSED: 1;/  ANSWER_REFUSED: 0;/;s/free: 0..CONTEXTS do/free: CONTEXTS..CONTEXTS do/;/^ *cover /d
switchover-silent.expect := every request answered" violated

MODEL_VARIANTS := placement-short placement-long placement-full placement-order \
  placement-flight switchover-grant switchover-stamp switchover-pending \
  switchover-silent

model-variants: $(MODEL_VARIANTS:%=$(MODEL_BUILD)/variants/%.log)

$(MODEL_BUILD)/variants/%.log: $(MODEL_DIR)/placement.m $(MODEL_DIR)/switchover.m
	mkdir -p $(@D)
	sed -e "$($*.edit)" $(MODEL_DIR)/$(firstword $(subst -, ,$*)).m > $(@D)/$*.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $(@D)/$*.c $(@D)/$*.m
	$(MODEL_CC) -O2 -mcx16 -o $(@D)/$*.verifier $(@D)/$*.c -lpthread
	if $(@D)/$*.verifier > $@.part 2>&1; then echo "$*: no error found"; exit 1; fi
	grep -F '$($*.expect)' $@.part || { tail -n 60 $@.part; exit 1; }
	mv $@.part $@
