# Flow settings shared by both levels

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_SCRIPTS := $(abspath $(FLOW_DIR)/scripts)

export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT

# Threads
PNR_THREADS ?= 4
export NUM_CORES = $(PNR_THREADS)

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)
export FLOW_SDC_COPY = $(FLOW_SDC)

# Corners
# The fakeram views are typical only, so the same file serves both corners.
export CORNER = WC
export CORNERS = slow fast
SRAM_LIBS = $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SRAM_LEFS = $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(BLOCK_VIEW_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(BLOCK_VIEW_SLOW_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(BLOCK_VIEW_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(BLOCK_VIEW_FAST_LIBS)

# Cells
# The platform assigns DONT_USE_CELLS after this file is read, hence the override.
# Scan flops stay usable so that the resizer can size them after the swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFL* DFFHQx4* DHL* DLL*
export SCAN_FLOP_MASTERS = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4
export SCAN_MAX_LENGTH = 2000

# Floorplan
export PLACE_SITE = asap7sc7p5t
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export REMOVE_ABC_BUFFERS = 0
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_supplies.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/eco_headroom.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/eco_headroom_release.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export ECO_HEADROOM_DENSITY = 55
export ECO_HEADROOM_DEPTH = 8.1
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export CTS_CLOCK_LAYER = M5
export SRAM_CLOCK_LEAD = 50
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# Reports
export SKIP_REPORT_METRICS = 1
