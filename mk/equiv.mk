# Equivalence targets

# Prove the newest saved layout stage of each level, else its synthesis netlist
LAYOUT_STAGES := final eco route cts place floorplan
last_netlist = $(firstword $(wildcard $(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(1)/$(stage).odb)) $(BUILD)/$(1)/synth/$(1).v)

.PHONY: equiv equiv-lane equiv-top
equiv: equiv-lane equiv-top

equiv-lane:
	$(call equiv_run,trsv_lane,$(BUILD)/trsv_lane/equiv,$(call last_netlist,trsv_lane),$(BUILD)/trsv_lane/synth/stages,clk,$(RTL_LANE),$(LANE_MACROS),)

equiv-top:
	$(call equiv_run,neap_trsv,$(BUILD)/neap_trsv/equiv,$(call last_netlist,neap_trsv),$(BUILD)/neap_trsv/synth/stages,clk hclk,$(RTL_TOP),$(TOP_MACROS),trsv_lane)
