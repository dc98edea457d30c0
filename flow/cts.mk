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

# Split the long feed wires to the top's store macros with a third buffer
ifeq ($(DESIGN_NAME),neap_trsv)
export SRAM_CLOCK_MIDDLE = 1
endif

# Input port registers of the top, clocked early in place of hold buffers
# A lead of 40 ps put the first pass-through stage 122.7 ps before the latest register
# of clk, over the 120 ps skew limit.
ifeq ($(DESIGN_NAME),neap_trsv)
export PORT_CLOCK_LEAD = 30
endif
export PORT_CLOCK_SKIP = clk hclk rst_n hresetn scan_en test_mode scan_in*

# Repair margins
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
