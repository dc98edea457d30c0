# Synthesis targets

LANE_SYNTH := $(BUILD)/trsv_lane/synth
TOP_SYNTH := $(BUILD)/neap_trsv/synth

# Slow-corner timing view of the routed lane, written by the layout flow
# The top is synthesized against it, so the view is a prerequisite: a top netlist that
# an older view had shaped stayed in one build while CI synthesized another, and the
# two layouts then differed. A clean checkout thus lays out the lane first.
LANE_VIEW_SLOW ?= $(BUILD)/trsv_lane/abstract/trsv_lane_slow.lib

.PHONY: synth synth-lane synth-top
synth: synth-lane synth-top
synth-lane: $(LANE_SYNTH)/trsv_lane.v
synth-top: $(TOP_SYNTH)/neap_trsv.v

$(LANE_SYNTH)/trsv_lane.v: $(RTL_LANE) constraints/trsv_lane.sdc $(SYNTH_SCRIPT)
	$(call synth_run,trsv_lane,$(RTL_LANE),constraints/trsv_lane.sdc,$(LANE_SYNTH),rst_n,$(LANE_MACROS),none,none)

$(TOP_SYNTH)/neap_trsv.v: $(RTL_TOP) constraints/neap_trsv.sdc $(SYNTH_SCRIPT) $(LANE_VIEW_SLOW)
	$(call synth_run,neap_trsv,$(RTL_TOP),constraints/neap_trsv.sdc,$(TOP_SYNTH),rst_n hresetn,$(TOP_MACROS),trsv_lane,$(LANE_VIEW_SLOW))
