# Clock tree settings

# Timing repair runs in the hook, after the constraints are read again with the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export CTS_CLOCK_LAYER = M5

# SRAM clock pins, each behind a buffer of its own, ahead of their input registers
export SRAM_CLOCK_LEAD = 50
export SRAM_CLOCK_BUFFERS = BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R \
  BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R
export SRAM_CLOCK_SLEW = 45

# Clock nets of the top held under an aim at the slow corner (flow/scripts/cts_post.tcl)
# The constraints limit clock paths to 70 ps. The aim leaves room for what routing adds
# to a clock net's placement estimate at the top: 2 ps at the median and up to 11 ps
# (runs/clock-slew-1.rst).
ifeq ($(DESIGN_NAME),neap_trsv)
export CLOCK_NET_SLEW = 55
export CLOCK_NET_CELLS = BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24
export CLOCK_NET_GATES = ICGx1 ICGx2 ICGx3 ICGx4 ICGx5
export CLOCK_NET_ROUNDS = 10
endif

# Split the feed wires with middle buffers
# The lane's longest feed wire left 70.9 ps at its pin buffer's input with none, and the
# top's store macros, up to 160 um from their taps, 99.2 ps with one.
ifeq ($(DESIGN_NAME),neap_trsv)
export SRAM_CLOCK_MIDDLE = 2
else
export SRAM_CLOCK_MIDDLE = 1
endif

# Clock ports of the top, each driven by a buffer in the port band beside its pin
# Driven only by the BUFx4 outside the die over about 100 um, the root buffer's input
# reached 72.0 ps.
ifeq ($(DESIGN_NAME),neap_trsv)
export CLOCK_PORT_BUFFER = BUFx12f_ASAP7_75t_R
endif

# Input port registers of the top, clocked early in place of most hold buffers
# The lead is counted at the fast corner from the mean arrival of the registers of the
# cluster's clock, and the window bounds it at the slow corner, where sign-off holds the
# port registers within 45 ps of that mean. On the routed top of run 27, input paths met
# hold at the fast corner with their registers at the mean but for 139 of 2,746, by up
# to 9.6 ps, which hold repair pads.
ifeq ($(DESIGN_NAME),neap_trsv)
export PORT_CLOCK_LEAD = 12
export PORT_CLOCK_WINDOW = 34
endif
export PORT_CLOCK_SKIP = clk hclk rst_n hresetn scan_en test_mode scan_in*

# Repair margins
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Lane clock pins, delayed to the mean arrival of the top's registers
# The first buffer builds the chain and the list trims its last stage.
ifeq ($(DESIGN_NAME),neap_trsv)
export LANE_CLOCK_BUFFERS = BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R \
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
export LANE_CLOCK_TOLERANCE = 4
endif
