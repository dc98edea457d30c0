# Place-and-route binding of the post-route ECO: the router's own routed repair
# Apart from pnr.mk, whose clock tree arguments key the layout stages.
PNR_ECO_HOOKS := tools/laypnr/eco_repair.tcl
PNR_ECO_VARS = ECO_REPAIR_HOOK=$(abspath tools/laypnr/eco_repair.tcl)
