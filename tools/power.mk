# Tool command lines for the power runs

POWER_SIM_THREADS ?= 2

# Gate-level testbench with VCD tracing: $(call power_sim_build,FOLDER,FILES,LOG)
# Gate optimization is off, since with it the build of the synthesized netlists stops
# with an internal error (V3Localize) and most cell pins drop out of the trace.
power_sim_build = $(SIM_VERILATOR) --binary --timing --trace-vcd --trace-underscore --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique \
  -fno-gate -j $(POWER_SIM_THREADS) --top-module power_window --Mdir $(1) -o bench $(2) > $(3) 2>&1

# One run of the testbench: $(call power_sim_run,FOLDER,RUN,PLUSARGS,LOG)
power_sim_run = $(1)/bench +test=$(2) +period_ns=$(or $(TB_PERIOD_NS),0.953674) $(3) > $(4) 2>&1

# Timer for the power sessions
POWER_TIMER ?= laypnr -exit -no_splash -threads 2
