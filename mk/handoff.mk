# Hand-off views of both revisions

HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
TOP_VIEWS := $(TOP_DIR)/abstract
TOP_B0_VIEWS := $(TOP_DIR)/b0/abstract

# Top views, one corner a session
# views folder, flow, layout, lane views
define top_view_rules
$(1)/neap_trsv.lef: $(3) $(4)/trsv_lane.lef $(FLOW_SCRIPT_DIR)/write_views.tcl
	@mkdir -p $(1)
	for corner in $(LANE_VIEW_CORNERS); do \
	  $$($(2)_FLOW) CORNERS=$$$$corner ABSTRACT_SOURCE=6_final \
	    TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(SRAM_LIBS) $(abspath $(4)/trsv_lane_typical.lib)' \
	    run RUN_SCRIPT=$(abspath $(FLOW_SCRIPT_DIR)/write_views.tcl) RUN_LOG_NAME_STEM=views_$$$$corner || exit 1; \
	  cp $$($(2)_RESULTS)/neap_trsv_$$$$corner.lib $(1)/; \
	done
	cp $$($(2)_RESULTS)/neap_trsv.lef $$@

$(foreach corner,$(LANE_VIEW_CORNERS),$(1)/neap_trsv_$(corner).lib): $(1)/neap_trsv.lef
endef

$(eval $(call top_view_rules,$(TOP_VIEWS),top,$(TOP_DIR)/final.gds,$(LANE_VIEWS)))
$(eval $(call top_view_rules,$(TOP_B0_VIEWS),top_B0,$(TOP_DIR)/b0/final.gds,$(LANE_B0_VIEWS)))

.PHONY: views-top b0-views-top
views-top: $(TOP_VIEWS)/neap_trsv.lef
b0-views-top: $(TOP_B0_VIEWS)/neap_trsv.lef

# Views of one level in one revision
# revision, design, flow, layout, views folder, constraints
# Each mode is resolved in a session of its own, with SIGNOFF_MODE cleared because the
# constraints take it before SDC_MODE. The platform has one set of extraction rules, so
# the final SPEF serves every corner and is copied under each corner's name.
define handoff_rules
$(HANDOFF)/$(1)/$(2)/$(2).v: $(4) $(5)/$(2).lef $(6) $(FLOW_SCRIPT_DIR)/write_mode_sdc.tcl
	@mkdir -p $$(@D)
	for mode in $(HANDOFF_MODES); do \
	  SIGNOFF_MODE= SDC_MODE=$$$$mode $$($(3)_FLOW) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPT_DIR)/write_mode_sdc.tcl) \
	    MODE_CONSTRAINTS=$(abspath $(6)) MODE_SDC=$(abspath $(HANDOFF)/$(1)/$(2))/$(2)_$$$$mode.sdc \
	    RUN_LOG_NAME_STEM=handoff_$$$$mode || exit 1; \
	done
	cp $(4) $$(@D)/$(2).gds
	cp $(5)/$(2).lef $(foreach corner,$(LANE_VIEW_CORNERS),$(5)/$(2)_$(corner).lib) $$(@D)/
	for corner in $(LANE_VIEW_CORNERS); do cp $$($(3)_RESULTS)/6_final.spef $$(@D)/$(2)_$$$$corner.spef; done
	cp $$($(3)_RESULTS)/6_final.v $$@
endef

$(eval $(call handoff_rules,a0,trsv_lane,lane,$(LANE_DIR)/final.gds,$(LANE_VIEWS),$(LANE_SDC)))
$(eval $(call handoff_rules,a0,neap_trsv,top,$(TOP_DIR)/final.gds,$(TOP_VIEWS),$(TOP_SDC)))
$(eval $(call handoff_rules,b0,trsv_lane,lane_B0,$(LANE_DIR)/b0/final.gds,$(LANE_B0_VIEWS),constraints/trsv_lane_b0.sdc))
$(eval $(call handoff_rules,b0,neap_trsv,top_B0,$(TOP_DIR)/b0/final.gds,$(TOP_B0_VIEWS),constraints/neap_trsv_b0.sdc))

# ECO inputs beside the B0 views
# The A0 constraints go too, because the B0 constraints read them from their own folder.
define handoff_eco_rules
$(HANDOFF)/b0/$(1)/eco/b0_route.tcl: eco/b0_route.tcl constraints/$(1).sdc constraints/$(1)_b0.sdc
	@mkdir -p $$(@D)/constraints
	cp constraints/$(1).sdc constraints/$(1)_b0.sdc $$(@D)/constraints/
	cp eco/b0_route.tcl $$@
endef

$(eval $(call handoff_eco_rules,trsv_lane))
$(eval $(call handoff_eco_rules,neap_trsv))

# Both revisions, with a README of what was written
# handoff-b0 fails where the B0 top cannot be built, and handoff with it.
HANDOFF_README = @scripts/handoff_readme.sh $(HANDOFF) "$$(git describe --always --dirty 2>/dev/null || echo unknown)" \
  > $(HANDOFF)/README.rst.$@ && mv $(HANDOFF)/README.rst.$@ $(HANDOFF)/README.rst && echo "Hand-off views in $(HANDOFF)"

.PHONY: handoff handoff-a0 handoff-b0
handoff: handoff-a0 handoff-b0
handoff-a0: $(HANDOFF)/a0/trsv_lane/trsv_lane.v $(HANDOFF)/a0/neap_trsv/neap_trsv.v
	$(HANDOFF_README)
handoff-b0: $(HANDOFF)/b0/trsv_lane/trsv_lane.v $(HANDOFF)/b0/neap_trsv/neap_trsv.v \
    $(HANDOFF)/b0/trsv_lane/eco/b0_route.tcl $(HANDOFF)/b0/neap_trsv/eco/b0_route.tcl
	$(HANDOFF_README)
