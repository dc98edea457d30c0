# Tool bindings: the only place that names the team's tools

include tools/sim.mk
-include tools/synth.mk
-include tools/pnr.mk
-include tools/equiv.mk
