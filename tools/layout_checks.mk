# ACTIVITY RUNS
# Power needs the datapath to switch from the first strobe on, so these
# gate-level runs start every flop at random and every memory and variable at
# 0. From an unknown start the partitions' datapath stays unknown, and the
# workload run stops on an unknown wbo.
# $(1) testbench top, $(2) sources and plusargs, $(3) cell libraries
sim_activity = $(SIM) sim -nospecify --threads $(SIM_THREADS) -initreg random:1 --x-initial 0 --top $(1) \
  $(addprefix -v ,$(3)) $(2)

# Settings of the router's own timer for the flat check.
CHECK_HOOKS := tools/check_hooks.tcl
