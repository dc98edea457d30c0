# Routed timing at each corner

# Read the extracted parasitics once for each corner
# A single read for all corners left fast-corner hold a few ps off sign-off's figure.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

proc worst_path_slack { side scene } {
  set slacks [lmap path [find_timing_paths -path_delay $side -scene $scene] { get_property $path slack }]
  if { [llength $slacks] == 0 } {
    return "none"
  }
  return [format %.2f [tcl::mathfunc::min {*}$slacks]]
}

proc negative_total { side scene } {
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scene $scene -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr { $total + [get_property $path slack] }]
  }
  return [format %.2f $total]
}

# Write the figures and the worst paths
set report $::env(REPORTS_DIR)/6_final_timing.rpt
set summary {}
foreach scene $::env(CORNERS) {
  lappend summary "setup $scene: worst [worst_path_slack max $scene] ps, total [negative_total max $scene] ps"
  lappend summary "hold $scene: worst [worst_path_slack min $scene] ps, total [negative_total min $scene] ps"
}
lappend summary "max slew slack: [format %.2f [sta::max_slew_check_slack]] ps"

# Clock arrival at the registers, macros left out
# The skew figure takes each register's arrival midway between early and late.
set clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE" && [$master findMTerm CLK] != "NULL" && [$master findMTerm GCLK] == "NULL" } {
    lappend clock_pins [get_pins "[$inst getName]/CLK"]
  }
}
foreach scene $::env(CORNERS) {
  set arrivals [dict create]
  foreach pin $clock_pins {
    with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
    if { [regexp {\((\S+) \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late] } {
      dict lappend arrivals $clock [expr { ($early + $late) / 2.0 }]
    }
  }
  dict for { clock values } $arrivals {
    set values [lsort -real $values]
    lappend summary [format "registers of %s at %s: %d, latency %.1f to %.1f ps, mean %.1f ps,\
      skew %.1f ps" $clock $scene [llength $values] [lindex $values 0] [lindex $values end] \
      [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
      [expr { [lindex $values end] - [lindex $values 0] }]]
  }
}
set channel [open $report w]
puts $channel [join $summary "\n"]
close $channel
foreach line $summary {
  puts "Routed timing: $line"
}

foreach scene $::env(CORNERS) {
  report_checks -path_delay max -scene $scene -group_path_count 5 -format end >> $report
  report_checks -path_delay min -scene $scene -group_path_count 5 -format end >> $report
  report_checks -path_delay max -scene $scene -format full_clock_expanded -fields {slew cap fanout} >> $report
  report_checks -path_delay min -scene $scene -format full_clock_expanded -fields {slew cap fanout} >> $report
  report_clock_skew -scenes $scene >> $report
  report_clock_skew -hold -scenes $scene >> $report
  report_clock_latency -scenes $scene >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -max_count 5 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_design_area >> $report
puts "Routed timing written to $report"
