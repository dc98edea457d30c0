# Routing settings

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# Skip repair at global route in the top
# That repair buffers every net over a block for sharper edges, which no limit asks
# for. At the top it put 23,618 buffers on 21,479 nets, and the spine's overflow grew
# by a quarter.
# Setup alone is repaired there instead, with a margin for detailed routing.
ifeq ($(DESIGN_NAME),neap_trsv)
export SKIP_INCREMENTAL_REPAIR = 1
export GRT_SETUP_MARGIN = 15
endif

# Repair on the extracted routes of the top, in the router's own hook
ifeq ($(DESIGN_NAME),neap_trsv)
ifneq ($(ROUTED_REPAIR_HOOK),)
export POST_DETAIL_ROUTE_TCL = $(ROUTED_REPAIR_HOOK)
# Margins in ps. At 5 ps, run 12 kept 8.1 ps of setup and 3.7 ps of hold at sign-off, and
# the same flow at another thread count missed setup by 0.5 ps.
export ROUTED_SETUP_MARGIN = 10
export ROUTED_HOLD_MARGIN = 8
# The slew margin is a percentage of each limit. Three rounds at no margin left 78 pins
# over 160 ps at sign-off (run 11); five rounds at 15% left 25 (run 12), and the repair
# ended for want of rounds, each of which took one to three minutes.
export ROUTED_REPAIR_ROUNDS = 12
export ROUTED_SLEW_MARGIN = 15
endif
endif

# Final report, timed on the extracted parasitics at each corner
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
