# Flat timing across the hierarchy

set started [clock seconds]
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set path_count $::env(FLAT_PATH_COUNT)
set lanes [lmap index {0 1 2 3} { format {g_lane[%d].u_lane} $index }]
file mkdir $out
puts "Flat timing: neap_trsv at the $corner corner, output in $out"

set passed 0
set failed 0
set figures {}
proc check { name ok value limit detail } {
  global passed failed figures
  set verdict [expr { $ok ? "PASS" : "FAIL" }]
  if { $ok } { incr passed } else { incr failed }
  puts "$verdict $name: $detail"
  lappend figures [format "%-24s %12s %10s %s" $name $value $limit $verdict]
}

# Figures without a limit of their own go to the file as well
proc note { name value } {
  global figures
  lappend figures [format "%-24s %12s %10s %s" $name $value - -]
}

proc finish { } {
  global passed failed figures corner out started
  set channel [open $out/figures.txt w]
  puts $channel "# flat timing of neap_trsv at the $corner corner, ps"
  puts $channel [format "%-24s %12s %10s %s" "# figure" value limit verdict]
  puts $channel [join $figures "\n"]
  puts $channel "flat_timing $corner: $passed passed, $failed failed"
  close $channel
  puts "Flat timing: figures written to $out/figures.txt after [expr { [clock seconds] - $started }] s"
  puts "flat_timing $corner: $passed passed, $failed failed"
  exit [expr { $failed > 0 }]
}

proc stop { name detail } {
  check $name 0 - - $detail
  finish
}

proc ps { value } {
  return [format %+.1f $value]
}

# Top or lane copy that holds a pin or an instance
proc level_of { name } {
  if { [regexp {^(g_lane\[[0-9]+\]\.u_lane)/} $name -> lane] } {
    return $lane
  }
  return top
}

# Clock latency midway between early and late, or empty without an arrival
proc latency { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] \
         || abs($early) > 1e6 || abs($late) > 1e6 } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Lane copy as lane0 to lane3 in the figures file
proc short_name { level } {
  if { [regexp {^g_lane\[([0-9]+)\]} $level -> index] } {
    return lane$index
  }
  return $level
}

