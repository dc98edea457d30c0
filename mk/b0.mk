# Revision B0: hold and slew ECO on the routed A0 layouts

-include tools/pnr_b0.mk

# Slew margin in percent of each limit, hold and setup margins in ps, most buffers in
# percent of the cells, most rounds of repair and routing, furthest move in um, the
# delay cell that pads the ends that repair leaves with its delay at the fast corner in
# ps, the retries of each detailed route with the reach in um around a violation whose
# nets are routed again, and the buffer sizes that a driver of a net over its limit
# may take, with the slew in ps that they aim at
# The margin of 12 % allows for sign-off's extraction, which read 115.7 ps on a pin of
# the B0 top of run 27 that the ECO's own read under 110 ps with a margin of 8 %.
B0_SETTINGS := B0_SLEW_MARGIN=12 B0_SETUP_MARGIN=5 B0_BUFFER_PERCENT=2 \
  B0_ROUNDS=4 B0_MOVE_LIMIT=10 B0_PAD_CELL=HB1xp67_ASAP7_75t_R B0_PAD_DELAY=15 \
  B0_ROUTE_RETRIES=3 B0_ROUTE_REACH=1 \
  B0_SIZE_UP_CELLS="BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f" B0_SIZE_UP_SLEW=95

# Limits of the B0 checks
B0_LIMITS := B0_ADDED_LIMIT=3 B0_MOVE_LIMIT=10 B0_HOLD_LIMIT=7

# level: short name, design, extra prerequisites, extra variables
define b0_rules
$(1)_B0 := $(BUILD)/$(2)/b0
$(1)_B0_RESULTS := $(BUILD)/$(2)/b0/flow/results/asap7/$(2)/base
$(1)_B0_FLOW = $$($(1)_FLOW) WORK_HOME=$(abspath $(BUILD)/$(2)/b0/flow) \
  FLOW_SDC=$(abspath constraints/$(2)_b0.sdc) $(4)

# Copy the routed A0 layout, which the ECO never writes
$(BUILD)/$(2)/b0/a0/final.odb: $(BUILD)/$(2)/final.odb
	@mkdir -p $$(dir $$@)
	cp $(BUILD)/$(2)/final.def $$($(1)_RESULTS)/6_final.spef $$($(1)_RESULTS)/6_final.v $$(dir $$@)
	cp $$< $$@

$(BUILD)/$(2)/b0/final.gds: $(BUILD)/$(2)/b0/a0/final.odb eco/b0_route.tcl constraints/$(2).sdc \
    constraints/$(2)_b0.sdc $(3)
	rm -rf $(BUILD)/$(2)/b0/flow
	$$($(1)_B0_FLOW) run RUN_SCRIPT=$(abspath eco/b0_route.tcl) RUN_LOG_NAME_STEM=5_4_b0 \
	  B0_INPUT=$(abspath $(BUILD)/$(2)/b0/a0/final.odb) B0_SPEF=$(abspath $(BUILD)/$(2)/b0/a0/6_final.spef) \
	  B0_SDC=$(abspath constraints/$(2)_b0.sdc) $(B0_SETTINGS) $(PNR_B0_VARS)
	$$($(1)_B0_FLOW) PRE_FINAL_REPORT_TCL=$(abspath flow/scripts/final_layers.tcl) do-finish do-gds
	$$(call save_stage,$$($(1)_B0_RESULTS)/6_final.odb,$(BUILD)/$(2)/b0/final)
	cp $$($(1)_B0_RESULTS)/6_final.v $(BUILD)/$(2)/b0/final.v
	cp $$($(1)_B0_RESULTS)/6_final.spef $(BUILD)/$(2)/b0/final.spef
	cp $$($(1)_B0_RESULTS)/6_final.gds $$@
	grep -h '^B0 ' $(BUILD)/$(2)/b0/flow/logs/asap7/$(2)/base/5_4_b0.log

.PHONY: b0-$(1)
b0-$(1): $(BUILD)/$(2)/b0/final.gds
endef

