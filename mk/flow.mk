# Layout targets for the lane and the top

FLOW_HOME ?= /opt/orfs/flow
LANE_NETLIST ?= $(BUILD)/trsv_lane/synth/trsv_lane.v
LANE_SDC ?= constraints/trsv_lane.sdc
TOP_NETLIST ?= $(BUILD)/neap_trsv/synth/neap_trsv.v
TOP_SDC ?= constraints/neap_trsv.sdc
LANE_ABSTRACT_FROM ?= 6_final

LANE_DIR := $(BUILD)/trsv_lane
TOP_DIR := $(BUILD)/neap_trsv
LANE_VIEWS := $(LANE_DIR)/abstract
FLOW_SCRIPT_DIR := flow/scripts
COMMON_SCRIPTS := flow/common.mk $(FLOW_SCRIPT_DIR)/layout_util.tcl
include flow/eco.mk
include flow/eco_test.mk

.PHONY: FORCE
FORCE:

# Rewrite a key only when the checksum of the listed files and words changes
# A stage runs again when its key or the stage before it is newer than its database, so
# an edit restarts the flow at the first stage that reads it.
define update_key
	@mkdir -p $(dir $@)
	@{ md5sum $(1) | cut -d' ' -f1; echo "$(2)"; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs changed: $@"; fi
endef

# Save a stage database and its DEF under the level folder
define save_stage
	cp $(1) $(2).odb
	ODB_FILE=$(abspath $(2).odb) DEF_FILE=$(abspath $(2).def) \
	  $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(2).def.log 2>&1
endef

# Scripts of the top's route stage alone
TOP_ROUTE_SCRIPTS := $(FLOW_SCRIPT_DIR)/route_clean.tcl $(FLOW_SCRIPT_DIR)/route_clean_hook.tcl

# level: short name, design, netlist, SDC, extra floorplan inputs, extra variables
define level_rules
$(1)_DIR := $(BUILD)/$(2)
$(1)_RESULTS := $(BUILD)/$(2)/flow/results/asap7/$(2)/base
$(1)_FLOW = $$(PNR_FLOW) DESIGN_CONFIG=$(abspath flow/$(2)/config.mk) \
  WORK_HOME=$(abspath $(BUILD)/$(2)/flow) \
  FLOW_NETLIST=$(abspath $(3)) FLOW_SDC=$(abspath $(4)) $(6)

$(BUILD)/$(2)/keys/floorplan.key: FORCE $(3)
	$$(call update_key,$(3) $(4) $(COMMON_SCRIPTS) flow/$(2)/config.mk \
	  $(FLOW_SCRIPT_DIR)/scan_replace.tcl $(FLOW_SCRIPT_DIR)/check_supplies.tcl \
	  $(FLOW_SCRIPT_DIR)/$(1)_macros.tcl $(FLOW_SCRIPT_DIR)/$(1)_pdn.tcl \
	  $(wildcard $(FLOW_SCRIPT_DIR)/$(1)_pass_place.tcl) $(5),$(6))
$(BUILD)/$(2)/keys/place.key: FORCE
	$$(call update_key,$(FLOW_SCRIPT_DIR)/scan_stitch.tcl $(FLOW_SCRIPT_DIR)/$(1)_pins.tcl \
	  $(FLOW_SCRIPT_DIR)/eco_headroom.tcl $(FLOW_SCRIPT_DIR)/eco_headroom_release.tcl \
	  $(FLOW_SCRIPT_DIR)/place_repair.tcl \
	  $(FLOW_SCRIPT_DIR)/constant_trees.tcl,)
$(BUILD)/$(2)/keys/cts.key: FORCE
	$$(call update_key,flow/cts.mk tools/pnr.mk $(FLOW_SCRIPT_DIR)/cts_pre.tcl $(FLOW_SCRIPT_DIR)/cts_post.tcl \
	  $(FLOW_SCRIPT_DIR)/constant_trees.tcl,)
$(BUILD)/$(2)/keys/route.key: FORCE
	$$(call update_key,flow/route.mk $(FLOW_SCRIPT_DIR)/grt_pre.tcl $(FLOW_SCRIPT_DIR)/grt_post.tcl $(PNR_ROUTE_HOOKS),)
$(BUILD)/$(2)/keys/eco.key: FORCE
	$$(call update_key,$(FLOW_SCRIPT_DIR)/eco_route.tcl flow/eco.mk $(PNR_ECO_HOOKS) \
	  $$(if $$(ECO_$(1)),$(ECO_TEST_FILES)),$$(ECO_$(1)))
$(BUILD)/$(2)/keys/final.key: FORCE
	$$(call update_key,$(FLOW_SCRIPT_DIR)/final_timing.tcl $(FLOW_SCRIPT_DIR)/final_layers.tcl,)

$(BUILD)/$(2)/floorplan.odb: $(BUILD)/$(2)/keys/floorplan.key
	$$($(1)_FLOW) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	$$(call save_stage,$$($(1)_RESULTS)/2_floorplan.odb,$(BUILD)/$(2)/floorplan)

$(BUILD)/$(2)/place.odb: $(BUILD)/$(2)/floorplan.odb $(BUILD)/$(2)/keys/place.key
	$$($(1)_FLOW) do-place
	$$(call save_stage,$$($(1)_RESULTS)/3_place.odb,$(BUILD)/$(2)/place)

$(BUILD)/$(2)/cts.odb: $(BUILD)/$(2)/place.odb $(BUILD)/$(2)/keys/cts.key
	$$($(1)_FLOW) do-cts
	$$(call save_stage,$$($(1)_RESULTS)/4_cts.odb,$(BUILD)/$(2)/cts)

$(BUILD)/$(2)/grt.odb: $(BUILD)/$(2)/cts.odb $(BUILD)/$(2)/keys/route.key
	$$($(1)_FLOW) do-5_1_grt
	$$(call save_stage,$$($(1)_RESULTS)/5_1_grt.odb,$(BUILD)/$(2)/grt)

$(BUILD)/$(2)/route.odb: $(BUILD)/$(2)/grt.odb
	$$($(1)_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call save_stage,$$($(1)_RESULTS)/5_route.odb,$(BUILD)/$(2)/route)

# Post-route ECO on the saved routed database, where the level has one; else a copy
$(BUILD)/$(2)/eco.odb: $(BUILD)/$(2)/route.odb $(BUILD)/$(2)/keys/eco.key
	$$(if $$(ECO_$(1)),$$($(1)_FLOW) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPT_DIR)/eco_route.tcl) \
	  ECO_INPUT=$(abspath $(BUILD)/$(2)/route.odb) $$(ECO_SETTINGS) $$(PNR_ECO_VARS) RUN_LOG_NAME_STEM=5_4_eco,cp $(BUILD)/$(2)/route.odb $$($(1)_RESULTS)/5_route.odb)
	$$(if $$(ECO_$(1)),$$($(1)_FLOW) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPT_DIR)/eco_test_slew.tcl) \
	  $$(ECO_TEST_SETTINGS) RUN_LOG_NAME_STEM=5_5_eco_test)
	$$(call save_stage,$$($(1)_RESULTS)/5_route.odb,$(BUILD)/$(2)/eco)

