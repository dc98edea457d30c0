# Equivalence checker binding

EQUIV_CHECK := tools/eqcheck/check.sh
EQUIV_BUDGET_S ?= 3600

# Slow-corner views, as synthesis reads them
EQUIV_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(EQUIV_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIV_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Prove a netlist: top, folder, netlist, synthesis stages, clocks, sources, macros, black boxes
define equiv_run
	@$(EQUIV_CHECK) --top $(1) --folder $(2) --netlist $(3) --stages $(4) --clocks "$(5)" \
	  --sources "$(6)" --libs "$(EQUIV_CELL_LIBS) $(foreach macro,$(7),$(EQUIV_NLDM)/$(macro).lib)" \
	  --blackboxes "$(8)" --threads $(THREADS) --budget $(EQUIV_BUDGET_S)
endef

# Prove two netlists of one level equal: top, folder, reference, netlist, clocks, black boxes, sources
EQUIV_NETLISTS := tools/eqcheck/netlists.sh
define equiv_netlists
	@$(EQUIV_NETLISTS) --top $(1) --folder $(2) --reference $(3) --netlist $(4) --clocks "$(5)" \
	  --libs "$(EQUIV_CELL_LIBS) $(foreach macro,$(8),$(EQUIV_NLDM)/$(macro).lib)" \
	  --blackboxes "$(6)" --sources "$(7)" --threads $(THREADS) --budget $(EQUIV_BUDGET_S)
endef
