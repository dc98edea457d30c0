# Targets outside sign-off

set level $::env(CHECK_LEVEL)
set platform $::env(PLATFORM_DIR)
set slvt_limit [expr { [info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 28.0 }]
set hold_limit [expr { [info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 7.0 }]
set stage_one_limit [expr { [info exists ::env(STAGE_ONE_LIMIT)] ? $::env(STAGE_ONE_LIMIT) : 320.0 }]
set stage_two_limit [expr { [info exists ::env(STAGE_TWO_LIMIT)] ? $::env(STAGE_TWO_LIMIT) : 240.0 }]
set passed 0
set failed 0

proc result { ok name text } {
  global passed failed
  if { $ok } {
    incr passed
    puts "PASS $name: $text"
  } else {
    incr failed
    puts "FAIL $name: $text"
  }
}

# Read the routed layout
puts "Checking targets of $level"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${library}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
if { $level eq "neap_trsv" } {
  read_lef $::env(LANE_VIEWS)/trsv_lane.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Count the logic cells, leaving out fill, decaps, taps and blocks
set cells 0
set slvt 0
set area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name] } {
    continue
  }
  set cell_area [expr { [$master getWidth] * [$master getHeight] / 1.0e6 }]
  incr cells
  set area [expr { $area + $cell_area }]
  if { [string match *_SL $name] } {
    incr slvt
  }
  # Hold repair names every cell that it inserts hold<N>
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    incr hold_cells
    set hold_area [expr { $hold_area + $cell_area }]
  }
}
puts [format "cells %d, area %.1f um2" $cells $area]

# Check the SLVT share of cells
set share [expr { 100.0 * $slvt / $cells }]
result [expr { $share <= $slvt_limit }] slvt_share \
  [format "%d of %d cells SLVT, %.2f%% against %.1f%%" $slvt $cells $share $slvt_limit]

# Check the hold buffer share of cell area
set share [expr { 100.0 * $hold_area / $area }]
result [expr { $share <= $hold_limit }] hold_area \
  [format "%d hold cells, %.1f um2, %.2f%% of cell area against %.1f%%" $hold_cells $hold_area $share \
     $hold_limit]

if { $level ne "neap_trsv" } {
  puts "$passed passed, $failed failed"
  exit [expr { $failed > 0 }]
}

# Measure each pass-through register against its pin
proc stage_distances { stage port_prefix } {
  set block [ord::get_db_block]
  set worst 0.0
  set worst_name ""
  set worst_place ""
  set count 0
  foreach inst [$block getInsts] {
    if { ![regexp {^u_passthrough\.(data|ctrl)_stage([12])\\?\[([0-9]+)\\?\]} [$inst getName] -> kind found bit]
         || $found != $stage } {
      continue
    }
    set term [$block findBTerm "${port_prefix}_${kind}\[$bit\]"]
    set pin_box [$term getBBox]
    set box [$inst getBBox]
    set distance [expr { (abs(([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0) \
                          + abs(([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2.0)) / 1000.0 }]
    incr count
    if { $distance > $worst } {
      set worst $distance
      set worst_name [$inst getName]
      set worst_place [format "%.2f, %.2f" [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }]]
    }
  }
  return [list $count $worst $worst_name $worst_place]
}

foreach { stage prefix } {1 mrb_in 2 mrb_out} {
  lassign [stage_distances $stage $prefix] count worst name place
  puts [format "stage %d: %d registers, farthest %s at (%s), %.1f um from its pin" $stage $count $name \
          $place $worst]
}

# Time the port paths on the routed parasitics at the slow corner
foreach library [glob $platform/lib/NLDM/*_SS_nldm_*.lib*] {
  if { [regexp {_(R|L|SL)VT_SS} $library] || [regexp {_SLVT_SS} $library] } {
    read_liberty $library
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(LANE_VIEWS)/trsv_lane_slow.lib
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]
puts "Timing the pass-through ports"

proc port_paths { name option ports limit span } {
  set worst_slack 1.0e9
  set worst_delay 0.0
  set count 0
  foreach path [find_timing_paths -path_delay max $option $ports -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set points [get_property $path points]
    set delay [expr { [get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival] }]
    set slack [get_property $path slack]
    incr count
    if { $slack < $worst_slack } {
      set worst_slack $slack
    }
    if { $delay > $worst_delay } {
      set worst_delay $delay
    }
  }
  set ok [expr { $count > 0 && $worst_slack >= 0 && $worst_delay <= $limit }]
  result $ok $name [format "%d paths, longest %.1f ps %s against %.0f ps, worst slack %.1f ps" \
                      $count $worst_delay $span $limit $worst_slack]
}

port_paths pass_stage_one -from [get_ports mrb_in_*] $stage_one_limit "from pin to register"
port_paths pass_stage_two -to [get_ports mrb_out_*] $stage_two_limit "from register to pin"

puts "$passed passed, $failed failed"
exit [expr { $failed > 0 }]
