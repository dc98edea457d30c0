# B0 hold and slew ECO of a routed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(B0_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $::env(B0_SPEF)
puts "B0: $::env(DESIGN_NAME) from $::env(B0_INPUT)"

# Set routing layers and adjustments as in global route
source $::env(FLOW_SCRIPTS)/grt_pre.tcl

# Extra options of a step from the router's binding
proc step_args { name } {
  return [expr { [info exists ::env($name)] ? $::env($name) : "" }]
}

# Read the B0 constraints of a mode on the built tree
# Both modes are timed in this one session. Each read replaces the clocks, case
# values, port delays and limits of the mode before it.
proc read_mode { mode } {
  set ::mode $mode
  set ::env(SDC_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(B0_SDC)
  set_propagated_clock [all_clocks]
}

proc read_parasitics { file } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
}

# Worst slack over every path group, with its end
proc worst_slack { side scene } {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $scene] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  if { $worst eq "" } {
    return "none"
  }
  return [format "%.2f ps (%s)" {*}$worst]
}

# Pins over their slew limit less a margin in percent at a scene, as {pin limit slew}
# Sign-off judges the slew of nets under case analysis too (the scan enable trees),
# which the timer leaves out while the mode holds them. The inputs are freed for the
# report, and the mode is read again after it.
proc slew_violators { scene { margin 0 } } {
  unset_case_analysis [all_inputs]
  with_output_to_variable text {
    report_check_types -max_slew -max_count 50000 -scenes $scene -digits 2
  }
  read_mode $::mode
  set rows {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew] && \
           $slew > $limit * (1.0 - $margin / 100.0) } {
      lappend rows [list $pin $limit $slew]
    }
  }
  return $rows
}

# Nets of the pins over their slew limit less the repair margin at any corner
proc slew_nets { } {
  set nets [dict create]
  foreach scene $::env(CORNERS) {
    foreach row [slew_violators $scene $::env(B0_SLEW_MARGIN)] {
      set object [get_pins -quiet [lindex $row 0]]
      if { $object eq "" } {
        set object [get_ports -quiet [lindex $row 0]]
      }
      set net [get_nets -quiet -of_objects $object]
      if { $net ne "" } {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  return [dict keys $nets]
}

# Ends that miss hold at a scene, as a dict of pin name and pin
proc hold_ends { scene } {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set ends [get_full_name $pin] $pin
  }
  return $ends
}

# Print setup, hold and slew of a mode at every corner
proc figures { tag mode } {
  foreach scene $::env(CORNERS) {
    set signal 0
    set clock 0
    set worst_signal 0.0
    set worst_clock 0.0
    foreach row [slew_violators $scene] {
      lassign $row pin limit slew
      if { $limit < 100 } {
        incr clock
        set worst_clock [expr { max($worst_clock, $slew) }]
      } else {
        incr signal
        set worst_signal [expr { max($worst_signal, $slew) }]
      }
    }
    puts [format "B0 %s %s %s: setup %s, hold %s at %d ends, slew over limit at %d signal\
      pins (worst %.1f ps) and %d clock pins (worst %.1f ps)" $tag $mode $scene \
      [worst_slack max $scene] [worst_slack min $scene] [dict size [hold_ends $scene]] \
      $signal $worst_signal $clock $worst_clock]
  }
}

# Signal nets at the violations in the router's report: the nets that it names, and
# those of every cell within B0_ROUTE_REACH um of a violation
proc violation_nets { report } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  if { ![file exists $report] } {
    return {}
  }
  set channel [open $report]
  set boxes {}
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach { -> name } [regexp -all -inline {net:(\S+)} $sources] {
        dict set nets $name 1
      }
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      set reach $::env(B0_ROUTE_REACH)
      lappend boxes [lmap value [list [expr { $x0 - $reach }] [expr { $y0 - $reach }] \
        [expr { $x1 + $reach }] [expr { $y1 + $reach }]] { expr { round($value * $dbu) } }]
    }
  }
  close $channel
  if { [llength $boxes] > 0 } {
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if { [$cell xMax] < $x0 || [$cell xMin] > $x1 || [$cell yMax] < $y0 || [$cell yMin] > $y1 } {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net != "NULL" } {
            dict set nets [$net getName] 1
          }
        }
        break
      }
    }
  }
  set signal {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" } {
      lappend signal $name
    }
  }
  return $signal
}

