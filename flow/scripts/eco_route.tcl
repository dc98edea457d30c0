# Post-route ECO of the top: slew, hold and setup on the extracted routes
#
# Reads the saved routed database (ECO_INPUT) and times it on its extracted parasitics
# with the project's constraints, whose port budgets then count from this layout's tree.
# The nets over the slew limit less ECO_SLEW_MARGIN percent that earlier steps kept from
# repair (port nets, test trees) are opened, and the router's repair hook
# (ECO_REPAIR_HOOK) repairs slew, hold and setup to the ECO's margins and routes the
# changed nets again, on the routed wires. Fillers are laid anew. The result replaces the
# routed database of the flow, from which the final stage starts.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Routing layers, layer adjustments and the pass-through bus layers, as in global route
source $::env(FLOW_SCRIPTS)/grt_pre.tcl

# Extract the routes and time them at each corner
proc eco_extract { tag } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_figures { tag } {
  puts "ECO $tag:"
  report_worst_slack -max
  report_worst_slack -min
  puts [format "ECO %s: slew slack %.2f ps" $tag [sta::max_slew_check_slack]]
  report_check_types -max_slew -violators -digits 1
}

# Nets of the pins over the limit less the margin
proc eco_slew_nets { margin } {
  set nets {}
  with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack] } {
      continue
    }
    if { $slew < $limit * (1.0 - $margin / 100.0) } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin ne "" } {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    }
    if { $net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0 } {
      lappend nets [get_full_name $net]
    }
  }
  return $nets
}

# Route again the nets of any violation that the routed repair left
# A short on M4 under the store macros (run 22: net9604 and net60747) stopped the
# extraction, which keeps no parasitics of a faulty layout. The nets of each violation are
# routed again, and a retry also takes the nets of every cell within ECO_ROUTE_REACH um,
# with a new seed. On run 22 neither closed that place: wider rip-ups left more
# violations (1, 2, then 17), so the stage stops with the count rather than extract.
proc violation_nets { report reach } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set boxes {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach { -> name } [regexp -all -inline {net:(\S+)} $sources] {
        dict set nets $name 1
      }
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      lappend boxes [lmap value [list [expr { $x0 - $reach }] [expr { $y0 - $reach }] \
        [expr { $x1 + $reach }] [expr { $y1 + $reach }]] { expr { round($value * $dbu) } }]
    }
  }
  close $handle
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if { [$cell xMax] < $x0 || [$cell xMin] > $x1 || [$cell yMax] < $y0 || [$cell yMin] > $y1 } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" } {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  return [dict keys $nets]
}

set check_report $::env(REPORTS_DIR)/5_4_eco_check_drc.rpt
for { set retry 0 } { $retry <= $::env(ECO_ROUTE_RETRIES) } { incr retry } {
  drt::check_drc -output_file $check_report
  set faulty [violation_nets $check_report [expr { $retry == 0 ? 0 : $::env(ECO_ROUTE_REACH) }]]
  if { [llength $faulty] == 0 } {
    break
  }
  if { $retry == $::env(ECO_ROUTE_RETRIES) } {
    utl::error FLW 963 "Router violations are left on [llength $faulty] nets after $retry retries."
  }
  global_route -start_incremental
  foreach name $faulty {
    set wire [[$block findNet $name] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_reroute_drc.rpt -verbose 1 -or_seed [expr { $retry + 1 }]
  puts "ECO: [llength $faulty] nets at the router's violations routed again, seed [expr { $retry + 1 }]"
}

# The project's constraints on the built tree
# The flow's SDC keeps the reference registers chosen at the clock tree; on the routed
# layout the sign-off command read 8 ps less hold on input paths than the flow did.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_COPY)
set_propagated_clock [all_clocks]
eco_extract before
eco_figures before

# Open the kept nets over the limit for this repair
set kept {}
foreach name [eco_slew_nets $::env(ECO_SLEW_MARGIN)] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net isDoNotTouch] } {
    lappend kept $name
    $net setDoNotTouch 0
  }
}
puts "ECO: [llength $kept] kept nets over the slew limit opened: [join $kept {, }]"

remove_fillers
source $::env(ECO_REPAIR_HOOK)
foreach name $kept {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    $net setDoNotTouch 1
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract after
eco_figures after
write_db $::env(RESULTS_DIR)/5_route.odb
