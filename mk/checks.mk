# Scan, reset and target checks on the routed layouts

CHECK_DIR := $(BUILD)/check
OPENROAD ?= openroad
PYTHON ?= python3
LEVEL ?= trsv_lane
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell

# Scan shift on the routed netlist
SCAN_DIR := $(CHECK_DIR)/scan/$(LEVEL)
SCAN_BLOCK_NETLIST := $(if $(filter neap_trsv,$(LEVEL)),$(CHECK_DIR)/scan/trsv_lane.v)

$(CHECK_DIR)/scan/%/netlist.v: $(BUILD)/%/final.def scripts/check_scan_netlist.tcl
	@mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$< CHECK_NETLIST=$@ \
	  BLOCK_LEF=$(if $(filter neap_trsv,$*),$(BUILD)/trsv_lane/abstract/trsv_lane.lef) \
	  $(OPENROAD) -exit -no_init scripts/check_scan_netlist.tcl > $(dir $@)netlist.log 2>&1 \
	  || { tail -n 20 $(dir $@)netlist.log; exit 1; }

# Give every threshold the RVT model, which is the only one the kit ships
$(CHECK_DIR)/scan/%.v: $(CHECK_DIR)/scan/%/netlist.v
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@

# Leave the kit clock gate out, because the project's own model stands in sim/
$(CHECK_DIR)/cells/sequential.v: $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
	@mkdir -p $(dir $@)
	awk '/^module ICGx1_ASAP7_75t_R/ {skip = 1} !skip {print} /^endmodule/ {skip = 0}' $< > $@

CELL_MODELS = $(CHECK_DIR)/cells/sequential.v $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(CELL_MODEL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v \
  $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(CELL_MODEL_DIR)/empty.v

.PHONY: check-scan check-reset check-targets checks
SCAN_NETLIST ?= $(CHECK_DIR)/scan/$(LEVEL).v
check-scan: $(SCAN_NETLIST) $(SCAN_BLOCK_NETLIST) $(CHECK_DIR)/cells/sequential.v
	@SIM_COMMAND="$(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS)" $(PYTHON) scripts/check_scan.py \
	  --netlist $(SCAN_NETLIST) $(SCAN_BLOCK_NETLIST) --top $(LEVEL) --work $(SCAN_DIR) \
	  --models $(CELL_MODELS) $(SIM_MODELS)

# SLVT and hold cell shares at both levels, pass-through stages at the top
TARGET_LEVELS ?= trsv_lane neap_trsv
check-targets:
	@mkdir -p $(CHECK_DIR)/targets
	@status=0; passed=0; failed=0; \
	for level in $(TARGET_LEVELS); do \
	  log=$(CHECK_DIR)/targets/$$level.log; \
	  results=$(BUILD)/$$level/flow/results/asap7/$$level/base; \
	  CHECK_LEVEL=$$level CHECK_DEF=$(BUILD)/$$level/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	    LANE_VIEWS=$(LANE_VIEWS) CHECK_SDC=$$results/6_final.sdc CHECK_SPEF=$$results/6_final.spef \
	    $(OPENROAD) -exit -no_init scripts/check_targets.tcl > $$log 2>&1; \
	  grep -E '^(Checking|cells|stage|PASS|FAIL)' $$log; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $$log | tail -n 1); \
	  if [ -z "$$summary" ]; then echo "FAIL $$level: the check ended early, see $$log"; failed=$$((failed + 1)); \
	  else passed=$$((passed + $${summary%% passed*})); failed=$$((failed + $$(echo $$summary | cut -d' ' -f3))); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Control outputs in and after reset, in four states: the top RTL and the routed lane
RESET_DIR := $(CHECK_DIR)/reset
RESET_RTL ?= $(RTL_TOP)
RESET_LANE_NETLIST ?= $(CHECK_DIR)/scan/trsv_lane.v

# run name, bench top, simulator options and sources
define reset_run
	@echo "Simulating $(2) on the $(1)"
	@$(SIM) $(SIM_FLAGS) $(3) --top-module $(2) --timescale 1ns/1ps $(4) > $(RESET_DIR)/$(2).log 2>&1; \
	status=$$?; \
	grep -E '^(Asserting|Sampling|Released|PASS)|FAIL|is [xz]' $(RESET_DIR)/$(2).log; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $(RESET_DIR)/$(2).log | tail -n 1); \
	if [ $$status -ne 0 ] || [ -z "$$summary" ]; then echo "simulator exit $$status, log $(RESET_DIR)/$(2).log"; fi; \
	echo "$${summary:-0 passed, 1 failed}" >> $(RESET_DIR)/summary.txt; \
	echo "$${summary:-0 passed, 1 failed}"
endef

check-reset: $(RESET_LANE_NETLIST) $(CHECK_DIR)/cells/sequential.v
	@mkdir -p $(RESET_DIR)
	@rm -f $(RESET_DIR)/summary.txt
	$(call reset_run,top RTL,reset_bench,,$(SIM_MODELS) $(RESET_RTL) tests/reset/reset_bench.sv)
	$(call reset_run,routed lane,lane_reset_bench,$(SIM_NETLIST_FLAGS),tests/reset/lane_reset_bench.sv \
	  $(RESET_LANE_NETLIST) $(CELL_MODELS) $(SIM_MODELS))
	@awk '{passed += $$1; failed += $$3} END {print passed " passed, " failed " failed"; exit failed > 0}' \
	  $(RESET_DIR)/summary.txt

checks: check-targets check-reset
	$(MAKE) --no-print-directory check-scan LEVEL=trsv_lane
	$(MAKE) --no-print-directory check-scan LEVEL=neap_trsv
