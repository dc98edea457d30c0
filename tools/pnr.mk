# Place-and-route bindings: the router runs the OpenROAD flow scripts and the layout hooks

PNR_EXE := /usr/local/bin/laypnr
# Threads of plain scripts; the layout stages pin their own count (flow/common.mk)
PNR_THREADS ?= $(THREADS)

# Clock tree: slew under the 70 ps limit, and a bound on the skew that the tree
# builder would otherwise spend on timing
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 60 -max_skew 40 \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -root_buf BUFx12f_ASAP7_75t_R

# Hooks of the top that use the router's own commands
PNR_TOP_HOOKS := tools/laypnr/bus_layers.tcl
PNR_TOP_VARS = BUS_LAYER_HOOK=$(abspath tools/laypnr/bus_layers.tcl) \
  ROUTED_REPAIR_HOOK=$(abspath tools/laypnr/routed_repair.tcl)
PNR_ROUTE_HOOKS := tools/laypnr/routed_repair.tcl

# One stage of the flow, as make targets of $(FLOW_HOME)/Makefile
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(PNR_EXE) \
  YOSYS_EXE=$(shell command -v yosys) \
  CTS_ARGS="$(PNR_CTS_ARGS)"

# A plain script in a fresh session
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS)