proc list_paths { check_name label ends } {
  foreach end $ends {
    puts [format "  %s %s %8s ps  %s -> %s" $check_name $label [ps [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Read the libraries
set missing [lmap library $::env(FLAT_LIBS) { expr { [file readable $library] ? [continue] : $library } }]
if { [llength $missing] > 0 } {
  stop libraries "[llength $missing] missing: [join $missing {, }]"
}
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
check libraries 1 [llength $::env(FLAT_LIBS)] - "[llength $::env(FLAT_LIBS)] read"

# Read both netlists and link
foreach name {FLAT_LANE_NETLIST FLAT_TOP_NETLIST} {
  if { $::env($name) eq "" || ![file readable $::env($name)] } {
    stop netlists "$name names no readable file ([expr { $::env($name) eq "" ? "empty" : $::env($name) }])"
  }
}
puts "Flat timing: lane netlist $::env(FLAT_LANE_NETLIST)"
read_verilog $::env(FLAT_LANE_NETLIST)
puts "Flat timing: top netlist $::env(FLAT_TOP_NETLIST)"
read_verilog $::env(FLAT_TOP_NETLIST)
if { [catch { link_design -hier -no_black_boxes neap_trsv } linked] || $linked ne "1" } {
  stop link "neap_trsv does not link ($linked): a module or cell is in no netlist or library"
}
check netlists 1 2 - "lane and top read, neap_trsv linked"

# Check the lane copies
set cells [dict create top 0]
foreach lane $lanes {
  dict set cells $lane 0
}
foreach cell [get_cells -hierarchical *] {
  if { ![get_property $cell is_hierarchical] } {
    dict incr cells [level_of [get_full_name $cell]]
  }
}
set problems {}
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if { [llength $cell] != 1 } {
    lappend problems "$lane is missing"
  } elseif { [get_property $cell ref_name] ne "trsv_lane" || ![get_property $cell is_hierarchical] } {
    lappend problems "$lane is [get_property $cell ref_name], not a linked trsv_lane"
  } elseif { [dict get $cells $lane] == 0 } {
    lappend problems "$lane holds no cells"
  }
}
set sizes [lsort -unique [lmap lane $lanes { dict get $cells $lane }]]
if { [llength $problems] == 0 && [llength $sizes] > 1 } {
  lappend problems "the copies differ in size ([join $sizes {, }] cells)"
}
if { [llength $problems] > 0 } {
  stop lane_copies [join $problems "; "]
}
set detail [join [lmap level [dict keys $cells] { format "%s %d" $level [dict get $cells $level] }] ", "]
check lane_copies 1 [llength $lanes] 4 "leaf cells: $detail"

# Design that a SPEF describes
proc spef_design { path } {
  set channel [open $path r]
  set design ""
  for { set line 0 } { $line < 40 && [gets $channel text] >= 0 } { incr line } {
    if { [regexp {^\*DESIGN\s+"([^"]*)"} $text -> design] } {
      break
    }
  }
  close $channel
  return $design
}

# Read the parasitics, the lane SPEF once for each copy
set spef_problems {}
set spef_merged 0
set reads [list top $::env(FLAT_TOP_SPEF) neap_trsv]
foreach lane $lanes {
  lappend reads $lane $::env(FLAT_LANE_SPEF) trsv_lane
}
foreach { level path design } $reads {
  if { $path eq "" || ![file readable $path] } {
    lappend spef_problems "no readable SPEF for $level ([expr { $path eq "" ? "empty" : $path }])"
    continue
  }
  set found [spef_design $path]
  if { $found ne $design } {
    lappend spef_problems "$path describes \"$found\", not $design, so it is not read for $level"
    continue
  }
  puts "Flat timing: reading $path for $level"
  set words [expr { $level eq "top" ? [list $path] : [list -path $level $path] }]
  if { [catch { with_output_to_variable text { read_spef {*}$words } } message] } {
    lappend spef_problems "reading $path for $level stopped: $message"
    continue
  }
  # Several lane ports that the top ties to one net (unused bus bits) are one net in the
  # flat design, and their entries are summed. That is the right load, so it is only counted.
  set lines [lsearch -all -inline -regexp [split $text "\n"] {(?i)warning|error}]
  set summed [lsearch -all -inline -regexp $lines {summed}]
  set lines [lsearch -all -inline -not -regexp $lines {summed}]
  incr spef_merged [llength $summed]
  if { [llength $lines] > 0 } {
    lappend spef_problems "[llength $lines] warnings reading $path for $level"
    foreach line [lrange $lines 0 9] {
      puts "  $line"
    }
  }
}
check spef_reads [expr { [llength $spef_problems] == 0 }] [llength $spef_problems] 0 \
  [expr { [llength $spef_problems] ? [join $spef_problems "; "] : "top and 4 lane copies read, $spef_merged port nets merged into top nets" }]

# Count nets without parasitics
# Delay calculation warns of nets whose loads the parasitics leave apart from the driver.
# Outputs left open (unused sums, carries and macro read bits) drive no load, so they need none.
with_output_to_variable text { worst_slack -max }
set apart 0
foreach line [split $text "\n"] {
  if { [regexp {(\d+) nets are not joined} $line -> count] || [regexp {loads of (\d+) nets} $line -> count] } {
    incr apart $count
    puts "  $line"
  }
}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
set open_outputs 0
set examples {}
foreach line [split $text "\n"] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } {
    set pin [get_ports -quiet $name]
  }
  set net [expr { [llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : "" }]
  if { [llength $pin] == 1 && ([llength $net] == 0 \
         || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0) } {
    incr open_outputs
    continue
  }
  incr unannotated
  if { [llength $examples] < 10 } {
    lappend examples $name
  }
}
check annotation [expr { $unannotated + $apart == 0 }] [expr { $unannotated + $apart }] 0 \
  "$unannotated driven nets without parasitics, $apart with loads apart from their driver, $open_outputs open outputs[expr { $unannotated ? ", such as [join $examples {, }]" : "" }]"

# Constrain func mode
# Ports keep their driving cell here. Only the lane views are written without one.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
unset -nocomplain ::env(SDC_NO_DRIVERS)
puts "Flat timing: reading $::env(FLAT_SDC) in func mode"
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Find unconstrained endpoints
# Input ports that reach nothing (unused bus bits) are listed by the check too, and are
# counted apart.
set inputs [dict create]
foreach port [all_inputs] {
  dict set inputs [get_full_name $port] 1
}
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set unconstrained {}
set idle_inputs 0
set listing 0
foreach line [split $text "\n"] {
  if { [regexp {unconstrained endpoint} $line] } {
    set listing 1
  } elseif { $listing && [regexp {^\s+(\S+)$} $line -> name] } {
    if { [dict exists $inputs $name] } {
      incr idle_inputs
    } else {
      lappend unconstrained $name
    }
  } else {
    set listing 0
  }
}
check unconstrained_endpoints [expr { [llength $unconstrained] == 0 }] [llength $unconstrained] 0 \
  "[llength $unconstrained] endpoints, $idle_inputs input ports that reach no endpoint[expr { [llength $unconstrained] ? ", such as [join [lrange $unconstrained 0 9] {, }]" : "" }]"

# Time the whole design
set sides [expr { $corner eq "fast" ? {min max} : {max min} }]
foreach side $sides {
  set name [expr { $side eq "max" ? "setup_slack" : "hold_slack" }]
  puts "Flat timing: $name of the whole design"
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [llength [find_timing_paths -path_delay $side -slack_max 0 \
                          -group_path_count 1000000 -endpoint_path_count 1]]
  if { ![string is double -strict $worst] || abs($worst) > 1e6 } {
    check $name 0 - 0 "no constrained path to time"
    continue
  }
  check $name [expr { $worst >= 0 }] [format %.1f $worst] 0 \
    "worst [ps $worst] ps, total [format %.1f $total] ps, $failing failing endpoints"
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $path_count \
              -endpoint_path_count 1]
  list_paths [expr { $side eq "max" ? "setup" : "hold" }] design [lrange $ends 0 [expr { $path_count - 1 }]]
}

# Report the worst endpoint of each level
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach side $sides {
  set check_name [expr { $side eq "max" ? "setup" : "hold" }]
  set worst_at [dict create]
  foreach pin $endpoints {
    set slack [get_property $pin slack_$side]
    if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
      continue
    }
    set level [level_of [get_full_name $pin]]
    if { ![dict exists $worst_at $level] || $slack < [dict get $worst_at $level] } {
      dict set worst_at $level $slack
    }
  }
  foreach level [concat top $lanes] {
    if { [dict exists $worst_at $level] } {
      puts [format "  %s at the endpoints of %-18s %8s ps" $check_name $level: [ps [dict get $worst_at $level]]]
      note "${check_name}_end_[short_name $level]" [format %.1f [dict get $worst_at $level]]
    }
  }
}

# Time the lane crossings
# A path crosses when it passes a lane pin: inwards from the top or another lane, outwards
# to the top or another lane. The clock pin carries no data path and is left out. The scan
# pins are timed in func mode too, because the scan flops check SI whatever scan_en holds,
# so they are kept apart from the functional pins and only their worst path is listed.
set paths_text ""
foreach side $sides {
  set name [expr { $side eq "max" ? "setup_slack_cross" : "hold_slack_cross" }]
  set check_name [expr { $side eq "max" ? "setup" : "hold" }]
  puts "Flat timing: $name, worst $path_count functional paths each way per lane copy"
  set overall {}
  set details {}
  foreach lane $lanes {
    foreach way {in out scan_in scan_out} {
      set through($way) {}
    }
    foreach pin [get_pins -of_objects [get_cells $lane]] {
      set pin_name [get_property $pin lib_pin_name]
      set way [expr { [get_property $pin direction] eq "input" ? "in" : "out" }]
      if { $pin_name eq "clk" } {
        continue
      } elseif { [regexp {^(scan_|test_mode)} $pin_name] } {
        set way scan_$way
      }
      lappend through($way) $pin
    }
    set lane_details {}
    foreach way {in out scan_in scan_out} {
      set count [expr { [string match scan_* $way] ? 1 : $path_count }]
      set ends [find_timing_paths -path_delay $side -through $through($way) -sort_by_slack \
                  -group_path_count $count -endpoint_path_count 1]
      set ends [lrange $ends 0 [expr { $count - 1 }]]
      if { [llength $ends] == 0 } {
        lappend lane_details "$way none"
        # The constraints take no setup from the scan inputs in func; hold still needs a path
        if { !($side eq "max" && $way eq "scan_in") } {
          lappend overall ""
        }
        continue
      }
      set slack [get_property [lindex $ends 0] slack]
      lappend overall $slack
      lappend lane_details "$way [ps $slack]"
      note "${check_name}_[short_name $lane]_$way" [format %.1f $slack]
      list_paths $check_name [format "%s %-8s" $lane $way] $ends
      with_output_to_variable text {
        report_checks -path_delay $side -through $through($way) -format full_clock_expanded \
          -fields {slew cap fanout} -digits 1
      }
      append paths_text "$check_name, $lane, $way\n$text\n"
    }
    lappend details "$lane [join $lane_details {, }]"
  }
  set found [lsearch -all -inline -not $overall ""]
  if { [llength $found] < [llength $overall] } {
    check $name 0 - 0 "a lane pin group has no crossing path: [join $details {; }]"
    continue
  }
  set worst [tcl::mathfunc::min {*}$found]
  check $name [expr { $worst >= 0 }] [format %.1f $worst] 0 "worst [ps $worst] ps; [join $details {; }]"
}
set channel [open $out/paths.rpt w]
puts -nonewline $channel $paths_text
close $channel
puts "Flat timing: worst crossing paths written to $out/paths.rpt"

# Measure register latency of clk
# Macros and clock gates are left out of the skew.
puts "Flat timing: clock latency at the registers of clk"
set latencies [dict create]
set no_arrival {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [string match fakeram* [get_property $cell ref_name]] } {
    continue
  }
  set value [latency $pin]
  if { $value eq "" } {
    lappend no_arrival [get_full_name $pin]
    continue
  }
  dict set latencies [get_full_name $pin] $value
}
set groups [dict create]
dict for { pin value } $latencies {
  dict lappend groups [level_of $pin] $value
}
foreach level [concat top $lanes] {
  if { ![dict exists $groups $level] } {
    puts "  latency at $level: no register"
    continue
  }
  set values [lsort -real [dict get $groups $level]]
  puts [format "  latency at %-18s %6d registers, %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
          $level: [llength $values] [lindex $values 0] [lindex $values end] [mean $values] \
          [expr { [lindex $values end] - [lindex $values 0] }]]
  note "latency_[short_name $level]" [format %.1f..%.1f [lindex $values 0] [lindex $values end]]
}
if { [dict size $latencies] > 0 } {
  puts [format "  latency over all registers: mean %.1f ps" [mean [dict values $latencies]]]
}
set missing_levels [lmap level [concat top $lanes] { expr { [dict exists $groups $level] ? [continue] : $level } }]
if { [llength $no_arrival] > 0 || [llength $missing_levels] > 0 } {
  check clock_skew 0 - $skew_limit \
    "cannot be computed: [llength $no_arrival] registers without a clock arrival[expr { [llength $no_arrival] ? " (such as [lindex $no_arrival 0])" : "" }], levels without registers: [expr { [llength $missing_levels] ? [join $missing_levels {, }] : "none" }]"
} else {
  set ranked [lsort -real -stride 2 -index 1 [dict get $latencies]]
  set earliest [lrange $ranked 0 1]
  set latest [lrange $ranked end-1 end]
  set skew [expr { [lindex $latest 1] - [lindex $earliest 1] }]
  check clock_skew [expr { $skew <= $skew_limit }] [format %.1f $skew] $skew_limit \
    [format "%.1f ps over %d registers, earliest %s at %.1f ps, latest %s at %.1f ps" $skew \
       [dict size $latencies] [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
}

# Clock pins of the registers that drive a macro's inputs through at most three levels of
# logic, counted as the clock tree hook counts them: buffers, inverters and hold cells are no
# level, since repair strings them on long wires.
proc input_registers { data_pins } {
  global latencies
  set found {}
  set seen [dict create]
  set queue [lmap pin $data_pins { list $pin 0 }]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry pin level
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] == 0 } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      if { [dict exists $seen $cell_name] || [get_property $cell is_hierarchical] } {
        continue
      }
      dict set seen $cell_name 1
      if { [dict exists $latencies $cell_name/CLK] } {
        lappend found $cell_name/CLK
        continue
      }
      set next [expr { [regexp {^(BUF|INV|HB)} [get_property $cell ref_name]] ? $level : $level + 1 }]
      if { $next > 3 } {
        continue
      }
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        lappend queue [list $input $next]
      }
    }
  }
  return $found
}

