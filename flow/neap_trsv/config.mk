# neap_trsv layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Layout threads, fixed (see common.mk)
LAYOUT_THREADS = 8

export DESIGN_NAME = neap_trsv
export DESIGN_NICKNAME = neap_trsv
SRAM_MASTERS = fakeram_256x64

# The lane comes in as a hardened block from its own build
export ADDITIONAL_GDS = $(BLOCK_VIEW_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

# Outline
# Derived in Floorplan, Top outline and spine. The port bands of 19 rows along the south
# and north edges come on top of the outline at RTL freeze (534.168 x 266.76).
export DIE_AREA = 0 0 534.168 277.02
export CORE_AREA = $(DIE_AREA)
export PORT_BAND_HEIGHT = 5.13
export PORT_BAND_HALO = 1.08
export LANE_OFFSET = 2.16
export LANE_CHANNEL = 10.152
export SPINE_HEIGHT = 75.6

# Spine
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_PIN_CHANNEL = 10.08
export MACRO_HALO = 1.08
export STORE_PAIR_GAP = 4.32
export STORE_EDGE_OFFSET = 15.12
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/top_pass_place.tcl
export PASS_BAND_WIDTH = 21.6
export PASS_STAGE_ONE_INSET = 130
export PASS_STAGE_TWO_INSET = 100
export PASS_STAGE_ONE = u_passthrough.*_stage1*

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7
export MRB_PIN_SPAN = 40

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# Scan chains: clock domain and scan port bits
export SCAN_CHAINS = clk 32 38 hclk 39 39
export SCAN_PORT_POINT = 0.5 1.0

# Routing layers
export MAX_ROUTING_LAYER = M7

# Placement
# Port paths end on registers in the spine, behind M7 wires over the lanes.
export DONT_BUFFER_PORTS = 1
export OUTPUT_PORT_BUFFER = BUFx12f_ASAP7_75t_R
export OUTPUT_PORT_REACH = 40
export INPUT_PORT_BUFFER = BUFx4f_ASAP7_75t_R
export PORT_TIES = 1
export PORT_BAND_INPUT_BUFFER = BUFx12f_ASAP7_75t_R
export PORT_BAND_OUTPUT_BUFFER = BUFx4f_ASAP7_75t_R
export PORT_BAND_SKIP = clk hclk
export PLACE_DENSITY = 0.55

# Test port trees over the whole die, with the four lanes' pins far apart
# A lane's scan_en pin carries 17.8 fF and allows 115 ps, more than a BUFx4f leaf drives.
export TEST_TREE_PAIRS = 1
export TEST_TREE_BLOCK_LEAF = BUFx12f_ASAP7_75t_R
export TEST_TREE_TRUNK_SPAN = 90

# Clock tree and routing
include $(FLOW_DIR)/cts.mk $(FLOW_DIR)/route.mk

# End the detailed route at 20 iterations, then route the nets at its violations again
# with a new seed before the routed repair. Shorts can stay in one gcell column where the
# lane's scan nets climb from its south port band.
export DETAILED_ROUTE_END_ITERATION = 20
export ROUTE_CLEAN_RETRIES = 2
export ROUTE_CLEAN_REACH = 2
ifneq ($(ROUTED_REPAIR_HOOK),)
export ROUTE_REPAIR_SCRIPT := $(ROUTED_REPAIR_HOOK)
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_clean_hook.tcl
endif
