# Clock tree completion and timing repair

source $::env(FLOW_SCRIPTS)/layout_util.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin in one scene, midway between early and late
proc clock_arrival { pin_name scene } {
  set pin [get_pins -quiet $pin_name]
  if { [llength $pin] != 1 || \
         [catch { with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin] }] } {
    return ""
  }
  if { [regexp {\(\S+ \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Mean clock arrival of a macro's input registers in one scene
proc register_arrival { registers scene } {
  set arrivals {}
  foreach register $registers {
    set arrival [clock_arrival "[$register getName]/CLK" $scene]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  if { [llength $arrivals] == 0 } {
    return ""
  }
  return [mean $arrivals]
}

# Registers that drive a macro's inputs, through at most three levels of logic
# Buffers and inverters count as no level, since repair strings them on long wires.
proc input_registers { inst } {
  set found {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] != "NULL" } {
      lappend nets [list [$iterm getNet] 0]
    }
  }
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets entry]
    lassign $entry net level
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if { [is_register $driver] } {
        lappend found $driver
        continue
      }
      if { [[$driver getMaster] getType] ne "CORE" } {
        continue
      }
      set next [expr { [string match "BUF*" $master] || [string match "INV*" $master] ? $level : $level + 1 }]
      if { $next > 3 } {
        continue
      }
      foreach term [$driver getITerms] {
        if { [$term isInputSignal] && [$term getNet] != "NULL" } {
          lappend nets [list [$term getNet] $next]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Nets of one clock behind buffers only, so that no tap lies behind a clock gate
proc buffered_nets { root } {
  set found [list $root]
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match "BUF*" [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" && [lsearch -exact $found $output] < 0 } {
        lappend found $output
        lappend queue $output
      }
    }
  }
  return $found
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc pin_center_um { iterm } {
  set box [$iterm getBBox]
  return [list [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Worst slew over the input pins of a net, at the slow corner on the current estimate
proc net_worst_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin ne "" } {
      set slew [get_property $pin slew_max]
      if { [string is double -strict $slew] } {
        set worst [expr { max($worst, $slew) }]
      }
    }
  }
  return $worst
}

# Buffers and clock gates that drive a clock net, each with its net
proc clock_drivers { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match "BUF*" $master] } {
      set output Y
    } elseif { [string match "ICG*" $master] } {
      set output GCLK
    } else {
      continue
    }
    set iterm [$inst findITerm $output]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/$output"]
    if { $pin ne "" && [sta::is_clock $pin] } {
      lappend found [list $inst [$iterm getNet]]
    }
  }
  return $found
}

# Split a clock net in two: a copy of its driver, beside it, takes the half of the
# loads on the far side of the median along the net's longer side.
proc split_clock_net { inst net index } {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [concat [list $iterm] [pin_center_um $iterm]]
    }
  }
  if { [llength $loads] < 2 } {
    return 0
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set loads [lsort -real -index $axis $loads]
  lassign [pin_center_um [$inst findITerm Y]] x y
  set driver_at [expr { $axis == 1 ? $x : $y }]
  set half [expr { [llength $loads] / 2 }]
  set low [lrange $loads 0 [expr { $half - 1 }]]
  set high [lrange $loads $half end]
  set low_reach [expr { abs($driver_at - [lindex $low 0 $axis]) }]
  set high_reach [expr { abs([lindex $high end $axis] - $driver_at) }]
  set moved [expr { $high_reach >= $low_reach ? $high : $low }]
  set copy [odb::dbInst_create $block [$inst getMaster] "clock_split_$index"]
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  set output [odb::dbNet_create $block "clock_split_net_$index"]
  $output setSigType CLOCK
  [$copy findITerm Y] connect $output
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $output
  }
  return 1
}

