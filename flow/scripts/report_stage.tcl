# Slow-corner timing and congestion of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(REPORT_STAGE)
load_design $stem.odb [file tail [lindex [find_sdc_file $stem.odb] 1]]

if { [string index $stem 0] >= 4 } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/${stem}_slow.rpt
puts "Timing of $stem at the slow corner"
report_worst_slack
report_tns
report_wns
report_worst_slack > $report
report_tns >> $report
report_wns >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_design_area

# Worst endpoints
report_checks -path_delay max -group_path_count 20 -format end

# Global route for congestion
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_SCRIPTS)/grt_pre.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt
puts "Report written to $report"
