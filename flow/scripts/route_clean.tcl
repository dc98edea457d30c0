# Route again the nets at the router's violations

# Nets of each violation in a router report, and with a reach in um, the nets of every
# cell within that reach of it (as in eco_route.tcl)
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

# Route again the nets of each violation, with a new seed for each retry. The first try
# takes only the nets of the violations, and each retry also those of every cell within
# reach um. The stage stops with the count if violations are left after the last retry.
proc route_clean { prefix retries reach } {
  set block [ord::get_db_block]
  for { set retry 0 } { $retry <= $retries } { incr retry } {
    drt::check_drc -output_file ${prefix}_check_drc.rpt
    set faulty [violation_nets ${prefix}_check_drc.rpt [expr { $retry == 0 ? 0 : $reach }]]
    if { [llength $faulty] == 0 } {
      puts "Route clean: no router violation left"
      return
    }
    if { $retry == $retries } {
      utl::error FLW 964 "Router violations are left on [llength $faulty] nets after $retry retries."
    }
    global_route -start_incremental
    foreach name $faulty {
      set wire [[$block findNet $name] getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc ${prefix}_reroute_drc.rpt -verbose 1 -or_seed [expr { $retry + 1 }]
    puts "Route clean: [llength $faulty] nets at the router's violations routed again, seed [expr { $retry + 1 }]"
  }
}
