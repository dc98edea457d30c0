# Lane smoke test

UNIT_LANE_DIR := $(BUILD)/unit_lane
UNIT_LANE_CASES := $(sort $(wildcard tests/cases/lane/*.case))
UNIT_LANE_FILES := $(RTL_LANE) $(SIM_MODELS) tests/unit/lane/lane_tb.sv
UNIT_LANE_RUN := tests/unit/lane/run_lane_cases.sh

# The testbench drives its ports with nonblocking assignments from initial blocks,
# and the shared package holds parameters that only other levels use
UNIT_LANE_VERILATOR_FLAGS := --binary --timing -j 2 --top-module lane_tb -Wno-INITIALDLY -Wno-UNUSEDPARAM

.PHONY: unit-lane unit-lane-sim unit-lane-verilator

unit-lane: unit-lane-sim unit-lane-verilator

unit-lane-sim:
	@echo "Lane smoke test in the simulator"
	$(UNIT_LANE_RUN) $(UNIT_LANE_DIR)/sim "$(SIM) $(SIM_FLAGS) --top-module lane_tb $(UNIT_LANE_FILES)" $(UNIT_LANE_CASES)

unit-lane-verilator: $(UNIT_LANE_DIR)/verilator/lane_tb
	@echo "Lane smoke test in Verilator"
	$(UNIT_LANE_RUN) $(UNIT_LANE_DIR)/verilator $< $(UNIT_LANE_CASES)

$(UNIT_LANE_DIR)/verilator/lane_tb: $(UNIT_LANE_FILES)
	@mkdir -p $(dir $@)
	verilator $(UNIT_LANE_VERILATOR_FLAGS) --Mdir $(dir $@) -o lane_tb $(UNIT_LANE_FILES) > $(dir $@)build.log 2>&1 \
	  || { tail -20 $(dir $@)build.log; exit 1; }
