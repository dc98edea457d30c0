# Flow settings shared by both levels

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_SCRIPTS := $(abspath $(FLOW_DIR)/scripts)

export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT

# Threads
# Placement and routing come out differently at another thread count: the top met setup
# by 6.7 ps at 8 threads and missed it by 0.5 ps at 4 from the same flow. Each level pins
# its count in its own configuration, so that every run of a level, CI's too, repeats
# the same layout whatever THREADS the make call is given.
export NUM_CORES = $(LAYOUT_THREADS)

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
# Scan flops stay usable so that the resizer can size them after the swap. The weak xp
# cells stay barred but for the HB delay cells, which pad hold with about twice the delay
# per area of BUFx2 (HB4xp67 against BUFx2 at the fast corner).
XP_FAMILIES = A2O1A1I A2O1A1O1I AOI21 AOI211 AOI22 AOI221 AOI222 AOI31 AOI311 AOI32 \
  AOI321 AOI322 AOI33 AOI331 AOI332 AOI333 FILLER HA INV MAJI NAND2 NAND3 NAND4 NAND5 \
  NOR2 NOR3 NOR4 NOR5 O2A1O1I OAI21 OAI211 OAI22 OAI221 OAI222 OAI31 OAI311 OAI32 OAI321 \
  OAI322 OAI33 OAI331 OAI332 OAI333 XNOR2 XOR2
override export DONT_USE_CELLS = *x1p*_ASAP7* $(addsuffix xp*_ASAP7*,$(XP_FAMILIES)) \
  ICG* SDFL* DFFL* DFFHQx4* DHL* DLL*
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

# Test port trees, built by location at placement
export TEST_TREE_PORTS = scan_en test_mode
export TEST_TREE_FANOUT = 16
export TEST_TREE_LEAF_SPAN = 40
export TEST_TREE_TRUNK_SPAN = 120
export TEST_TREE_LEAF = BUFx4f_ASAP7_75t_R
export TEST_TREE_TRUNK = BUFx12f_ASAP7_75t_R
export TEST_TREE_INVERTER = INVx8_ASAP7_75t_R

# Reports
export SKIP_REPORT_METRICS = 1