# Hold every clock net under CLOCK_NET_SLEW at the slow corner
# The tree builder aims its slew at the register pins alone; the nets between its own
# buffers, such as a gated subtree's root net into a row of leaf buffers, can come out
# over the constraints' 70 ps on clock paths. Each round sizes the driver of each net
# over the aim one step up CLOCK_NET_CELLS, or CLOCK_NET_GATES for a clock gate, in its
# own threshold voltage. A buffer's net still over with the largest splits its loads
# between the driver and a copy of it beside it, both of the tree's own size again, and
# the net ahead of the pair, often a clock gate's, is sized in a later round. Cells that
# earlier steps keep (set_dont_touch) stay as they are.
proc hold_clock_slew { tag } {
  set aim $::env(CLOCK_NET_SLEW)
  set sizes $::env(CLOCK_NET_CELLS)
  set sized 0
  set split 0
  for { set round 1 } { $round <= $::env(CLOCK_NET_ROUNDS) } { incr round } {
    estimate_parasitics -placement
    set over {}
    foreach entry [clock_drivers] {
      lassign $entry inst net
      if { [$inst isDoNotTouch] } {
        continue
      }
      set worst [net_worst_slew $net]
      if { $worst > $aim } {
        lappend over [list $worst $inst $net]
      }
    }
    if { [llength $over] == 0 } {
      break
    }
    foreach entry [lsort -real -decreasing -index 0 $over] {
      lassign $entry worst inst net
      if { ![regexp {^((BUF|ICG)x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> cell kind vt] } {
        continue
      }
      if { ![dict exists $::clock_net_start [$inst getName]] } {
        dict set ::clock_net_start [$inst getName] [$inst getMaster]
      }
      set list [expr { $kind eq "ICG" ? $::env(CLOCK_NET_GATES) : $sizes }]
      set step [expr { [lsearch -exact $list $cell] + 1 }]
      set master "NULL"
      if { $step > 0 && $step < [llength $list] } {
        set master [[ord::get_db] findMaster [lindex $list $step]_ASAP7_75t_$vt]
      }
      if { $master != "NULL" } {
        $inst swapMaster $master
        incr sized
      } elseif { $kind eq "BUF" } {
        $inst swapMaster [dict get $::clock_net_start [$inst getName]]
        if { [split_clock_net $inst $net $::clock_net_splits] } {
          incr ::clock_net_splits
          incr split
          puts [format "Clock tree: %s (%.1f ps) split in two" [$net getName] $worst]
        }
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set left {}
  foreach entry [clock_drivers] {
    lassign $entry inst net
    set worst [net_worst_slew $net]
    if { $worst > $aim } {
      lappend left [format "%s %.1f ps" [$net getName] $worst]
    }
  }
  puts "Clock tree, $tag: $sized size steps, $split nets split, [llength $left] clock nets over\
    $aim ps[expr { [llength $left] ? ": [join $left {, }]" : "" }]"
}

set ::clock_net_start [dict create]
set ::clock_net_splits 0
if { [info exists ::env(CLOCK_NET_SLEW)] } {
  hold_clock_slew "tree"
}

# Input registers and taps before any macro is hung
# The lead is held at the fast corner, where hold binds. At the slow corner it is about
# twice as large, which the macro input paths pay from their setup slack.
set lead $::env(SRAM_CLOCK_LEAD)
set lead_scene fast
set buffer_masters [lmap name $::env(SRAM_CLOCK_BUFFERS) { [ord::get_db] findMaster $name }]
set macros {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set registers [input_registers $inst]
  if { [register_arrival $registers $lead_scene] eq "" } {
    utl::error FLW 951 "$inst_name has no input register with a clock arrival."
  }
  lappend macros [list $inst $net_name $registers]
}

set taps_of [dict create]
foreach net_name [lsort -unique [lmap entry $::sram_clock_pins { lindex $entry 1 }]] {
  set taps {}
  foreach net [buffered_nets [$block findNet $net_name]] {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    set arrival [clock_arrival "[$driver getName]/Y" $lead_scene]
    if { $arrival eq "" } {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [pin_center_um $iterm]
    }
    lappend taps [list $net $arrival $points]
  }
  dict set taps_of $net_name $taps
  puts "Clock tree: [llength $taps] buffered taps of $net_name"
}

# Give each macro a chain of two buffers of its own
# Hanging the macro pin straight on a tree net slowed that net by the pin's load and a
# long wire, and missed the target by up to 108 ps. The feed buffer stands at the tap and
# loads it with one input, and the pin buffer stands at the macro and drives its 25 fF.
set chains {}
set index 0
foreach macro $macros {
  set inst [lindex $macro 0]
  set pin [$inst findITerm clk]
  lassign [pin_center_um $pin] pin_x pin_y
  lassign [inst_box_um $inst] left bottom right top
  set outward [expr { abs($pin_x - $left) < abs($pin_x - $right) ? -2.0 : 1.0 }]
  set buffer [odb::dbInst_create $block [lindex $buffer_masters 0] "sram_clock_buffer_$index"]
  $buffer setLocation [to_dbu [expr { $pin_x + $outward }]] [to_dbu [expr { min($pin_y, $top - 0.5) }]]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "sram_clock_$index"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $pin connect $output
  set feed [odb::dbInst_create $block [lindex $buffer_masters 0] "sram_clock_feed_$index"]
  $feed setLocation {*}[$buffer getLocation]
  $feed setPlacementStatus PLACED
  set wire [odb::dbNet_create $block "sram_clock_wire_$index"]
  $wire setSigType CLOCK
  [$feed findITerm Y] connect $wire
  set chain [list $feed $buffer]

  # Split the feed wire with middle buffers where taps lie far from the macros
  # In the top the taps at the right arrival lie up to 160 um from the store macros.
  # One buffer on that wire left its far end at 113 ps of slew, and one middle buffer
  # still left 99 ps at the next buffer's input after routing, against 70.
  set middles [expr { [info exists ::env(SRAM_CLOCK_MIDDLE)] ? $::env(SRAM_CLOCK_MIDDLE) : 0 }]
  for { set part 0 } { $part < $middles } { incr part } {
    set middle [odb::dbInst_create $block [lindex $buffer_masters 0] "sram_clock_middle_${index}_$part"]
    $middle setLocation {*}[$buffer getLocation]
    $middle setPlacementStatus PLACED
    [$middle findITerm A] connect $wire
    set wire [odb::dbNet_create $block "sram_clock_span_${index}_$part"]
    $wire setSigType CLOCK
    [$middle findITerm Y] connect $wire
    lappend chain $middle
  }
  [$buffer findITerm A] connect $wire
  lappend chains $chain
  incr index
}
detailed_placement

# Move each feed buffer from tap to tap until the lead is met
# Taps are ranked by arrival, then the best few are timed with the feed buffer beside
# each. The second pass corrects what the other chains did to the register arrivals, and
# the third settles it.
proc nearest_point { points x y } {
  set best [list 1e30 $x $y]
  foreach point $points {
    lassign $point point_x point_y
    set distance [expr { abs($point_x - $x) + abs($point_y - $y) }]
    if { $distance < [lindex $best 0] } {
      set best [list $distance $point_x $point_y]
    }
  }
  return $best
}

# Spread the middle buffers evenly between the feed buffer and the pin buffer
proc place_middle { feed buffer middles } {
  lassign [$feed getLocation] feed_x feed_y
  lassign [$buffer getLocation] buffer_x buffer_y
  set parts [expr { [llength $middles] + 1 }]
  set part 1
  foreach middle $middles {
    $middle setLocation [expr { $feed_x + ($buffer_x - $feed_x) * $part / $parts }] \
      [expr { $feed_y + ($buffer_y - $feed_y) * $part / $parts }]
    incr part
  }
}

proc place_on_tap { macro chain taps_of pass } {
  upvar lead lead lead_scene lead_scene
  lassign $macro inst net_name registers
  set middle [lassign $chain feed buffer]
  set register_mean [register_arrival $registers $lead_scene]
  set target [expr { $register_mean - $lead }]
  lassign [pin_center_um [$buffer findITerm A]] x y
  set offset 20.0
  set best ""
  set best_error 1e30
  set tried {}
  for { set try 0 } { $try < 10 } { incr try } {
    set ranked {}
    foreach tap [dict get $taps_of $net_name] {
      lassign $tap net arrival points
      if { [lsearch -exact $tried $net] >= 0 } {
        continue
      }
      lassign [nearest_point $points $x $y] distance
      lappend ranked [list [expr { abs($arrival + $offset - $target) + 0.02 * $distance }] $tap]
    }
    if { [llength $ranked] == 0 } {
      break
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] estimate tap
    lassign $tap net tap_arrival points
    lassign [nearest_point $points $x $y] distance tap_x tap_y
    lappend tried $net
    $feed setLocation [to_dbu $tap_x] [to_dbu $tap_y]
    [$feed findITerm A] connect $net
    place_middle $feed $buffer $middle
    estimate_parasitics -placement
    set arrival [clock_arrival "[$inst getName]/clk" $lead_scene]
    if { $arrival eq "" } {
      continue
    }
    if { $try == 0 } {
      set offset [expr { $arrival - $tap_arrival }]
    }
    set error [expr { abs($arrival - $target) + 0.02 * $distance }]

    # A tap whose loads the feed buffer would take over CLOCK_NET_SLEW comes after every
    # tap that holds it, the least over first, so that the feed buffers, which all aim
    # at about the same arrival, do not pile onto one tap net.
    if { [info exists ::env(CLOCK_NET_SLEW)] } {
      set slew [net_worst_slew $net]
      if { $slew > $::env(CLOCK_NET_SLEW) } {
        set error [expr { 1000.0 + $slew }]
      }
    }
    if { $error < $best_error } {
      set best_error $error
      set best [list $net $arrival $distance $tap_x $tap_y]
    }
  }
  lassign $best net arrival distance tap_x tap_y
  $feed setLocation [to_dbu $tap_x] [to_dbu $tap_y]
  [$feed findITerm A] connect $net
  place_middle $feed $buffer $middle
  puts [format "Clock tree: pass %d, %s fed from %s (%.1f um away), registers at %.1f ps,\
    clock at %.1f ps" $pass [$inst getName] [$net getName] $distance $register_mean $arrival]
}

foreach pass {1 2 3} {
  foreach macro $macros chain $chains {
    place_on_tap $macro $chain $taps_of $pass
  }
}
detailed_placement

# Trim each lead with the pin buffer's size
# Tap arrivals come in steps of 15 to 25 ps. A weaker pin buffer comes later, within the
# slew that SRAM_CLOCK_SLEW allows at the macro pin.
foreach macro $macros chain $chains {
  lassign $macro inst net_name registers
  lassign $chain feed buffer
  set target [expr { [register_arrival $registers $lead_scene] - $lead }]
  set pin [get_pins "[$inst getName]/clk"]
  set best ""
  set best_error 1e30
  foreach master $buffer_masters {
    $buffer swapMaster $master
    estimate_parasitics -placement
    set arrival [clock_arrival "[$inst getName]/clk" $lead_scene]
    if { $arrival eq "" || [get_property $pin slew_max] > $::env(SRAM_CLOCK_SLEW) } {
      continue
    }
    set error [expr { abs($arrival - $target) }]
    if { $error < $best_error } {
      set best_error $error
      set best $master
    }
  }
  $buffer swapMaster $best
  set_dont_touch [get_cells [lmap chain_inst $chain { $chain_inst getName }]]
  puts [format "Clock tree: %s trimmed to %s, %.1f ps from its target" [$buffer getName] \
    [$best getName] $best_error]
}
detailed_placement

# Hold the clock nets under the aim again with the feed buffers hung, before the steps
# that set the port registers' and the lanes' arrivals
if { [info exists ::env(CLOCK_NET_SLEW)] } {
  hold_clock_slew "fed"
}

# Clock the input port registers early
# An input may change right at the mean clock arrival (set_input_delay -min 0), so a
# register behind a port holds only by its clock coming no later than that. In a tree
# some 300 ps deep at the fast corner, 5% OCV alone then asked for 30 to 100 ps of hold
# buffers on every input bit. A leaf cluster that holds mostly such registers is moved
# to a tap PORT_CLOCK_LEAD earlier instead, which the port budgets leave room for.
proc port_registers { skip } {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] == "NULL" } {
      continue
    }
    set skipped 0
    foreach pattern $skip {
      if { [string match $pattern $name] } {
        set skipped 1
      }
    }
    if { $skipped } {
      continue
    }
    set queue [list [list [$bterm getNet] 0]]
    set seen [dict create]
    while { [llength $queue] > 0 } {
      set queue [lassign $queue entry]
      lassign $entry net level
      if { [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_register $inst] } {
          if { [[$iterm getMTerm] getName] eq "D" } {
            dict set found [$inst getName] $inst
          }
          continue
        }
        if { [[$inst getMaster] getType] ne "CORE" } {
          continue
        }
        set next [expr { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] ? $level : $level + 1 }]
        if { $next > 1 } {
          continue
        }
        foreach term [$inst getITerms] {
          if { [$term isOutputSignal] && [$term getNet] != "NULL" } {
            lappend queue [list [$term getNet] $next]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Mean clock arrival of the top's own registers in one scene, without macros and lanes
proc register_mean { scene { clock clk } } {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if { [regexp {^(fakeram|trsv_lane)} [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set arrival [clock_arrival [get_full_name $pin] $scene]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  return [mean $arrivals]
}

# Move each cluster to the tap nearest PORT_CLOCK_LEAD before the registers' mean at the
# fast corner, where hold binds, and never further than PORT_CLOCK_WINDOW before it at
# the slow one, where sign-off holds port registers within 45 ps of the mean. The lead
# grows about twice from the fast corner to the slow one. Counted from each cluster's own
# arrival instead, a lead of 30 ps put clusters that the tree had already clocked early
# 82 ps before the mean at the slow corner. Hold repair pads the inputs that the lead
# leaves short.
set port_lead [expr { [info exists ::env(PORT_CLOCK_LEAD)] ? $::env(PORT_CLOCK_LEAD) : 0 }]
if { $port_lead > 0 } {
  set targets [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean_fast [register_mean fast $name]
    set mean_slow [register_mean slow $name]
    dict set targets $name [list [expr { $mean_fast - $port_lead }] \
      [expr { $mean_slow - $::env(PORT_CLOCK_WINDOW) }]]
    puts [format "Clock tree: %s port clusters aimed at %.1f ps fast, no earlier than %.1f ps slow;\
      registers' mean %.1f ps fast, %.1f ps slow" $name {*}[dict get $targets $name] $mean_fast $mean_slow]
  }
  set clusters [dict create]
  set cluster_clock [dict create]
  foreach register [port_registers $::env(PORT_CLOCK_SKIP)] {
    set net [[$register findITerm CLK] getNet]
    dict incr clusters $net
    set clocks [get_property [get_pins "[$register getName]/CLK"] clocks]
    if { [llength $clocks] == 1 } {
      dict set cluster_clock $net [get_name [lindex $clocks 0]]
    }
  }
  set moved 0
  set kept 0
  dict for { leaf count } $clusters {
    set driver [net_driver $leaf]
    if { $driver == "NULL" || ![string match "BUF*" [[$driver getMaster] getName]] } {
      continue
    }
    set sinks 0
    foreach iterm [$leaf getITerms] {
      incr sinks [$iterm isInputSignal]
    }
    if { $count < 0.5 * $sinks || ![dict exists $cluster_clock $leaf] } {
      continue
    }
    lassign [dict get $targets [dict get $cluster_clock $leaf]] target floor
    set pin "[$driver getName]/Y"
    set current [clock_arrival $pin fast]
    set current_slow [clock_arrival $pin slow]
    if { $current eq "" || $current_slow eq "" || $current <= $target } {
      incr kept
      continue
    }

    # Find the clock root and the nets of the cluster's own subtree
    set root [[$driver findITerm A] getNet]
    for { set depth 0 } { $depth < 64 && [net_driver $root] != "NULL" } { incr depth } {
      set above [net_driver $root]
      if { ![string match "BUF*" [[$above getMaster] getName]] } {
        break
      }
      set root [[$above findITerm A] getNet]
    }
    set below [buffered_nets $leaf]
    set offset [expr { $current - [clock_arrival "[$driver getName]/A" fast] }]
    lassign [pin_center_um [$driver findITerm A]] x y

    set ranked {}
    foreach net [buffered_nets $root] {
      if { [lsearch -exact $below $net] >= 0 } {
        continue
      }
      set tap_driver [net_driver $net]
      if { $tap_driver == "NULL" } {
        continue
      }
      set arrival [clock_arrival "[$tap_driver getName]/Y" fast]
      if { $arrival eq "" } {
        continue
      }
      set points [lmap iterm [$net getITerms] { pin_center_um $iterm }]
      lassign [nearest_point $points $x $y] distance
      lappend ranked [list [expr { abs($arrival + $offset - $target) + 0.05 * $distance }] $net]
    }

    # Keep the best tap whose slow arrival stays within the window and whose net stays
    # under CLOCK_NET_SLEW
    set original [[$driver findITerm A] getNet]
    set best [list $original [expr { abs($current - $target) }]]
    if { $current_slow < $floor } {
      set best [list $original 1e30]
    }
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
      set net [lindex $candidate 1]
      [$driver findITerm A] connect $net
      estimate_parasitics -placement
      set arrival [clock_arrival $pin fast]
      set arrival_slow [clock_arrival $pin slow]
      if { $arrival ne "" && $arrival_slow ne "" && $arrival_slow >= $floor && \
             abs($arrival - $target) < [lindex $best 1] && \
             (![info exists ::env(CLOCK_NET_SLEW)] || [net_worst_slew $net] <= $::env(CLOCK_NET_SLEW)) } {
        set best [list $net [expr { abs($arrival - $target) }]]
      }
    }
    [$driver findITerm A] connect [lindex $best 0]
    estimate_parasitics -placement
    if { [lindex $best 0] ne $original } {
      incr moved
    } else {
      incr kept
    }
    puts [format "Clock tree: %s (%d of %d sinks behind ports) from %.1f to %.1f ps fast,\
      %.1f to %.1f ps slow" [$driver getName] $count $sinks $current [clock_arrival $pin fast] \
      $current_slow [clock_arrival $pin slow]]
  }
  puts "Clock tree: $moved leaf clusters of port registers moved early, $kept kept"
}

# Buffer each clock port in the port band beside its pin
set band_group [$block findGroup port_band_cells]
if { [info exists ::env(CLOCK_PORT_BUFFER)] && $band_group != "NULL" } {
  set die [$block getDieArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $port]]
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      set y [expr { [$pin yMin] <= [$die yMin] ? [$die yMin] : [$die yMax] - $row_height }]
      set net [$bterm getNet]
      unset_dont_touch [get_nets [$net getName]]
      set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(CLOCK_PORT_BUFFER) \
        -location [list [to_um [$pin xCenter]] [to_um $y]] -buffer_name clock_port_buffer \
        -net_name clock_port_net]
      set inst [$block findInst [get_full_name $buffer]]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      $band_group addInst $inst
      set_dont_touch $buffer
      puts "Clock tree: [$bterm getName] buffered by [$inst getName] in the port band"
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# Delay each lane's clock pin to the mean arrival of the top's registers
# The tree builder balances a lane's clock pin like a register pin, but the lane's own
# registers lie a mean tree latency further on (BLOCK_LATENCY_*, written with its views).
# Left so, the lanes' registers came 37 to 48 ps before the top's at SS, and flat timing,
# whose port budgets count from the mean over both levels, missed on the port paths.
# A buffer chain ahead of each lane pin closes the gap, and its last stage is sized for
# the smaller of the larger gap at SS and FF.

if { [info exists ::env(BLOCK_LATENCY_SLOW)] && $::env(BLOCK_LATENCY_SLOW) ne "" } {
  set latency [dict create]
  foreach scene {slow fast} {
    set source [open $::env(BLOCK_LATENCY_[string toupper $scene]) r]
    dict set latency $scene [string trim [read $source]]
    close $source
  }
  set top_mean [dict create]
  foreach scene {slow fast} {
    dict set top_mean $scene [register_mean $scene]
  }
  puts [format "Clock tree: top registers at %.1f ps slow, %.1f ps fast; lane latency %.1f ps\
    slow, %.1f ps fast" [dict get $top_mean slow] [dict get $top_mean fast] \
    [dict get $latency slow] [dict get $latency fast]]
  set chain_masters [lmap name $::env(LANE_CLOCK_BUFFERS) { [ord::get_db] findMaster $name }]
  foreach lane [$block getInsts] {
    if { [[$lane getMaster] getName] ne "trsv_lane" } {
      continue
    }
    set pin_name "[$lane getName]/clk"
    set target [expr { [dict get $top_mean slow] - [dict get $latency slow] }]
    set before [clock_arrival $pin_name slow]
    lassign [pin_center_um [$lane findITerm clk]] x y
    set chain {}
    set arrival $before

    # Add buffers ahead of the pin until the arrival passes the target
    while { $arrival < $target - $::env(LANE_CLOCK_TOLERANCE) && [llength $chain] < 12 } {
      set buffer [insert_buffer -load_pins [get_pins $pin_name] -buffer_cell [lindex $::env(LANE_CLOCK_BUFFERS) 0] \
        -location [list $x $y] -buffer_name lane_clock_delay -net_name lane_clock_delay_net]
      lappend chain $buffer
      [[$lane findITerm clk] getNet] setSigType CLOCK
      estimate_parasitics -placement
      set arrival [clock_arrival $pin_name slow]
    }

    # Trim the last buffer of the chain to the smaller of the two corners' gaps
    # The chain closes about half as much at the fast corner as at the slow one, where
    # the tree's wires count for more.
    if { [llength $chain] > 0 } {
      set last [[ord::get_db_block] findInst [get_full_name [lindex $chain end]]]
      set best ""
      set best_error 1e30
      foreach master $chain_masters {
        $last swapMaster $master
        estimate_parasitics -placement
        set error 0.0
        foreach scene {slow fast} {
          set gap [expr { [clock_arrival $pin_name $scene] + [dict get $latency $scene] - [dict get $top_mean $scene] }]
          set error [expr { max($error, abs($gap)) }]
        }
        if { $error < $best_error } {
          set best_error $error
          set best $master
        }
      }
      $last swapMaster $best
      estimate_parasitics -placement
      set_dont_touch $chain
    }
    set arrival [clock_arrival $pin_name slow]
    set fast_gap [expr { [clock_arrival $pin_name fast] + [dict get $latency fast] - [dict get $top_mean fast] }]
    puts [format "Clock tree: %s from %.1f to %.1f ps slow (target %.1f) with %d buffers;\
      lane registers %+.1f ps from the top's slow, %+.1f ps fast" [$lane getName] $before $arrival \
      $target [llength $chain] [expr { $arrival + [dict get $latency slow] - [dict get $top_mean slow] }] $fast_gap]
  }
  detailed_placement
}

# Build the test port trees again
# The tree builder moves each clock gate beside its registers, away from the leaf of the
# scan_en or test_mode tree that placement gave it, and no repair times these nets, which
# the constraints hold constant: a lane clock gate's SE pin, left 112 um from its leaf,
# read 168 ps at sign-off.
source $::env(FLOW_SCRIPTS)/constant_trees.tcl
detailed_placement

# Hold the clock nets under the aim once more, after the port clusters' moves and the
# lane pins' chains. The moves take no tap whose net would go over the aim, so this
# pass, which would move their arrivals again, has little or nothing left to size.
if { [info exists ::env(CLOCK_NET_SLEW)] } {
  hold_clock_slew "built"
}

# Time with the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_COPY)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach macro $macros {
  lassign $macro inst net_name registers
  set name [$inst getName]
  puts [format "Clock tree: %s lead %.1f ps fast, %.1f ps slow" $name \
    [expr { [register_arrival $registers fast] - [clock_arrival "$name/clk" fast] }] \
    [expr { [register_arrival $registers slow] - [clock_arrival "$name/clk" slow] }]]
}
report_worst_slack -max
report_worst_slack -min

# Repair slew, then setup and hold
# The tree moves the clock gates' enables and the macro inputs in time, and their nets
# must meet the slew target again before timing repair sizes around them.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