# Route the nets without wires, then again the nets of each violation left
# A route that stalls on a few violations, or stops on a pin without access on a net
# that the ECO never touched, closes once those nets lose their wires too.
proc route_nets { report } {
  set arguments [concat [list -output_drc $report -verbose 1] [step_args B0_ROUTE_ARGS]]
  catch { detailed_route {*}$arguments }
  for { set retry 1 } { $retry <= $::env(B0_ROUTE_RETRIES) } { incr retry } {
    set nets [violation_nets $report]
    if { [llength $nets] == 0 } {
      break
    }
    puts "B0: routing [llength $nets] nets of the violations left again, seed $retry"
    foreach name $nets {
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    catch { detailed_route {*}$arguments -or_seed $retry }
  }
  set count 0
  if { [file exists $report] } {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  return $count
}

# Size up the buffer that drives each net over its limit, before any buffer is added
# A stronger driver sharpens a long net's edges without the delay of new buffers: five
# buffers that slew repair strung on a port net of the top cost its output 95 ps on
# run 27. A driver takes the smallest of B0_SIZE_UP_CELLS, in its own threshold
# voltage, that brings every pin of its net under the limit less the margin, or the
# largest if none does; a driver that is kept or is no buffer stays as it is.
proc size_up_drivers { nets } {
  set block [ord::get_db_block]
  set sized 0
  foreach name $nets {
    set net [$block findNet $name]
    if { $net == "NULL" } {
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
      continue
    }
    set original [$driver getMaster]
    set sizes $::env(B0_SIZE_UP_CELLS)
    set start [expr { [lsearch -exact $sizes $cell] + 1 }]
    set chosen $original
    foreach size [lrange $sizes $start end] {
      set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
      if { $master == "NULL" } {
        continue
      }
      $driver swapMaster $master
      set chosen $master
      set worst 0.0
      foreach load $loads {
        set pin [get_pins -quiet $load]
        if { $pin ne "" } {
          set worst [expr { max($worst, [get_property $pin slew_max]) }]
        }
      }
      if { $worst <= $::env(B0_SIZE_UP_SLEW) } {
        break
      }
    }
    if { $chosen ne $original } {
      incr sized
    }
  }
  return $sized
}

# Count what B0 must still mend in both modes
proc misses { } {
  set slew 0
  set hold 0
  foreach mode {shift func} {
    read_mode $mode
    foreach scene $::env(CORNERS) {
      foreach row [slew_violators $scene] {
        if { [lindex $row 1] >= 100 } {
          incr slew
        }
      }
      incr hold [dict size [hold_ends $scene]]
    }
  }
  return [expr { $slew + $hold }]
}

read_mode shift
read_parasitics $spef
figures before shift
read_mode func
figures before func

# Record the A0 cells
set a0_cells [dict create]
foreach inst [$block getInsts] {
  dict set a0_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Keep the clock tree, registers and macros as they are
set kept_cells {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    continue
  }
  set master [$inst getMaster]
  set keep [expr { [$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || \
                      [$master findMTerm CLK] != "NULL" }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] eq "CLOCK" } {
      set keep 1
    }
  }
  if { $keep } {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
puts "B0: [llength $kept_cells] registers, macros, fixed and clock tree cells and\
  [llength $kept_nets] clock nets kept"

# Lock the clock tree's cells in place for the whole ECO
# Sizing a cell up shifts its neighbours to make room, and a kept flag alone did not
# stop that: on the top of run 28 a clock buffer moved one row. Registers stay free to
# shift, since with them locked too the lane's slew repair left a pin at 178.6 ps.
set pinned {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] eq "CLOCK" } {
      $inst setPlacementStatus LOCKED
      lappend pinned $inst
      break
    }
  }
}
puts "B0: [llength $pinned] clock tree cells locked in place"
remove_fillers