# The lane's views for the top's B0, one corner a session
# The B0 lane keeps its pins and obstructions, so the A0 abstract stays the LEF. The
# abstract written from the B0 lane must equal it, or the top would be built on a
# wrong view. No B0 rule names an A0 target, which would build A0 again after any
# change to its flow.
LANE_B0_VIEWS := $(BUILD)/trsv_lane/b0/abstract

# The lane's hold margin in ps; the top's is with its other settings below.
LANE_B0_SETTINGS := B0_HOLD_MARGIN=3

$(eval $(call b0_rules,lane,trsv_lane,,$(LANE_B0_SETTINGS)))

$(LANE_B0_VIEWS)/trsv_lane.lef: $(BUILD)/trsv_lane/b0/final.gds flow/scripts/write_views.tcl
	@mkdir -p $(LANE_B0_VIEWS)
	for corner in $(LANE_VIEW_CORNERS); do \
	  $(lane_B0_FLOW) CORNERS=$$corner $(LANE_TYPICAL_LIBS) ABSTRACT_SOURCE=6_final run \
	    RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	  cp $(lane_B0_RESULTS)/trsv_lane_$$corner.lib $(LANE_B0_VIEWS)/; \
	  if [ -f $(lane_B0_RESULTS)/trsv_lane_$$corner.latency ]; then \
	    cp $(lane_B0_RESULTS)/trsv_lane_$$corner.latency $(LANE_B0_VIEWS)/; fi; \
	done
	diff -q $(LANE_VIEWS)/trsv_lane.lef $(lane_B0_RESULTS)/trsv_lane.lef
	cp $(BUILD)/trsv_lane/b0/final.gds $(LANE_B0_VIEWS)/trsv_lane.gds
	cp $(LANE_VIEWS)/trsv_lane.lef $@

$(LANE_B0_VIEWS)/trsv_lane_slow.lib $(LANE_B0_VIEWS)/trsv_lane_fast.lib: $(LANE_B0_VIEWS)/trsv_lane.lef

LANE_B0_VIEW_FILES := $(LANE_B0_VIEWS)/trsv_lane.lef $(LANE_B0_VIEWS)/trsv_lane_slow.lib \
  $(LANE_B0_VIEWS)/trsv_lane_fast.lib
TOP_B0_BLOCK_VARS := BLOCK_VIEW_LEFS=$(abspath $(LANE_B0_VIEWS)/trsv_lane.lef) \
  BLOCK_VIEW_SLOW_LIBS=$(abspath $(LANE_B0_VIEWS)/trsv_lane_slow.lib) \
  BLOCK_VIEW_FAST_LIBS=$(abspath $(LANE_B0_VIEWS)/trsv_lane_fast.lib) \
  BLOCK_VIEW_GDS=$(abspath $(LANE_B0_VIEWS)/trsv_lane.gds) \
  BLOCK_LATENCY_SLOW=$(abspath $(LANE_B0_VIEWS)/trsv_lane_slow.latency) \
  BLOCK_LATENCY_FAST=$(abspath $(LANE_B0_VIEWS)/trsv_lane_fast.latency)

# Signal nets of the top with a straight run of 60 um or more, at pins with 50 ps of
# setup slack or more, must come 35 % under the slew limit, and their drivers, port
# band buffers too, may be sized up to BUFx16f and BUFx24 for it. Sign-off's extraction
# read up to 36 ps more slew than the ECO's own on such nets of run 28, and at most
# 6.2 ps more on the rest. The lane's pins read within 7.4 ps of the ECO's own in
# sign-off on run 28, so the lane has no such rule.
#
# Ends of the top behind a net of 60 um of wire or more must hold by 15 ps in the ECO's
# timing (B0_LONG_HOLD_WIRE, B0_LONG_HOLD), where the other ends keep the margin of 3 ps:
# on run 30 sign-off read such an end 10.8 ps under the ECO's timing, and flat timing
# one 5.6 ps under it.
TOP_B0_SETTINGS := B0_LONG_RUN=60 B0_LONG_RUN_MARGIN=35 B0_LONG_RUN_SLACK=50 \
  B0_LONG_RUN_CELLS="BUFx16f BUFx24" B0_HOLD_MARGIN=3 B0_LONG_HOLD_WIRE=60 B0_LONG_HOLD=15

