# Repair on the routed top

# Save the routed design before its repair
write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# Repair setup, hold and slew on extracted parasitics
# Global route leaves slew unrepaired in the top, and detailed routing moves the late
# nets. The router's own repair extracts, repairs, routes again and undoes a round
# that loses.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PLATFORM_DIR)/setRC.tcl
repair_routed_timing -rounds $::env(ROUTED_REPAIR_ROUNDS) \
  -design_args [list -slew_margin $::env(ROUTED_SLEW_MARGIN)] \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
report_worst_slack -max
report_worst_slack -min
report_tns
