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
