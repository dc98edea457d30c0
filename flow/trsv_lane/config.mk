# trsv_lane layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Layout threads, fixed (see common.mk)
LAYOUT_THREADS = 4

export DESIGN_NAME = trsv_lane
export DESIGN_NICKNAME = trsv_lane
SRAM_MASTERS = fakeram_256x64 fakeram7_256x32 fakeram7_128x64

# Outline
# Derived in Floorplan, Lane outline, at 62% starting utilization.
export LANE_WIDTH = 259.848
export LANE_HEIGHT = 93.42
export DIE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA = $(DIE_AREA)
export UTILIZATION_TARGET = 62

# Macro row
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_macros.tcl
export MACRO_PIN_CHANNEL = 10.08
export MACRO_HALO = 1.08
export MACRO_STACK_GAP = 0.192

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_pins.tcl
export PORT_SPAN = 100

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/lane_pdn.tcl

# Scan chains: clock domain and scan port bits
export SCAN_CHAINS = clk 0 7
export SCAN_PORT_POINT = 0.8 1.0

# Routing layers
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.68

# Clock tree and routing
include $(FLOW_DIR)/cts.mk $(FLOW_DIR)/route.mk
