# Simulator commands

SIM := poppy sim
SIM_FLAGS := --threads 1 --error-exit 1
SIM_NETLIST_FLAGS := -nospecify
