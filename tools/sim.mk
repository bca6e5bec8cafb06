# Simulator commands for the testbench runs

# Four-state simulation of a bench: $(call sim_four_state,FILE_LIST,TOP,THREADS,CACHE)
sim_four_state = $(SIM_POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(3) --cache $(4)
