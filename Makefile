# Neepawa-TSF
LEVELS := tsf_slice tsf_fabric tsf_top

.PHONY: all help
all: place

help:
	@echo "make synth | place | bench | model | check | signoff-early | ci"

-include tools/tools.mk
-include tools/sim.mk
-include flow/flow.mk
-include tb/tb.mk
-include model/model.mk
-include signoff/signoff.mk