# Measure the SRAM clock lead
# The macros are clocked early on purpose, so they stay out of the register skew above.
puts "Flat timing: SRAM clock lead on the input registers"
set leads [dict create]
set lead_problems {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set macro_name [get_full_name $macro]
  set clock_pin ""
  set data_pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] eq "clk" } {
      set clock_pin $pin
    } else {
      lappend data_pins $pin
    }
  }
  set arrival [expr { $clock_pin eq "" ? "" : [latency $clock_pin] }]
  set register_values [lmap pin [input_registers $data_pins] { dict get $latencies $pin }]
  if { $arrival eq "" || [llength $register_values] == 0 } {
    lappend lead_problems $macro_name
    continue
  }
  dict lappend leads [level_of $macro_name] [expr { [mean $register_values] - $arrival }]
}
set lead_values {}
foreach level [concat top $lanes] {
  if { ![dict exists $leads $level] } {
    continue
  }
  set values [lsort -real [dict get $leads $level]]
  lappend lead_values {*}$values
  puts [format "  SRAM lead at %-18s %2d macros, %.1f to %.1f ps" $level: [llength $values] \
          [lindex $values 0] [lindex $values end]]
  note "sram_lead_[short_name $level]" [format %.1f..%.1f [lindex $values 0] [lindex $values end]]
}
if { [llength $lead_problems] > 0 || [llength $lead_values] == 0 } {
  check sram_lead 0 - ">0" "cannot be computed for [llength $lead_problems] macros[expr { [llength $lead_problems] ? " (such as [lindex $lead_problems 0])" : "" }]"
} else {
  set lead_values [lsort -real $lead_values]
  check sram_lead [expr { [lindex $lead_values 0] > 0 }] [format %.1f [lindex $lead_values 0]] ">0" \
    [format "%d macros clocked %.1f to %.1f ps ahead of their input registers" [llength $lead_values] \
       [lindex $lead_values 0] [lindex $lead_values end]]
}

finish
