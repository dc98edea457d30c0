# Synthesis targets

LANE_SYNTH := $(BUILD)/trsv_lane/synth
TOP_SYNTH := $(BUILD)/neap_trsv/synth

# Slow-corner timing view of the placed lane, written by the layout flow.
# Until it exists the top sees the lane as its RTL ports alone. The view is no
# prerequisite, so that synthesis of the top never starts the lane's layout.
LANE_VIEW_SLOW ?= $(BUILD)/trsv_lane/abstract/trsv_lane_slow.lib
LANE_VIEW := $(wildcard $(LANE_VIEW_SLOW))

.PHONY: synth synth-lane synth-top
synth: synth-lane synth-top
synth-lane: $(LANE_SYNTH)/trsv_lane.v
synth-top: $(TOP_SYNTH)/neap_trsv.v

$(LANE_SYNTH)/trsv_lane.v: $(RTL_LANE) constraints/trsv_lane.sdc $(SYNTH_SCRIPT)
	$(call synth_run,trsv_lane,$(RTL_LANE),constraints/trsv_lane.sdc,$(LANE_SYNTH),rst_n,$(LANE_MACROS),none,none)

$(TOP_SYNTH)/neap_trsv.v: $(RTL_TOP) constraints/neap_trsv.sdc $(SYNTH_SCRIPT)
	$(call synth_run,neap_trsv,$(RTL_TOP),constraints/neap_trsv.sdc,$(TOP_SYNTH),rst_n hresetn,$(TOP_MACROS),trsv_lane,$(or $(LANE_VIEW),none))
