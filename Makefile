# NEAP-TRSV build

BUILD ?= build
THREADS ?= 4

PACKAGE := rtl/common/trsv_pkg.sv
RTL_COMMON := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv)))
RTL_FP := $(sort $(wildcard rtl/fp/*.sv))
RTL_LANE := $(RTL_COMMON) $(RTL_FP) $(sort $(wildcard rtl/lane/*.sv))
RTL_TOP := $(RTL_LANE) $(sort $(wildcard rtl/top/*.sv))
SIM_MODELS := $(sort $(wildcard sim/*.sv))

.PHONY: all help
all: help

help:
	@echo "Targets: model sim unit synth floorplan place route signoff views ci"

include tools/tools.mk
-include mk/*.mk
