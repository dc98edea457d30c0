# Flat timing across the hierarchy

FLAT_LANE_RESULTS := $(BUILD)/trsv_lane/flow/results/asap7/trsv_lane/base
FLAT_TOP_RESULTS := $(BUILD)/neap_trsv/flow/results/asap7/neap_trsv/base
FLAT_LANE_NETLIST ?= $(FLAT_LANE_RESULTS)/6_final.v
FLAT_LANE_SPEF ?= $(FLAT_LANE_RESULTS)/6_final.spef
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_SDC ?= constraints/neap_trsv.sdc
FLAT_SKEW_LIMIT ?= 120
FLAT_PATH_COUNT ?= 5
OUT ?= $(BUILD)/flat_timing

# Standard cells of the corner ahead of the SRAM views, since the first library sets the time unit
FLAT_SRAM_LIBS = $(foreach macro,$(sort $(LANE_MACROS) $(TOP_MACROS)),$(CI_NLDM)/$(macro).lib)
flat_libs = $(call ci_corner_libs,$(if $(filter slow,$(1)),SS,FF)) $(FLAT_SRAM_LIBS)

.PHONY: flat-timing flat-timing-slow flat-timing-fast

# Run both corners even when the first one fails
flat-timing:
	@status=0; \
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory flat-timing-$$corner || status=1; \
	done; \
	exit $$status

# One corner a session. A session that ends without its summary line has failed.
flat-timing-slow flat-timing-fast: flat-timing-%:
	@mkdir -p $(OUT)/$*
	@echo "flat timing: $* corner, log in $(OUT)/$*/flat_timing.log"
	@log=$(OUT)/$*/flat_timing.log; \
	FLAT_CORNER=$* FLAT_OUT=$(OUT)/$* FLAT_LIBS="$(call flat_libs,$*)" \
	  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SDC=$(FLAT_SDC) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_PATH_COUNT=$(FLAT_PATH_COUNT) \
	  $(PNR_RUN) scripts/flat_timing.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|flat_timing )' $$log; \
	if ! grep -q '^flat_timing $*: ' $$log; then \
	  tail -n 15 $$log | sed 's/^/  | /'; \
	  echo "FAIL session: flat timing at $* ended without its summary, see $$log"; \
	  exit 1; \
	fi; \
	grep -q '^flat_timing $*: [0-9]* passed, 0 failed$$' $$log && exit $$status; \
	exit 1
