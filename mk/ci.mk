# Continuous integration

CI := $(BUILD)/ci
CI_RESULTS := $(CI)/results.txt

# Sign-off checks that need only the sources
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Every step, in the order that it runs. A step without a result at the end did not run.
CI_LEVEL_STEPS := synth floorplan place cts route eco router-drc setup-slack hold-slack equiv early
CI_STEPS := figure-cases function-trsv_lane function-neap_trsv \
  $(addprefix trsv_lane-,$(CI_LEVEL_STEPS)) views-trsv_lane \
  $(addprefix neap_trsv-,$(CI_LEVEL_STEPS)) floorplan-check

# Record one step: name, command. The log goes to $(CI)/NAME.log.
define ci_step
	@echo "ci: $(1) started"
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "$$result $(1) $$(( $$(date +%s) - start )) s" >> $(CI_RESULTS); \
	echo "ci: $(1) $$result"; \
	if [ $$result = FAIL ]; then tail -n 15 $(CI)/$(1).log | sed 's/^/  | /'; exit 1; fi
endef

# Judge a figure: step, pending key, figure, test of v against the bound b. A miss
# listed in signoff/pending passes only while it is no worse than the row's accepted figure.
CI_PENDING ?= signoff/pending
define ci_figure
	@value=$$(cat $(3) 2>/dev/null); \
	row=$$(grep "^$(2)[[:space:]]" $(CI_PENDING) 2>/dev/null); \
	accepted=$$(printf '%s\n' "$$row" | sed -n 's/^[^[:space:]]*[[:space:]]*accepted \([-+]*[0-9][0-9.]*\)[^0-9].*/\1/p'); \
	if [ -z "$$value" ]; then result=FAIL; note="no figure"; \
	elif awk -v v="$$value" -v b=0 'BEGIN { exit !($(4)) }'; then result=PASS; note="$$value"; \
	elif [ -z "$$row" ]; then result=FAIL; note="$$value"; \
	elif [ -z "$$accepted" ]; then result=FAIL; note="$$value, its row in $(CI_PENDING) has no accepted figure"; \
	elif awk -v v="$$value" -v b="$$accepted" 'BEGIN { exit !($(4)) }'; then result=PASS; note="$$value, listed in $(CI_PENDING) at $$accepted"; \
	else result=FAIL; note="$$value, worse than $$accepted listed in $(CI_PENDING)"; fi; \
	echo "$$result $(1) ($$note)" >> $(CI_RESULTS); \
	echo "ci: $(1) $$result ($$note)"; \
	[ $$result = PASS ]
endef

# Newest saved layout stage of a level
ci_last_stage = $(firstword $(foreach stage,final eco route cts place floorplan,$(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage))))

.PHONY: ci ci-figure-cases ci-function ci-trsv_lane ci-neap_trsv ci-floorplan-check
ci:
	@rm -rf $(CI)
	@mkdir -p $(CI)
	@echo "ci: $(words $(CI_STEPS)) steps, $(THREADS) threads"
	-@$(MAKE) --no-print-directory ci-figure-cases
	@# The function checks run beside the lane's flow, each make serial, because the
	@# flow's own make calls list their stages in order and must not inherit -j.
	-@$(MAKE) --no-print-directory -k ci-function & \
	  $(MAKE) --no-print-directory -k ci-trsv_lane; \
	  wait
	-@$(MAKE) --no-print-directory -k ci-neap_trsv
	-@$(MAKE) --no-print-directory -k ci-floorplan-check
	@for step in $(CI_STEPS); do \
	  grep -q "^[A-Z]* $$step[ ]" $(CI_RESULTS) 2>/dev/null || echo "FAIL $$step (not run)" >> $(CI_RESULTS); \
	done
	@echo "ci: results"
	@sed 's/^/  /' $(CI_RESULTS)
	@passed=$$(grep -c '^PASS' $(CI_RESULTS)); failed=$$(grep -c '^FAIL' $(CI_RESULTS)); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Cases of the figure judging above
ci-figure-cases:
	$(call ci_step,figure-cases,sh tests/ci/ci_figure_cases.sh)

# Sign-off checks on the sources
ci-function:
	-$(call ci_step,function-trsv_lane,signoff run signoff/trsv_lane.toml --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(CI)/signoff-trsv_lane)
	$(call ci_step,function-neap_trsv,signoff run signoff/neap_trsv.toml --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(CI)/signoff-neap_trsv)

# Each level from synthesis as far as its layout goes, then the checks on the last stage
define ci_level
ci-$(1):
	$$(call ci_step,$(1)-synth,$$(MAKE) --no-print-directory synth-$(2))
	-@$$(MAKE) --no-print-directory ci-$(1)-layout
	-$$(call ci_step,$(1)-equiv,$$(MAKE) --no-print-directory equiv-$(2))
	-@$$(MAKE) --no-print-directory ci-$(1)-early
	-@$$(MAKE) --no-print-directory ci-$(1)-timing