$(BUILD)/$(2)/final.gds: $(BUILD)/$(2)/eco.odb $(BUILD)/$(2)/keys/final.key
	$$($(1)_FLOW) PRE_FINAL_REPORT_TCL=$(abspath $(FLOW_SCRIPT_DIR)/final_layers.tcl) do-finish do-gds
	$$(call save_stage,$$($(1)_RESULTS)/6_final.odb,$(BUILD)/$(2)/final)
	cp $$($(1)_RESULTS)/6_final.gds $$@

# Slow-corner timing and congestion of a saved stage
report-place-$(1) report-cts-$(1) report-route-$(1): report-%-$(1):
	$$($(1)_FLOW) CORNERS=slow run RUN_SCRIPT=$(abspath $(FLOW_SCRIPT_DIR)/report_stage.tcl) \
	  REPORT_STAGE=$$(STAGE_$$*) RUN_LOG_NAME_STEM=report_$$*

# B0 hold and slew estimate from the routed database
.PHONY: b0-estimate-$(1)
b0-estimate-$(1): $(BUILD)/$(2)/final.gds
	$$($(1)_FLOW) run RUN_SCRIPT=$(abspath scripts/b0_estimate.tcl) RUN_LOG_NAME_STEM=b0_estimate \
	  B0_HOLD_UNCERTAINTY=10 B0_MAX_TRANSITION=110 B0_MOVE_LIMIT=10 > $(BUILD)/$(2)/b0_estimate.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(2)/b0_estimate.log; exit 1; }
	grep '^B0 estimate' $(BUILD)/$(2)/b0_estimate.log

.PHONY: floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) gds-$(1)
floorplan-$(1): $(BUILD)/$(2)/floorplan.odb
place-$(1): $(BUILD)/$(2)/place.odb
cts-$(1): $(BUILD)/$(2)/cts.odb
grt-$(1): $(BUILD)/$(2)/grt.odb
route-$(1): $(BUILD)/$(2)/route.odb
eco-$(1): $(BUILD)/$(2)/eco.odb
gds-$(1): $(BUILD)/$(2)/final.gds
endef

STAGE_place := 3_place
STAGE_cts := 4_cts
STAGE_route := 5_route

# The top reads the lane as a hardened block
LANE_VIEW_FILES := $(LANE_VIEWS)/trsv_lane.lef $(LANE_VIEWS)/trsv_lane_slow.lib \
  $(LANE_VIEWS)/trsv_lane_fast.lib $(LANE_VIEWS)/trsv_lane_slow.latency $(LANE_VIEWS)/trsv_lane_fast.latency
