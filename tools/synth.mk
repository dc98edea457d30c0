# Synthesis tool binding

SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Macro views that each level reads
LANE_MACROS := fakeram_256x64 fakeram7_256x32 fakeram7_128x64
TOP_MACROS := fakeram_256x64

# Leakage price of the fastest threshold, which holds SLVT under 28% of the cells
SYNTH_LEAK_PRICE ?= 0.04

# Run synthesis: top, sources, constraints, folder, resets, macros, black boxes, block views.
# The record makes the exit status follow the run's own verdict.
define synth_run
	@mkdir -p $(4)
	@echo "synthesis: $(1) -> $(4) ($(THREADS) threads)"
	@SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_DIR=$(4) SYNTH_RESETS="$(5)" \
	  SYNTH_MACROS="$(6)" SYNTH_BLACKBOXES="$(7)" SYNTH_BLOCK_LIBS="$(8)" \
	  SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) THREADS=$(THREADS) \
	  SIGNOFF_MODE= SDC_MODE= \
	  $(SYNTH_TOOL) --run-record $(4)/run.json $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 \
	  || { tail -n 40 $(4)/synth.log; echo "synthesis: $(1) failed, see $(4)/synth.log"; exit 1; }
	@cat $(4)/reports/counts.txt
endef
