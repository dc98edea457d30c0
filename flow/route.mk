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
ifeq ($(DESIGN_NAME),neap_trsv)
export SKIP_INCREMENTAL_REPAIR = 1
endif

# Final report, timed on the extracted parasitics at each corner
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