TOP_BLOCK_VARS := $(PNR_TOP_VARS) BLOCK_VIEW_LEFS=$(abspath $(LANE_VIEWS)/trsv_lane.lef) \
  BLOCK_VIEW_SLOW_LIBS=$(abspath $(LANE_VIEWS)/trsv_lane_slow.lib) \
  BLOCK_VIEW_FAST_LIBS=$(abspath $(LANE_VIEWS)/trsv_lane_fast.lib) \
  BLOCK_VIEW_GDS=$(abspath $(LANE_VIEWS)/trsv_lane.gds) \
  BLOCK_LATENCY_SLOW=$(abspath $(LANE_VIEWS)/trsv_lane_slow.latency) \
  BLOCK_LATENCY_FAST=$(abspath $(LANE_VIEWS)/trsv_lane_fast.latency)

$(eval $(call level_rules,lane,trsv_lane,$(LANE_NETLIST),$(LANE_SDC),,))
$(eval $(call level_rules,top,neap_trsv,$(TOP_NETLIST),$(TOP_SDC),$(LANE_VIEW_FILES) $(PNR_TOP_HOOKS) $(TOP_ROUTE_SCRIPTS),$(TOP_BLOCK_VARS)))

# Lane views, one corner a session
# The typical view serves power at the top; its libraries are named here, since the
# layout itself is timed at the slow and fast corners only.
LANE_VIEW_CORNERS := slow typical fast
LANE_TYPICAL_LIBS := TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS)'
LANE_ABSTRACT_ODB := $(LANE_DIR)/$(patsubst 3_place,place,$(patsubst 4_cts,cts,$(patsubst 5_route,route,$(patsubst 6_final,final.gds,$(LANE_ABSTRACT_FROM))))).odb
$(LANE_VIEWS)/trsv_lane.lef: $(if $(filter 6_final,$(LANE_ABSTRACT_FROM)),$(LANE_DIR)/final.gds,$(LANE_ABSTRACT_ODB)) \
    $(FLOW_SCRIPT_DIR)/write_views.tcl
	@mkdir -p $(LANE_VIEWS)
	for corner in $(LANE_VIEW_CORNERS); do \
	  $(lane_FLOW) CORNERS=$$corner $(LANE_TYPICAL_LIBS) ABSTRACT_SOURCE=$(LANE_ABSTRACT_FROM) run \
	    RUN_SCRIPT=$(abspath $(FLOW_SCRIPT_DIR)/write_views.tcl) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	  cp $(lane_RESULTS)/trsv_lane_$$corner.lib $(lane_RESULTS)/trsv_lane_$$corner.latency $(LANE_VIEWS)/; \
	done
	cp $(lane_RESULTS)/trsv_lane.lef $@
	if [ -f $(lane_RESULTS)/6_final.gds ]; then cp $(lane_RESULTS)/6_final.gds $(LANE_VIEWS)/trsv_lane.gds; fi

$(LANE_VIEWS)/trsv_lane_slow.lib $(LANE_VIEWS)/trsv_lane_fast.lib $(LANE_VIEWS)/trsv_lane_slow.latency \
  $(LANE_VIEWS)/trsv_lane_fast.latency: $(LANE_VIEWS)/trsv_lane.lef

.PHONY: abstract-lane
abstract-lane: $(LANE_VIEWS)/trsv_lane.lef

# Layout pictures for the README
# The pictures come from the DEF, because OpenROAD cannot read the router's database.
# They are drawn wide enough for the cells to show, then scaled down.
PICTURE_STAGE ?= final
PICTURE_PIXELS ?= 1000
PICTURE_WIRES ?= $(if $(filter route eco final,$(PICTURE_STAGE)),1,0)
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_128x64,$(PLATFORM_LEF)/$(macro).lef)

define picture_rules
.PHONY: picture-$(1)
picture-$(1): $(BUILD)/$(2)/$(PICTURE_STAGE).def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(3)" \
	  PICTURE_DEF=$(BUILD)/$(2)/$(PICTURE_STAGE).def PICTURE_PNG=$(BUILD)/$(2)/picture.png \
	  PICTURE_WIRES=$(PICTURE_WIRES) \
	  PICTURE_WIDTH=$(4) openroad -exit -no_init $(FLOW_SCRIPT_DIR)/picture.tcl
	magick $(BUILD)/$(2)/picture.png -resize $(PICTURE_PIXELS)x doc/images/$(2).png
endef

$(eval $(call picture_rules,lane,trsv_lane,,1200))
$(eval $(call picture_rules,top,neap_trsv,$(LANE_VIEWS)/trsv_lane.lef,2600))

