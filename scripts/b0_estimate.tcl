# B0 hold and slew estimate

# Run in the flow's session of a level (make b0-estimate), on its routed database and
# extracted parasitics. B0_HOLD_UNCERTAINTY and B0_MAX_TRANSITION are the B0 targets in
# ps, B0_MOVE_LIMIT the furthest move in um.

source $::env(SCRIPTS_DIR)/load.tcl
set spef $::env(RESULTS_DIR)/6_final.spef
foreach path [list $::env(RESULTS_DIR)/6_final.odb $spef] {
  if { ![file exists $path] } {
    puts "B0 estimate: $path is missing"
    exit 1
  }
}
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
puts "B0 estimate: $::env(DESIGN_NAME) loaded with parasitics at $::env(CORNERS)"

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_path $::env(REPORTS_DIR)/b0_estimate.txt
set report [open $report_path w]
proc note { text } {
  upvar #0 report report
  puts $report $text
  puts "B0 estimate: $text"
}

# Count cells and hold buffers
# Fillers and taps are no instances of the netlist, and blocks and macros are not cells.
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [string match "FILLER*" [$inst getName]] || \
         [string match "TAP*" [$inst getName]] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match "hold*" [$inst getName]] } {
    incr hold_cells
    set hold_area [expr { $hold_area + $area }]
  }
}
note [format "cells %d, cell area %.1f um2" $cells $cell_area]
note [format "hold buffers %d, %.1f um2, %.2f%% of the cell area" $hold_cells $hold_area \
  [expr { 100.0 * $hold_area / $cell_area }]]

# Measure the hold cells at the fast corner
# B0 pads hold with the cells that repair chose for A0, so their median delay and width
# price each missing picosecond.
set delays {}
set widths {}
foreach inst [$block getInsts] {
  if { [llength $delays] >= 300 } {
    break
  }
  if { [string match "hold*" [$inst getName]] } {
    set input [get_property [get_pins "[$inst getName]/A"] arrival_min_rise]
    set output [get_property [get_pins "[$inst getName]/Y"] arrival_min_rise]
    if { $input ne "" && $output ne "" } {
      lappend delays [expr { $output - $input }]
      lappend widths [expr { double([[$inst getMaster] getWidth]) / $dbu }]
    }
  }
}
proc median { values fallback } {
  if { [llength $values] == 0 } {
    return $fallback
  }
  return [lindex [lsort -real $values] [expr { [llength $values] / 2 }]]
}
set buffer_delay [median $delays 10.0]
set buffer_width [median $widths 0.324]
note [format "hold cell at the fast corner: %.1f ps, %.3f um wide (median of %d)" $buffer_delay \
  $buffer_width [llength $delays]]

# Print a histogram, one line a bin
proc histogram { title values low step high } {
  set counts [dict create]
  foreach value $values {
    set bin [expr { $value < $low ? $low - $step : ($value >= $high ? $high : $low + $step * floor(($value - $low) / $step)) }]
    dict incr counts [format %g $bin]
  }
  note $title
  for { set bin [expr { $low - $step }] } { $bin <= $high } { set bin [expr { $bin + $step }] } {
    set key [format %g $bin]
    set count [expr { [dict exists $counts $key] ? [dict get $counts $key] : 0 }]
    if { $bin < $low } {
      set label [format "below %g" $low]
    } elseif { $bin >= $high } {
      set label [format "%g and over" $high]
    } else {
      set label [format "%g to %g" $bin [expr { $bin + $step }]]
    }
    note [format "  %-16s %6d" $label $count]
  }
}

# Time hold at the B0 uncertainty
set_clock_uncertainty -hold $::env(B0_HOLD_UNCERTAINTY) [all_clocks]
set failing [dict create]
foreach scene $::env(CORNERS) {
  set slacks {}
  foreach path [find_timing_paths -path_delay min -scene $scene -slack_max 20 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    lappend slacks $slack
    if { $slack < 0 } {
      set pin [get_full_name [get_property $path endpoint]]
      if { ![dict exists $failing $pin] || [dict get $failing $pin] > $slack } {
        dict set failing $pin $slack
      }
    }
  }
  histogram "hold slack at $scene with $::env(B0_HOLD_UNCERTAINTY) ps uncertainty, ps (ends under 20)" \
    $slacks -20 2 20
}

# Hold buffers that B0 must add, and ends where setup has no room for them
set hold_buffers 0
set setup_bound 0
set hold_places {}
dict for { pin slack } $failing {
  set count [expr { int(ceil(-$slack / $buffer_delay)) }]
  incr hold_buffers $count
  set setup [get_property [get_pins $pin] slack_max]
  if { $setup ne "" && $setup < 2.5 * $count * $buffer_delay } {
    incr setup_bound
  }
  lappend hold_places [list [lindex [split $pin /] 0] $count]
}
note "hold: [dict size $failing] ends fail, $hold_buffers buffers, $setup_bound ends with too little setup slack for them"

