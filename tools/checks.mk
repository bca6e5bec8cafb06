# Simulator command lines for the project's own checks

# Four-state simulation of a gate netlist with the kit's cell models: timing paths and checks off
# $(call sim_four_state_netlist,FILE_LIST,TOP,THREADS,CACHE)
sim_four_state_netlist = $(call sim_four_state,$(1),$(2),$(3),$(4)) -nospecify
