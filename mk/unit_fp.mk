# FP unit tests

UNIT_FP_DIR := $(BUILD)/unit_fp
UNIT_FP_BENCHES := fp_add_tb fp_fma_tb fma_row_tb
UNIT_FP_RTL := $(RTL_COMMON) $(RTL_FP) rtl/lane/fma_row.sv
VERILATOR ?= verilator
PYTHON ?= python3

# The package's constants for other units are unused in a unit build
UNIT_FP_LINT := -Wall -Wno-UNUSEDPARAM
UNIT_FP_VERILATOR := --binary --timing --assert $(UNIT_FP_LINT) --x-assign unique --x-initial unique -j 2

.PHONY: unit-fp unit-fp-model unit-fp-vectors unit-fp-vectors-check unit-fp-lint unit-fp-sim unit-fp-verilator

unit-fp: unit-fp-model unit-fp-vectors-check unit-fp-lint unit-fp-sim unit-fp-verilator
	@echo "unit-fp: PASS"

unit-fp-model:
	$(PYTHON) model/fp32.py --selftest

# Rewrite the committed vectors after a model change
unit-fp-vectors:
	$(PYTHON) tests/unit/fp/gen_vectors.py

unit-fp-vectors-check:
	rm -rf $(UNIT_FP_DIR)/cases
	$(PYTHON) tests/unit/fp/gen_vectors.py --out $(UNIT_FP_DIR)/cases
	diff -r tests/cases/fp $(UNIT_FP_DIR)/cases

unit-fp-lint:
	$(VERILATOR) --lint-only $(UNIT_FP_LINT) --top-module fma_row $(UNIT_FP_RTL) $(SIM_MODELS)

unit-fp-sim:
	@status=0; \
	for bench in $(UNIT_FP_BENCHES); do \
	  echo "unit-fp: $$bench in the simulator"; \
	  $(SIM) $(SIM_FLAGS) $(UNIT_FP_RTL) $(SIM_MODELS) tests/unit/fp/$$bench.sv || status=1; \
	done; \
	exit $$status

unit-fp-verilator:
	@status=0; \
	for bench in $(UNIT_FP_BENCHES); do \
	  echo "unit-fp: $$bench in Verilator"; \
	  $(VERILATOR) $(UNIT_FP_VERILATOR) --top-module $$bench --Mdir $(UNIT_FP_DIR)/$$bench -o $$bench \
	    $(UNIT_FP_RTL) $(SIM_MODELS) tests/unit/fp/$$bench.sv > $(UNIT_FP_DIR)/$$bench.build.log 2>&1 \
	    || { tail -20 $(UNIT_FP_DIR)/$$bench.build.log; status=1; continue; }; \
	  $(UNIT_FP_DIR)/$$bench/$$bench +verilator+rand+reset+2 +verilator+seed+1 || status=1; \
	done; \
	exit $$status