.PHONY: picture b0-estimate
picture: picture-lane picture-top
b0-estimate: b0-estimate-lane b0-estimate-top

# B0 slew of every signal net and the room to repair it, one corner a session
# The targets read the saved final database and SPEF as they stand and build nothing.
# A session that ends without its summary line has failed.
B0_NETS_DIR := $(BUILD)/check/b0_nets
B0_NETS_BUFFER ?= BUFx4f_ASAP7_75t_R
b0_nets_design = $(if $(filter lane,$(1)),trsv_lane,neap_trsv)
b0_nets_libs = $(call ci_corner_libs,$(if $(filter slow,$(2)),SS,FF)) $(call ci_level_libs,$(1),$(2))
.PHONY: b0-nets b0-nets-lane b0-nets-top
b0-nets: b0-nets-lane b0-nets-top
b0-nets-lane b0-nets-top: b0-nets-%:
	@mkdir -p $(B0_NETS_DIR)
	@dont_use="$$($($*_FLOW) print-DONT_USE_CELLS 2>/dev/null | sed -n 's/^DONT_USE_CELLS: //p')"; \
	status=0; \
	$(foreach corner,slow fast, \
	  log=$(B0_NETS_DIR)/$(call b0_nets_design,$*).$(corner).log; \
	  echo "B0 nets of $(call b0_nets_design,$*) at the $(corner) corner, log in $$log"; \
	  SDC_MODE=func B0_LEVEL=$(call b0_nets_design,$*) B0_CORNER=$(corner) B0_DONT_USE="$$dont_use" \
	    B0_DB=$(BUILD)/$(call b0_nets_design,$*)/final.odb B0_SPEF=$($*_RESULTS)/6_final.spef \
	    B0_SDC=constraints/$(call b0_nets_design,$*).sdc \
	    B0_LIBS="$(call b0_nets_libs,$(call b0_nets_design,$*),$(corner))" \
	    B0_MAX_TRANSITION=110 B0_MOVE_LIMIT=10 B0_BUFFER=$(B0_NETS_BUFFER) \
	    B0_NETS_REPORT=$(B0_NETS_DIR)/$(call b0_nets_design,$*).$(corner).txt \
	    $(PNR_RUN) scripts/b0_nets.tcl > $$log 2>&1; \
	  grep -E '^(FAIL |B0 nets: [0-9]+ (signal|of the)|B0 nets: class c|  )' $$log; \
	  if ! grep -E '^b0_nets $(call b0_nets_design,$*) $(corner): ' $$log; then \
	    grep -q '^FAIL ' $$log || tail -n 10 $$log | sed 's/^/  | /'; \
	    echo "FAIL $(call b0_nets_design,$*) $(corner): the session ended without its summary, see $$log"; \
	    status=1; \
	  fi;) \
	exit $$status

# Floorplan and scan targets on the placed design
# Each stage is checked in a session of its own; a session that ends without its
# summary line counts as failed.
CHECK_LEVELS ?= trsv_lane neap_trsv
.PHONY: check-floorplan
check-floorplan:
	@mkdir -p $(BUILD)/check
	@total_pass=0; total_fail=0; \
	for level in $(CHECK_LEVELS); do \
	  for stage in floorplan place; do \
	    log=$(BUILD)/check/$$level.$$stage.log; \
	    CHECK_LEVEL=$$level CHECK_STAGE=$$stage CHECK_DB=$(BUILD)/$$level/$$stage.odb \
	      CHECK_CONFIG=flow/$$level/config.mk CHECK_LIMITS=signoff/$$level.limits.toml \
	      PASS_DISTANCE_LIMIT=200 CHANNEL_FILL_LIMIT=20 PORT_CELL_REACH=8 \
	      $(PNR_RUN) scripts/check_floorplan.tcl > $$log 2>&1; \
	    grep -E '^(PASS|FAIL|Checking)' $$log; \
	    pass=$$(grep -c '^PASS' $$log); fail=$$(grep -c '^FAIL' $$log); \
	    if ! grep -q '^check_floorplan' $$log; then \
	      echo "FAIL session: $$level $$stage ended without a summary, see $$log"; fail=$$((fail + 1)); \
	    fi; \
	    total_pass=$$((total_pass + pass)); total_fail=$$((total_fail + fail)); \
	  done; \
	done; \
	echo "floorplan: $$total_pass passed, $$total_fail failed"; \
	test $$total_fail -eq 0

# Outline from the lane netlist
.PHONY: outline
outline:
	FLOW_HOME=$(FLOW_HOME) OUTLINE_NETLIST=$(LANE_NETLIST) UTILIZATION_TARGET=62 \
	  LANE_CHANNEL=10.152 SPINE_HEIGHT=75.6 LANE_OFFSET=2.16 \
	  $(PNR_RUN) scripts/derive_outline.tcl | grep '^Outline'
