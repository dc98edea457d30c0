# Global route repair and antennas

# Repair setup on the global routes where the flow's own repair is skipped
# The flow's repair_design would also buffer every net into or over a lane for edges
# sharper than any limit asks. Setup repair alone buffers the late nets only.
if { $::env(SKIP_INCREMENTAL_REPAIR) && [info exists ::env(GRT_SETUP_MARGIN)] } {
  estimate_parasitics -global_routing
  report_worst_slack -max
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_tns
}

# Repair antennas
repair_antennas -iterations 5 -ratio_margin 30
check_antennas
