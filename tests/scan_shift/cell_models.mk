# Kit cell models in every threshold flavour, for the checks' netlist runs

ifndef CHECK_CELL_MODELS
CHECKS_BUILD ?= build/checks
CHECK_CELL_MODELS := $(CHECKS_BUILD)/cells/asap7_cells.v
CHECK_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

$(CHECK_CELL_MODELS): tests/scan_shift/cell_models.py
	python3 tests/scan_shift/cell_models.py --kit $(CHECK_KIT_MODELS) --out $@
endif