$(eval $(call b0_rules,top,neap_trsv,$(LANE_B0_VIEW_FILES),$(TOP_B0_BLOCK_VARS) $(TOP_B0_SETTINGS)))

.PHONY: b0 b0-views-lane
b0: b0-lane b0-top
b0-views-lane: $(LANE_B0_VIEWS)/trsv_lane.lef

# B0 limits of a level against its A0 layout
# A session that ends without its summary line counts as failed.
B0_CHECK_LEFS = $(if $(filter neap_trsv,$(LEVEL)),$(LANE_VIEWS)/trsv_lane.lef)
.PHONY: check-b0
check-b0:
	@mkdir -p $(CHECK_DIR)/b0
	@log=$(CHECK_DIR)/b0/$(LEVEL).log; \
	B0_LEVEL=$(LEVEL) B0_A0_DEF=$(BUILD)/$(LEVEL)/final.def B0_DEF=$(BUILD)/$(LEVEL)/b0/final.def \
	  B0_BLOCK_LEFS="$(B0_CHECK_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) $(B0_LIMITS) \
	  $(OPENROAD) -exit -no_init scripts/check_b0.tcl > $$log 2>&1; \
	grep -E '^(Checking|cells|PASS|FAIL|check_b0)' $$log; \
	if ! grep -q '^check_b0: ' $$log; then echo "FAIL session: $(LEVEL) ended without a summary, see $$log"; exit 1; fi; \
	grep -q '^check_b0: [0-9]* passed, 0 failed' $$log

# Equivalence of each B0 netlist with the RTL
.PHONY: equiv-b0-lane equiv-b0-top
equiv-b0-lane:
	$(call equiv_run,trsv_lane,$(BUILD)/trsv_lane/b0/equiv,$(BUILD)/trsv_lane/b0/final.odb,$(BUILD)/trsv_lane/synth/stages,clk,$(RTL_LANE),$(LANE_MACROS),)

equiv-b0-top:
	$(call equiv_run,neap_trsv,$(BUILD)/neap_trsv/b0/equiv,$(BUILD)/neap_trsv/b0/final.odb,$(BUILD)/neap_trsv/synth/stages,clk hclk,$(RTL_TOP),$(TOP_MACROS),trsv_lane)

# Equivalence of each B0 netlist with its A0 netlist, scan chains included
.PHONY: equiv-b0-a0-lane equiv-b0-a0-top
equiv-b0-a0-lane:
	$(call equiv_netlists,trsv_lane,$(BUILD)/trsv_lane/b0/equiv_a0,$(BUILD)/trsv_lane/b0/a0/final.odb,$(BUILD)/trsv_lane/b0/final.odb,clk,,,$(LANE_MACROS))

equiv-b0-a0-top:
	$(call equiv_netlists,neap_trsv,$(BUILD)/neap_trsv/b0/equiv_a0,$(BUILD)/neap_trsv/b0/a0/final.odb,$(BUILD)/neap_trsv/b0/final.odb,clk hclk,trsv_lane,$(RTL_TOP),$(TOP_MACROS))

# Flat timing of the B0 top with its B0 lanes, at 10 ps of hold uncertainty
.PHONY: flat-timing-b0
flat-timing-b0:
	@$(MAKE) --no-print-directory flat-timing OUT=$(BUILD)/flat_timing_b0 FLAT_SDC=constraints/neap_trsv_b0.sdc \
	  FLAT_LANE_NETLIST=$(BUILD)/trsv_lane/b0/final.v FLAT_LANE_SPEF=$(BUILD)/trsv_lane/b0/final.spef \
	  FLAT_TOP_NETLIST=$(BUILD)/neap_trsv/b0/final.v FLAT_TOP_SPEF=$(BUILD)/neap_trsv/b0/final.spef