# Repair, legalize and route again in rounds, each on the routes of the round before
set opened {}
set violations 0
for { set round 1 } { $round <= $::env(B0_ROUNDS) } { incr round } {
  if { $round > 1 && [misses] == 0 } {
    break
  }
  read_mode func

  # Open the kept signal nets over the slew limit less the margin
  # Port nets and test port trees are kept from repair by the flow, and some of them
  # break the B0 limit.
  set over [slew_nets]
  foreach name $over {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net isDoNotTouch] && [$net getSigType] ne "CLOCK" } {
      $net setDoNotTouch 0
      lappend opened $name
    }
  }

  # Record the cells of the round
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental

  # Size up the drivers, and keep for buffering the nets that are still over
  # The timer reads the sized drivers on the extracted wires, which slew repair, with
  # wires of its own estimate, would buffer again.
  puts "B0 round $round: [size_up_drivers $over] drivers sized up"
  set over [slew_nets]

  # Repair slew on the nets near or over the limit alone
  # Free, repair_design also buffers nets into or over a hardened block for sharper
  # edges, which no limit asks for, and crowds the routed spine. The other signal nets
  # are held for the call.
  set over [lsort $over]
  set held {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && ![$net isDoNotTouch] && [lsearch -exact -sorted $over [$net getName]] < 0 } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "B0 round $round: [llength $over] nets left for slew repair"
  unset_case_analysis [all_inputs]
  repair_design -slew_margin $::env(B0_SLEW_MARGIN) {*}[step_args B0_DESIGN_ARGS]
  read_mode func
  foreach net $held {
    $net setDoNotTouch 0
  }

  # Win back the setup that the slew repair took
  # Buffers strung on a long port net cost an output path of the top 150 ps on run 27.
  # No buffer is taken out and no cell moves, so A0's cells stay where they are.
  repair_timing -setup -setup_margin $::env(B0_SETUP_MARGIN) -skip_last_gasp {*}[step_args B0_SETUP_ARGS]

  # Repair hold with setup held
  repair_timing -hold -setup_margin $::env(B0_SETUP_MARGIN) -hold_margin $::env(B0_HOLD_MARGIN) \
    -skip_last_gasp -max_buffer_percent $::env(B0_BUFFER_PERCENT) {*}[step_args B0_HOLD_ARGS]

  # Repair hold in scan shift too
  read_mode shift
  set shift_ends 0
  foreach scene $::env(CORNERS) {
    incr shift_ends [dict size [hold_ends $scene]]
  }
  if { $shift_ends > 0 } {
    repair_timing -hold -hold_margin $::env(B0_HOLD_MARGIN) -skip_last_gasp \
      -max_buffer_percent $::env(B0_BUFFER_PERCENT) {*}[step_args B0_HOLD_ARGS]
  }

  # Pad the ends that repair left with a delay cell before each load pin
  # An end gets a cell only where its setup slack pays for the cell's delay.
  set ends [dict create]
  foreach mode {shift func} {
    read_mode $mode
    foreach scene $::env(CORNERS) {
      set ends [dict merge $ends [hold_ends $scene]]
    }
  }
  set padded 0
  set short 0
  dict for { name pin } $ends {
    set setup [get_property $pin slack_max]
    if { $setup eq "" || $setup < $::env(B0_SETUP_MARGIN) + $::env(B0_PAD_DELAY) } {
      incr short
      continue
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell $::env(B0_PAD_CELL) -load_pins $pin \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name hold -net_name hold_net
    incr padded
  }
  puts "B0 round $round: $padded delay cells padded by hand, $short ends without setup room"

  # Legalize with the cells of the round locked, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" && \
           [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::env(B0_MOVE_LIMIT)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Find the nets of new, resized and moved cells
  set added 0
  set changed 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] } {
      if { [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
        continue
      }
      incr changed
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] 1
      }
    }
  }
  puts "B0 round $round: $added cells added, $changed resized or moved, [dict size $touched] nets touched"

  # Route the touched nets again
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set violations [route_nets $::env(REPORTS_DIR)/b0_route_drc.rpt]
  puts "B0 round $round: $violations router violations"

  # Stop on violations, which extraction refuses as faults of the layout
  if { $violations > 0 } {
    write_db $::env(RESULTS_DIR)/b0_unrouted.odb
    utl::error FLW 961 "B0 round $round left $violations router violations, see $::env(REPORTS_DIR)/b0_route_drc.rpt."
  }

  # Extract the routes for the next round
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/b0_round_$round.spef
  write_spef $spef
  read_parasitics $spef
  read_mode func
  figures "round $round" func
}

# Give every cell and net its own flag again
foreach name [lsort -unique $opened] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    $net setDoNotTouch 1
  }
}
foreach object [concat $kept_cells $kept_nets] {
  $object setDoNotTouch 0
}
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Count the change against A0
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] } {
    continue
  }
  if { ![dict exists $a0_cells $name] } {
    incr added
    continue
  }
  lassign [dict get $a0_cells $name] master location
  if { $master ne [[$inst getMaster] getName] } {
    incr resized
  }
  if { $location ne [$inst getLocation] } {
    incr moved
  }
}
puts "B0: $added cells added, $resized resized and $moved moved against A0, $violations router violations"

read_mode shift
figures after shift
read_mode func
figures after func

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
