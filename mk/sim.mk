# Top-level testbench

SIM_BUILD := $(BUILD)/sim
TB_TOP := neap_trsv_tb
TB_FILES := $(sort $(wildcard tb/*.sv))
SIM_SOURCES := $(SIM_MODELS) $(RTL_TOP) $(TB_FILES)
SIM_TESTS := workload backward mixed short_rows long_rows bank_collision fp_specials deadlock_abort \
             core_reset ahb pass_boundary directed
SIM_PERIOD_NS := 0.9
SIM_RUNS = $(if $(TEST),$(TEST),$(SIM_TESTS))
VERILATOR ?= verilator

# A run passes when it exits 0, its last own line is BENCH PASS and nothing printed BENCH FAIL.
# Verilator's closing lines start with "- " and are skipped.
define judge_runs
passed=0; failed=0; \
for test in $(SIM_RUNS); do \
  log=$(1)/$$test.log; \
  start=$$(date +%s.%N); \
  $(2) +test=$$test +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  last=$$(grep -v '^- ' $$log | tail -n 1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
    passed=$$((passed + 1)); printf '%-16s PASS %6.1f s\n' $$test $$seconds; \
  else \
    failed=$$((failed + 1)); printf '%-16s FAIL %6.1f s  (%s)\n' $$test $$seconds $$log; \
    grep -m 3 -E 'ERROR|%Error|Assertion' $$log | sed 's/^/    /'; \
  fi; \
done; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

.PHONY: sim sim-build sim-four-state

sim-build: $(SIM_BUILD)/$(TB_TOP)

# Build the bench
$(SIM_BUILD)/$(TB_TOP): $(SIM_SOURCES)
	@mkdir -p $(SIM_BUILD)
	@echo "Building $(TB_TOP) with Verilator in $(SIM_BUILD)"
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(TB_TOP) -j $(THREADS) -Mdir $(SIM_BUILD) -o $(TB_TOP) $(SIM_SOURCES) \
	  > $(SIM_BUILD)/build.log 2>&1 || { tail -n 30 $(SIM_BUILD)/build.log; exit 1; }

# Run every test, or TEST=name
sim: $(SIM_BUILD)/$(TB_TOP)
	@$(call judge_runs,$(SIM_BUILD),$(SIM_BUILD)/$(TB_TOP))

# Same runs in the team's simulator, compiled for each run
sim-four-state:
	@mkdir -p $(SIM_BUILD)/four_state
	@$(call judge_runs,$(SIM_BUILD)/four_state,$(SIM) $(SIM_FLAGS) --top-module $(TB_TOP) --timescale 1ns/1ps $(SIM_SOURCES))
