# Tool bindings: the only place that names the team's tools

include tools/sim.mk
-include tools/synth.mk
-include tools/pnr.mk
-include tools/pnr_eco.mk
-include tools/equiv.mk

# Tools that the flow needs on PATH
TOOLS_REQUIRED := signoff gatesyn laypnr eqcheck poppy verilator openroad yosys tclsh

.PHONY: tools-check
tools-check:
	@status=0; \
	for tool in $(TOOLS_REQUIRED); do \
	  if command -v $$tool > /dev/null; then echo "tools: $$tool found"; \
	  else echo "tools: $$tool is not installed"; status=1; fi; \
	done; \
	exit $$status
