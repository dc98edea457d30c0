# Scan chain stitching by location

source $::env(FLOW_SCRIPTS)/layout_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port_of { net } {
  global clock_port_cache
  set start $net
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [info exists clock_port_cache($net)] } {
      set clock_port_cache($start) $clock_port_cache($net)
      return $clock_port_cache($net)
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set clock_port_cache($start) [$bterm getName]
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master findMTerm GCLK] != "NULL" } {
        set next [[[$iterm getInst] findITerm CLK] getNet]
      } else {
        set inputs {}
        foreach term [[$iterm getInst] getITerms] {
          if { [$term isInputSignal] } {
            lappend inputs $term
          }
        }
        if { [llength $inputs] == 1 } {
          set next [[lindex $inputs 0] getNet]
        }
      }
    }
    if { $next == "NULL" } {
      return ""
    }
    set net $next
  }
  return ""
}

# Scan flops by clock domain
set flops_of [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if { ![string match "SDFH*" [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [expr { $clock_net == "NULL" ? "" : [clock_port_of $clock_net] }]
  if { $domain eq "" } {
    lappend unclocked [$inst getName]
    continue
  }
  dict lappend flops_of $domain $inst
}
if { [llength $unclocked] > 0 } {
  utl::error FLW 920 "[llength $unclocked] scan flops have no clock port, such as\
    [lindex $unclocked 0]."
}

# Synchronizer first stages: D comes, directly or through one gate, from another domain
proc driver_of { net } {
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set domain_of [dict create]
dict for { domain flops } $flops_of {
  foreach inst $flops {
    dict set domain_of [$inst getName] $domain
  }
}
set first_stages [dict create]
dict for { domain flops } $flops_of {
  foreach inst $flops {
    set sources [list [driver_of [[$inst findITerm D] getNet]]]
    set gate [lindex $sources 0]
    if { $gate != "NULL" && ![dict exists $domain_of [$gate getName]] } {
      foreach term [$gate getITerms] {
        if { [$term isInputSignal] } {
          lappend sources [driver_of [$term getNet]]
        }
      }
    }
    foreach source $sources {
      if { $source == "NULL" } {
        continue
      }
      if { [dict exists $domain_of [$source getName]] && \
             [dict get $domain_of [$source getName]] ne $domain } {
        dict set first_stages [$inst getName] 1
      }
    }
  }
}
puts "Scan: [dict size $first_stages] synchronizer first stages found"

# Serpentine order through bands of rows
proc serpentine { flops band } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr { int($y / $band) }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $key $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted { lindex $item 2 }]
}

proc net_of_port { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 921 "No scan port $name."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set band [to_dbu 5.4]
lassign [die_box_um] die_left die_bottom die_right die_top
lassign $::env(SCAN_PORT_POINT) port_fraction_x port_fraction_y
set port_x [to_dbu [expr { $die_left + $port_fraction_x * ($die_right - $die_left) }]]
set port_y [to_dbu [expr { $die_bottom + $port_fraction_y * ($die_top - $die_bottom) }]]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach { domain first last } $::env(SCAN_CHAINS) {
  if { ![dict exists $flops_of $domain] } {
    utl::error FLW 922 "No scan flops on clock $domain."
  }
  set flops [serpentine [dict get $flops_of $domain] $band]
  set chains [expr { $last - $first + 1 }]
  set length [expr { int(ceil(double([llength $flops]) / $chains)) }]
  if { $length > $::env(SCAN_MAX_LENGTH) } {
    utl::error FLW 923 "Clock $domain needs chains of $length flops, over\
      $::env(SCAN_MAX_LENGTH)."
  }
  dict unset flops_of $domain

  for { set chain 0 } { $chain < $chains } { incr chain } {
    set bit [expr { $first + $chain }]
    set members [lrange $flops [expr { $chain * $length }] [expr { ($chain + 1) * $length - 1 }]]

    # Fold the piece so that it starts and ends at its end nearer the scan ports
    # The ports are placed later, in the stretch of edge that SCAN_PORT_POINT marks.
    lassign [[lindex $members 0] getLocation] first_x first_y
    lassign [[lindex $members end] getLocation] last_x last_y
    if { hypot($first_x - $port_x, $first_y - $port_y) > hypot($last_x - $port_x, $last_y - $port_y) } {
      set members [lreverse $members]
    }
    set outward {}
    set inward {}
    foreach { even odd } $members {
      lappend outward $even
      if { $odd ne "" } {
        lappend inward $odd
      }
    }
    set members [concat $outward [lreverse $inward]]

    # Move a synchronizer first stage off the end of the chain
    set end [expr { [llength $members] - 1 }]
    while { $end > 0 && [dict exists $first_stages [[lindex $members $end] getName]] } {
      incr end -1
    }
    if { $end < [llength $members] - 1 } {
      set tail [lindex $members $end]
      set members [lreplace $members $end $end]
      lappend members $tail
    }

    # Link scan_in, SI to QN, and the last QN to scan_out
    set previous [net_of_port $block "scan_in\[$bit\]"]
    foreach inst $members {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      if { [$qn getNet] == "NULL" } {
        $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      }
      set previous [$qn getNet]
    }
    set out_net [net_of_port $block "scan_out\[$bit\]"]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if { [string match "TIE*" [[$tie getMaster] getName]] } {
        set used 0
        foreach term [$tie getITerms] {
          if { [$term getNet] != "NULL" && [[$term getNet] getSigType] eq "SIGNAL" } {
            set used 1
          }
        }
        if { !$used } {
          odb::dbInst_destroy $tie
        }
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Each SDFH drives QN, so the chain inverts once per flop
    puts $report "chain $bit clock $domain length [llength $members]\
      inversions [llength $members]"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
    puts "Scan chain $bit: clock $domain, [llength $members] flops"
  }
}
close $report

if { [dict size $flops_of] > 0 } {
  utl::error FLW 924 "Scan flops on clocks without chains: [dict keys $flops_of]."
}
