# Post-route ECO of the top, second step: slew of the nets that the mode hides
#
# The ECO's repair times the functional mode, whose case analysis holds scan_en and
# test_mode, so their trees carry no slew for it, while sign-off judges every net with
# the test ports free. On run 28 a weak buffer that the repair put on the scan_en tree
# drove 115 um of M7 at 340 ps at SS, over the 160 ps limit, and the ECO read no miss.
#
# This step reads the ECO's result, times it on its extracted routes with the test ports
# free, and sizes up the buffer that drives each net over the limit less ECO_TEST_MARGIN
# percent: to the smallest of ECO_TEST_CELLS, in its own threshold voltage, that brings
# every pin of the net under ECO_TEST_SLEW ps, or the largest if none does. Kept cells,
# clock nets and drivers that are no buffer stay. The sized cells are legalized with
# every other cell locked, no further than ECO_TEST_MOVE um, and their nets are routed
# again. The result replaces the routed database of the flow.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/grt_pre.tcl

proc read_constraints { } {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_COPY)
  set_propagated_clock [all_clocks]
}

proc extract { tag } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/5_5_eco_test_$tag.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Signal nets with a pin over the limit less the margin, with the test ports free
proc test_slew_nets { margin } {
  unset_case_analysis [all_inputs]
  with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
  set nets [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack] || \
           $slew < $limit * (1.0 - $margin / 100.0) } {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr { $pin ne "" ? [get_nets -quiet -of_objects $pin] : \
                      [get_nets -quiet -of_objects [get_ports -quiet $name]] }]
    if { $net ne "" } {
      dict set nets [get_full_name $net] [list $name $slew]
    }
  }
  return $nets
}

proc figures { tag } {
  read_constraints
  report_worst_slack -max
  report_worst_slack -min
  set nets [test_slew_nets 0]
  puts "ECO test $tag: [dict size $nets] nets over the slew limit with the test ports free"
  dict for { net row } $nets {
    puts "ECO test $tag: $net, [lindex $row 0] at [lindex $row 1] ps"
  }
  read_constraints
}

proc size_up { names } {
  set block [ord::get_db_block]
  set sized {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getSigType] eq "CLOCK" } {
      continue
    }
    set driver "NULL"
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if { $driver == "NULL" || [$driver isDoNotTouch] || [llength $loads] == 0 || \
           ![regexp {^(BUFx[0-9a-z]+|HB[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName] -> cell vt] } {
      puts "ECO test: $name left as it is"
      continue
    }
    set original [[$driver getMaster] getName]
    set sizes $::env(ECO_TEST_CELLS)
    set worst ""
    foreach size [lrange $sizes [expr { [lsearch -exact $sizes $cell] + 1 }] end] {
      set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
      if { $master == "NULL" } {
        continue
      }
      $driver swapMaster $master
      set worst 0.0
      foreach load $loads {
        set pin [get_pins -quiet $load]
        if { $pin ne "" } {
          set worst [expr { max($worst, [get_property $pin slew_max]) }]
        }
      }
      if { $worst <= $::env(ECO_TEST_SLEW) } {
        break
      }
    }
    if { [[$driver getMaster] getName] ne $original } {
      lappend sized $driver
      puts [format "ECO test: %s sized from %s to %s, %.1f ps on %s" [$driver getName] $original \
        [[$driver getMaster] getName] $worst $name]
    }
  }
  return $sized
}

read_constraints
extract before
figures before

remove_fillers
global_route -start_incremental
set over [dict keys [test_slew_nets $::env(ECO_TEST_MARGIN)]]
set sized [size_up $over]
read_constraints
puts "ECO test: [llength $sized] drivers sized up on [llength $over] nets"

# Legalize the sized cells alone, and route their nets again
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $sized $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $::env(ECO_TEST_MOVE)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $sized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if { [llength $sized] > 0 } {
  set report $::env(REPORTS_DIR)/5_5_eco_test_drc.rpt
  detailed_route -output_drc $report -verbose 1
  set count 0
  if { [file exists $report] } {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
  }
  if { $count > 0 } {
    utl::error FLW 965 "Routing the sized drivers' nets left $count router violations, see $report."
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract after
figures after
write_db $::env(RESULTS_DIR)/5_route.odb