ci-$(1)-layout:
	$$(call ci_step,$(1)-floorplan,$$(MAKE) --no-print-directory floorplan-$(2))
	$$(call ci_step,$(1)-place,$$(MAKE) --no-print-directory place-$(2))
	$$(call ci_step,$(1)-cts,$$(MAKE) --no-print-directory cts-$(2))
	$$(call ci_step,$(1)-route,$$(MAKE) --no-print-directory route-$(2))
	$$(call ci_step,$(1)-eco,$$(MAKE) --no-print-directory eco-$(2))
	@grep -c 'violation type' $$(firstword $$(wildcard $$(BUILD)/$(1)/flow/reports/asap7/$(1)/base/5_4_eco_drc.rpt) \
	  $$(BUILD)/$(1)/flow/reports/asap7/$(1)/base/5_route_drc.rpt) > $$(CI)/$(1)-router-drc.figure || true
	$$(call ci_figure,$(1)-router-drc,ci.$(1).router_drc,$$(CI)/$(1)-router-drc.figure,v <= b)

# The early sign-off run takes the placed design, which holds the taps and
# costs less to read than the routed one
ci-$(1)-early:
	$$(call ci_step,$(1)-early,signoff run signoff/$(1).toml -j $$(THREADS) --out $$(CI)/early-$(1) \
	  --early $$(firstword $$(wildcard $$(BUILD)/$(1)/place.def $$(BUILD)/$(1)/floorplan.def) $$(BUILD)/$(1)/synth/$(1).v))

ci-$(1)-timing:
	$$(call ci_layout_timing,$(1),$$(call ci_last_stage,$(1)),slow,max)
	-$$(call ci_figure,$(1)-setup-slack,ci.$(1).setup_slack,$$(CI)/$(1)-slow-max.figure,v >= b)
	$$(call ci_layout_timing,$(1),$$(call ci_last_stage,$(1)),fast,min)
	$$(call ci_figure,$(1)-hold-slack,ci.$(1).hold_slack,$$(CI)/$(1)-fast-min.figure,v >= b)
endef

$(eval $(call ci_level,trsv_lane,lane))
$(eval $(call ci_level,neap_trsv,top))

# The top reads the lane views
ci-neap_trsv: ci-views
ci-views:
	-$(call ci_step,views-trsv_lane,$(MAKE) --no-print-directory abstract-lane)

ci-floorplan-check:
	$(call ci_step,floorplan-check,$(MAKE) --no-print-directory check-floorplan)

# Worst slack of a saved stage at one corner: level, stage, corner, side (max setup, min hold).
# Setup is timed from placement on and hold from the clock tree on, with propagated clocks.
CI_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ci_corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ_$(vt)_$(1)_nldm_220123.lib INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz,$(CI_NLDM)/asap7sc7p5t_$(group)))
ci_level_libs = $(foreach macro,$(if $(filter trsv_lane,$(1)),$(LANE_MACROS),$(TOP_MACROS)),$(CI_NLDM)/$(macro).lib) \
  $(if $(filter neap_trsv,$(1)),$(BUILD)/trsv_lane/abstract/trsv_lane_$(2).lib)

define ci_layout_timing
	@rm -f $(CI)/$(1)-$(3)-$(4).figure
	@if [ -z "$(filter $(if $(filter max,$(4)),place) cts route eco final,$(2))" ]; then \
	  echo "ci: $(1) has no layout stage to time $(4) paths on ($(or $(2),none))"; \
	else echo "ci: timing $(1) $(2) at the $(3) corner"; \
	  CHECK_LIBS="$(call ci_corner_libs,$(if $(filter slow,$(3)),SS,FF)) $(call ci_level_libs,$(1),$(3))" \
	  CHECK_DATABASE=$(BUILD)/$(1)/$(2).odb CHECK_SDC=constraints/$(1).sdc CHECK_STAGE=$(2) CHECK_SIDE=$(4) \
	  CHECK_FIGURE=$(CI)/$(1)-$(3)-$(4).figure CHECK_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) $(CI)/layout_timing.tcl > $(CI)/$(1)-$(3)-$(4).log 2>&1 || tail -n 15 $(CI)/$(1)-$(3)-$(4).log; fi
endef

# Timing script of the layout checks, written at run time
define CI_LAYOUT_TIMING
foreach lib $$::env(CHECK_LIBS) {
  read_liberty $$lib
}
read_db $$::env(CHECK_DATABASE)
set stage $$::env(CHECK_STAGE)
if {$$stage in {cts route eco final}} {
  set ::clock_tree_built 1
}
read_sdc $$::env(CHECK_SDC)
if {$$stage in {cts route eco final}} {
  set_propagated_clock [all_clocks]
}
source $$::env(CHECK_PLATFORM)/setRC.tcl
if {$$stage in {route eco final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $$::env(CHECK_PLATFORM)/rcx_patterns.rules
  write_spef $$::env(CHECK_FIGURE).spef
  read_spef $$::env(CHECK_FIGURE).spef
} else {
  estimate_parasitics -placement
}
set side $$::env(CHECK_SIDE)
report_checks -path_delay $$side -group_path_count 5 -format end
set slack [sta::time_sta_ui [sta::worst_slack_cmd $$side]]
puts "worst $$side slack $$slack"
set figure [open $$::env(CHECK_FIGURE) w]
puts $$figure [format %.1f $$slack]
close $$figure
endef
export CI_LAYOUT_TIMING

$(CI)/layout_timing.tcl: mk/ci.mk
	@mkdir -p $(CI)
	@printf '%s\n' "$$CI_LAYOUT_TIMING" > $@

ci-trsv_lane-timing ci-neap_trsv-timing: $(CI)/layout_timing.tcl