# Slews over the B0 limit on signal nets
# The clock limit stays 70 ps, so clock pins show with that limit and are left out.
set floor 80
set_max_transition $floor [current_design]
with_output_to_variable text { report_check_types -max_slew -violators -digits 2 }
set slews {}
set drivers [dict create]
foreach line [split $text "\n"] {
  if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack] && \
         abs($limit - $floor) < 0.01 } {
    lappend slews $slew
    if { $slew > $::env(B0_MAX_TRANSITION) } {
      set net [get_nets -of_objects [get_pins -quiet $pin]]
      if { $net eq "" } {
        continue
      }
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
}
set_max_transition $::env(B0_MAX_TRANSITION) [current_design]
histogram "signal slew at pins over $floor ps, worst corner, ps" $slews $floor 10 160

# Resize a driver that has a stronger cell of its family, else buffer its net
set resize 0
set insert 0
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set barred 1
      }
    }
    if { !$barred } {
      lappend masters $name
    }
  }
}
proc drive_size { name } {
  if { ![regexp {x([0-9]*)p?([0-9]*)[a-z]*_ASAP7} $name -> whole part] } {
    return ""
  }
  return [expr { ($whole eq "" ? 0 : $whole) + ($part eq "" ? 0 : "0.$part") }]
}
set slew_places {}
dict for { name value } $drivers {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  set master [[$inst getMaster] getName]
  set stronger 0
  if { [regexp {^([A-Za-z0-9]+?)x[0-9p]+[a-z]*_ASAP7_75t_([A-Z]+)$} $master -> family vt] } {
    set size [drive_size $master]
    foreach candidate [lsearch -all -inline -glob $masters "${family}x*_ASAP7_75t_$vt"] {
      if { [drive_size $candidate] > $size } {
        set stronger 1
      }
    }
  }
  if { $stronger } {
    incr resize
  } else {
    incr insert
  }
  lappend slew_places [list $name [expr { $stronger ? 0 : 1 }]]
}
note "slew: [llength $slews] signal pins over $floor ps, [dict size $drivers] drivers over\
  $::env(B0_MAX_TRANSITION) ps, $resize to resize and $insert to buffer"

# Room for each change near its cell
# Free width is counted in the rows within B0_MOVE_LIMIT of the cell, fillers as free.
set bin [expr { round(1.08 * $dbu) }]
set used [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || ![string match "CORE*" [[$inst getMaster] getType]] } {
    continue
  }
  set filler [string match "FILLER*" [$inst getName]]
  set box [$inst getBBox]
  for { set x [expr { [$box xMin] / $bin * $bin }] } { $x < [$box xMax] } { incr x $bin } {
    set overlap [expr { $filler ? 0 : min([$box xMax], $x + $bin) - max([$box xMin], $x) }]
    for { set y [$box yMin] } { $y < [$box yMax] } { incr y [expr { round(0.27 * $dbu) }] } {
      dict incr used "$x,$y" $overlap
    }
  }
}
proc free_width { inst reach } {
  upvar #0 used used bin bin dbu dbu
  lassign [$inst getLocation] x0 y0
  set row [expr { round(0.27 * $dbu) }]
  set free 0
  set span [expr { round($reach * $dbu) }]
  for { set y [expr { $y0 - ($span / $row) * $row }] } { $y <= $y0 + $span } { incr y $row } {
    for { set x [expr { ($x0 - $span) / $bin * $bin }] } { $x <= $x0 + $span } { incr x $bin } {
      set taken [expr { [dict exists $used "$x,$y"] ? [dict get $used "$x,$y"] : $bin }]
      incr free [expr { max(0, $bin - $taken) }]
    }
  }
  return [expr { double($free) / $dbu }]
}
set local 0
set moved 0
set no_room 0
foreach place [concat $hold_places $slew_places] {
  lassign $place name count
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  set need [expr { max($count, 1) * $buffer_width }]
  if { [free_width $inst 2.0] >= $need } {
    incr local
  } elseif { [free_width $inst $::env(B0_MOVE_LIMIT)] >= $need } {
    incr moved
  } else {
    incr no_room
  }
}
note "room: $local changes fit within 2 um, $moved need neighbours moved within\
  $::env(B0_MOVE_LIMIT) um, $no_room have no room within $::env(B0_MOVE_LIMIT) um"

# Sum the B0 change against its limits
set added [expr { $hold_buffers + $insert }]
note [format "added instances %d, %.2f%% of %d (limit 3%%); resized %d" $added \
  [expr { 100.0 * $added / $cells }] $cells $resize]
set new_hold_area [expr { $hold_area + $hold_buffers * $buffer_width * 0.27 }]
note [format "hold buffer area after B0 %.2f%% of the cell area (limit 7%%)" \
  [expr { 100.0 * $new_hold_area / ($cell_area + $added * $buffer_width * 0.27) }]]
close $report
puts "B0 estimate written to $report_path"
