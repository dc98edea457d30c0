# ECO repair on the routed top, by the router's own routed repair
# It extracts, repairs slew, hold and setup, routes the changed nets again on the routed
# wires and undoes a round that loses. The slew margin is a percentage of each limit.
# ECO_AREA_PER_PERIOD, where set, is the percent of area that setup repair may spend for
# 1 % of the period.
if { [info exists ::env(ECO_AREA_PER_PERIOD)] } {
  set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
}
repair_routed_timing -rounds $::env(ECO_ROUNDS) \
  -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN)] \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
