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
# report, and the mode is read again after it. The report lists the pins of least
# slack first, and stops with an error if its last pin is still over the threshold.
proc slew_violators { scene { margin 0 } } {
  set count 100000
  unset_case_analysis [all_inputs]
  with_output_to_variable text {
    report_check_types -max_slew -max_count $count -scenes $scene -digits 2
  }
  read_mode $::mode
  set rows {}
  set listed 0
  set widest 0.0
  set last_slack 0.0
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack] } {
      incr listed
      set widest [expr { max($widest, $limit) }]
      set last_slack $slack
      if { $slew > $limit * (1.0 - $margin / 100.0) } {
        lappend rows [list $pin $limit $slew]
      }
    }
  }
  if { $listed >= $count && $last_slack <= $widest * $margin / 100.0 } {
    utl::error FLW 962 "The $count pins listed at $scene end at $last_slack ps of slack, within\
      $margin % of a limit: pins over the threshold may be left out."
  }
  return $rows
}

# Longest straight run of a net's routed wire on one layer, in um
# Collinear pieces that touch count as one run, however the wire holds them.
proc straight_run { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lines [dict create]
  set previous ""
  while { 1 } {
    set code [$decoder next]
    if { $code == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      set layer [[$decoder getLayer] getName]
      if { $previous ne "" && [lindex $previous 2] eq $layer } {
        lassign $previous x0 y0
        if { $x0 == $x && $y0 != $y } {
          dict lappend lines [list $layer v $x] [list [expr { min($y0, $y) }] [expr { max($y0, $y) }]]
        } elseif { $y0 == $y && $x0 != $x } {
          dict lappend lines [list $layer h $y] [list [expr { min($x0, $x) }] [expr { max($x0, $x) }]]
        }
      }
      set previous [list $x $y $layer]
    } elseif { $code == $::odb::dbWireDecoder_VIA || $code == $::odb::dbWireDecoder_TECH_VIA } {
      if { $previous ne "" } {
        set previous [lreplace $previous 2 2 [[$decoder getLayer] getName]]
      }
    } elseif { $code == $::odb::dbWireDecoder_JUNCTION } {
      lassign [$decoder getPoint] x y
      set previous [list $x $y [[$decoder getLayer] getName]]
    } elseif { $code == $::odb::dbWireDecoder_PATH || $code == $::odb::dbWireDecoder_SHORT || \
                 $code == $::odb::dbWireDecoder_VWIRE } {
      set previous ""
    }
  }
  set longest 0
  dict for { line pieces } $lines {
    set start ""
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece low high
      if { $start eq "" || $low > $end } {
        set start $low
        set end $high
      } else {
        set end [expr { max($end, $high) }]
      }
      set longest [expr { max($longest, $end - $start) }]
    }
  }
  return [expr { double($longest) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Whether a net has a straight run of B0_LONG_RUN um or more, when that is set
# Sign-off's extraction takes a long straight run as one resistor with its coupling at
# the far end. On the B0 top of run 28 it read up to 36 ps more slew than this ECO's
# own extraction on nets with a run of 60 um or more, mostly the port band nets that
# run about 100 um on M7 from the band to their first buffer (110.6 ps on one pin that
# the ECO read at 76.5), and at most 6.2 ps more on every other net. Such signal nets
# must come B0_LONG_RUN_MARGIN percent under the limit; the clock tree is kept.
proc long_net { net } {
  if { ![info exists ::env(B0_LONG_RUN)] || $::env(B0_LONG_RUN) <= 0 || \
         [$net getSigType] eq "CLOCK" } {
    return 0
  }
  set name [$net getName]
  if { ![dict exists $::long_runs $name] } {
    dict set ::long_runs $name [expr { [straight_run $net] >= $::env(B0_LONG_RUN) }]
  }
  return [dict get $::long_runs $name]
}
set ::long_runs [dict create]

# Whether a signal net has B0_LONG_HOLD_WIRE um of routed wire or more
proc long_wire { net } {
  if { [$net getSigType] eq "CLOCK" || [$net getWire] == "NULL" } {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { [[$net getWire] getLength] >= $::env(B0_LONG_HOLD_WIRE) * $dbu }]
}

# The database net of a pin or port name
proc pin_net { name } {
  set object [get_pins -quiet $name]
  if { $object eq "" } {
    set object [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $object]
  if { $net eq "" } {
    return "NULL"
  }
  return [[ord::get_db_block] findNet [get_full_name $net]]
}

# Pins of long nets over their limit less B0_LONG_RUN_MARGIN at a scene, as {pin limit slew}
# Only pins with B0_LONG_RUN_SLACK ps of setup slack or more count: on the top of run 28
# slew repair to the long margin, on the long nets into the output port band too, took
# an output path from -50.7 to -145.2 ps in this ECO's timing. Those nets read at most
# 102.5 ps in sign-off; the input port band nets, which read up to 110.6 ps, have the
# slack.
proc long_slew_violators { scene } {
  if { ![info exists ::env(B0_LONG_RUN)] || $::env(B0_LONG_RUN) <= 0 } {
    return {}
  }
  set rows {}
  foreach row [slew_violators $scene $::env(B0_LONG_RUN_MARGIN)] {
    set net [pin_net [lindex $row 0]]
    if { $net == "NULL" || ![long_net $net] } {
      continue
    }
    set pin [get_pins -quiet [lindex $row 0]]
    if { $pin eq "" } {
      set pin [get_ports -quiet [lindex $row 0]]
    }
    set slack [get_property $pin slack_max]
    if { $slack eq "" || $slack >= $::env(B0_LONG_RUN_SLACK) } {
      lappend rows $row
    }
  }
  return $rows
}

# Nets of the pins over their slew limit less the repair margin at any corner, and of
# the pins of long nets over theirs; the two kinds are also kept in ::normal_slew and
# ::long_slew
proc slew_nets { } {
  set nets [dict create]
  set ::long_slew [dict create]
  set ::normal_slew [dict create]
  foreach scene $::env(CORNERS) {
    foreach row [slew_violators $scene $::env(B0_SLEW_MARGIN)] {
      set net [pin_net [lindex $row 0]]
      if { $net != "NULL" } {
        dict set nets [$net getName] 1
        dict set ::normal_slew [$net getName] 1
      }
    }
    foreach row [long_slew_violators $scene] {
      set net [pin_net [lindex $row 0]]
      if { $net != "NULL" } {
        dict set nets [$net getName] 1
        dict set ::long_slew [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}
set ::long_slew [dict create]
set ::normal_slew [dict create]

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
    set named {}
    foreach row [slew_violators $scene] {
      lassign $row pin limit slew
      if { $limit < 100 } {
        incr clock
        set worst_clock [expr { max($worst_clock, $slew) }]
      } else {
        incr signal
        set worst_signal [expr { max($worst_signal, $slew) }]
        lappend named [format "%s %.1f ps" $pin $slew]
      }
    }
    set long [long_slew_violators $scene]
    puts [format "B0 %s %s %s: setup %s, hold %s at %d ends, slew over limit at %d signal\
      pins (worst %.1f ps) and %d clock pins (worst %.1f ps), %d pins of long nets over\
      their margin" $tag $mode $scene \
      [worst_slack max $scene] [worst_slack min $scene] [dict size [hold_ends $scene]] \
      $signal $worst_signal $clock $worst_clock [llength $long]]
    foreach text [lrange $named 0 9] {
      puts "B0 $tag $mode $scene: signal pin over the limit: $text"
    }
    foreach row [lrange $long 0 39] {
      lassign $row pin limit slew
      puts [format "B0 %s %s %s: pin of a long net over its margin: %s %.1f ps" $tag $mode $scene $pin $slew]
    }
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
# largest if none does; a driver that is kept or is no buffer stays as it is. On a long
# net over its own margin the aim is B0_SIZE_UP_SLEW scaled by that margin against the
# repair margin, the sizes go on with B0_LONG_RUN_CELLS, and a kept driver, such as a
# port band buffer, is sized too. Such a net of the top runs over a lane, where no
# buffer can stand, and its wire sets most of its slew: in sign-off's timing of the B0
# top of run 28 a BUFx16f in place of the BUFx12f at the band took the far end of one
# from 110.6 to 106.7 ps, and a BUFx24 to 104.0 ps.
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
    set long [dict exists $::long_slew $name]
    if { $driver == "NULL" || ([$driver isDoNotTouch] && !$long) || [llength $loads] == 0 || \
           ![regexp {^(BUFx[0-9a-z]+|HB[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName] -> cell vt] } {
      continue
    }
    set aim $::env(B0_SIZE_UP_SLEW)
    set sizes $::env(B0_SIZE_UP_CELLS)
    if { $long } {
      set aim [expr { $aim * (100.0 - $::env(B0_LONG_RUN_MARGIN)) / (100.0 - $::env(B0_SLEW_MARGIN)) }]
      set sizes [concat $sizes $::env(B0_LONG_RUN_CELLS)]
    }
    set original [$driver getMaster]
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
      if { $worst <= $aim } {
        break
      }
    }
    if { $chosen ne $original } {
      incr sized
    }
  }
  return $sized
}

# Put a delay cell of B0_PAD_CELL before a load pin, beside its cell
# The pin's cell and net may be kept (set_dont_touch), as registers are in this ECO; the
# flags are lifted for the insertion alone, which leaves the kept cell where it stands.
proc pad_end { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set kept_inst [$inst isDoNotTouch]
  set kept_net [expr { $net != "NULL" && [$net isDoNotTouch] }]
  $inst setDoNotTouch 0
  if { $kept_net } {
    $net setDoNotTouch 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $::env(B0_PAD_CELL) -load_pins $pin \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name hold -net_name hold_net
  $inst setDoNotTouch $kept_inst
  if { $kept_net } {
    $net setDoNotTouch 1
  }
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
  # are held for the call. Long nets over their own margin alone are left as sized.
  set short [lsort [dict keys $::normal_slew]]
  set long [lsort [dict keys $::long_slew]]
  puts "B0 round $round: [llength $short] nets left for slew repair, [llength $long] long nets\
    over their margin"
  foreach name $long {
    puts [format "B0 round %d: long net %s, straight run %.1f um" $round $name \
      [straight_run [$block findNet $name]]]
  }
  if { [llength $short] > 0 } {
    set held {}
    foreach net [$block getNets] {
      if { ![$net isSpecial] && ![$net isDoNotTouch] && [lsearch -exact -sorted $short [$net getName]] < 0 } {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    unset_case_analysis [all_inputs]
    repair_design -slew_margin $::env(B0_SLEW_MARGIN) {*}[step_args B0_DESIGN_ARGS]
    read_mode func
    foreach net $held {
      $net setDoNotTouch 0
    }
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
    pad_end $pin
    incr padded
  }
  puts "B0 round $round: $padded delay cells padded by hand, $short ends without setup room"

  # Pad the ends behind long nets that hold by less than B0_LONG_HOLD
  # Sign-off's extraction also reads less hold at SS than this ECO's own on paths
  # through long nets: on the B0 top of run 30, the pass-through input
  # mrb_in_data[451], through nets of 62 and 89 um, read +9.6 ps here and -1.2 ps in
  # sign-off. An end whose data path has a signal net of B0_LONG_HOLD_WIRE um of wire
  # or more and holds by less than B0_LONG_HOLD at a scene gets a delay cell before its
  # load pin, where its setup slack pays for it.
  if { [info exists ::env(B0_LONG_HOLD)] } {
    set long_ends [dict create]
    foreach mode {shift func} {
      read_mode $mode
      foreach scene $::env(CORNERS) {
        foreach path [find_timing_paths -path_delay min -scenes $scene \
                        -slack_max $::env(B0_LONG_HOLD) -group_path_count 100000 -endpoint_path_count 1] {
          set pin [get_property $path endpoint]
          set name [get_full_name $pin]
          if { [dict exists $long_ends $name] || [dict exists $ends $name] } {
            continue
          }
          foreach point [get_property $path points] {
            set net [pin_net [get_full_name [get_property $point pin]]]
            if { $net != "NULL" && [long_wire $net] } {
              dict set long_ends $name $pin
              break
            }
          }
        }
      }
    }
    set padded 0
    set short 0
    dict for { name pin } $long_ends {
      set setup [get_property $pin slack_max]
      if { $setup eq "" || $setup < $::env(B0_SETUP_MARGIN) + $::env(B0_PAD_DELAY) } {
        incr short
        continue
      }
      pad_end $pin
      incr padded
    }
    puts "B0 round $round: [dict size $long_ends] ends behind long nets under $::env(B0_LONG_HOLD) ps of\
      hold, $padded padded, $short without setup room"
  }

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
  set ::long_runs [dict create]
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
