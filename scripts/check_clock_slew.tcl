# Clock-net slew of one level in one mode at one corner

set level "$::env(CLOCK_SLEW_LEVEL) slew/$::env(SDC_MODE)/$::env(CLOCK_SLEW_CORNER)"
set limit $::env(CLOCK_SLEW_LIMIT)
set shown $::env(CLOCK_SLEW_SHOWN)
puts "Checking clock-net slew of $::env(CLOCK_SLEW_LEVEL) against $limit ps in mode $::env(SDC_MODE)\
  at corner $::env(CLOCK_SLEW_CORNER)"

set passed 0
set failed 0
proc check { name ok detail } {
  global passed failed level
  if { $ok } {
    incr passed
    puts "PASS $level $name: $detail"
  } else {
    incr failed
    puts "FAIL $level $name: $detail"
  }
}

proc finish { } {
  global passed failed level
  puts "check_clock_slew $level: $passed passed, $failed failed"
  exit [expr { $failed > 0 }]
}

# Check the inputs
set missing {}
foreach path [concat $::env(CLOCK_SLEW_LIBS) $::env(CLOCK_SLEW_DB) $::env(CLOCK_SLEW_SPEF) \
                $::env(CLOCK_SLEW_SDC)] {
  if { ![file readable $path] } {
    lappend missing $path
  }
}
if { [llength $::env(CLOCK_SLEW_LIBS)] == 0 || [llength $missing] > 0 } {
  check inputs 0 "missing: [expr { [llength $missing] ? [join $missing {, }] : {no libraries named} }]"
  finish
}
check inputs 1 "[llength $::env(CLOCK_SLEW_LIBS)] libraries, database, SPEF and SDC read"

# Load the corner
foreach library $::env(CLOCK_SLEW_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_SLEW_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SLEW_SDC)
read_spef $::env(CLOCK_SLEW_SPEF)
set_propagated_clock [all_clocks]
puts "Loaded $::env(CLOCK_SLEW_DB) with $::env(CLOCK_SLEW_SPEF)"

# Collect the clock nets
# A net belongs to a clock network when any of its pins carries a clock, which takes in
# the tree buffers, the gates' outputs and the macros' and lanes' clock pins.
set clock_nets {}
set net_clocks [dict create]
foreach net [get_nets *] {
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [sta::is_clock $pin] } {
      lappend clock_nets $net
      foreach clock [get_property $pin clocks] {
        dict incr net_clocks [get_name $clock]
      }
      break
    }
  }
}
set networks {}
set empty {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if { [dict exists $net_clocks $name] } {
    lappend networks "$name [dict get $net_clocks $name] nets"
  } else {
    lappend empty $name
  }
}
check clock_networks [expr { [llength $networks] > 0 && [llength $empty] == 0 }] \
  "[join $networks {, }][expr { [llength $empty] ? ", no network: [join $empty {, }]" : "" }]"

# Check that the SPEF covers every clock net
# A tree buffer that drives nothing has no wire, so no parasitics, and is only listed.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
set idle {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" || ![sta::is_clock $pin] } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" || [llength [get_pins -quiet -of_objects $net]] + \
         [llength [get_ports -quiet -of_objects $net]] < 2 } {
    lappend idle $name
  } else {
    lappend bare $name
  }
}
if { [llength $idle] > 0 } {
  puts "Clock-net drivers without a load in $level ([llength $idle]): [join $idle {, }]"
}
check parasitics [expr { [llength $bare] == 0 }] \
  "[llength $bare] clock-net drivers without parasitics[expr { [llength $bare] ? ": [lrange $bare 0 4]" : "" }]"

# Kind of a clock pin, for the table by kind
proc pin_kind { pin } {
  set cell [get_cells -of_objects $pin]
  if { [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
    return "macro and lane pins"
  }
  if { [string match "ICG*" [get_property $cell ref_name]] } {
    return "clock gate pins"
  }
  if { [get_property $pin direction] eq "output" } {
    return "buffer outputs"
  }
  if { [get_property $pin is_register_clock] } {
    return "register clock pins"
  }
  return "buffer inputs"
}

# Measure every pin of every clock net, ports included
set slews {}
set unknown {}
set kinds [dict create]
foreach net $clock_nets {
  set net_name [get_full_name $net]
  set objects [lmap pin [get_pins -quiet -of_objects $net] { list $pin [pin_kind $pin] }]
  foreach port [get_ports -quiet -of_objects $net] {
    lappend objects [list $port "clock ports"]
  }
  foreach entry $objects {
    lassign $entry object kind
    set slew [get_property $object slew_max]
    if { ![string is double -strict $slew] } {
      lappend unknown [get_full_name $object]
      continue
    }
    lappend slews [list [get_full_name $object] $net_name $slew]
    dict lappend kinds $kind $slew
  }
}
check slew_known [expr { [llength $unknown] == 0 }] \
  "[llength $unknown] clock pins without a slew[expr { [llength $unknown] ? ": [lrange $unknown 0 4]" : "" }]"

# Print the worst pins
set slews [lsort -real -decreasing -index 2 $slews]
set over 0
foreach entry $slews {
  if { [lindex $entry 2] > $limit } {
    incr over
  }
}
puts [format "Worst clock pins of %s (%d pins on %d nets):" $level [llength $slews] [llength $clock_nets]]
puts [format "  %-60s %-28s %-32s %8s" pin cell net "slew ps"]
foreach entry [lrange $slews 0 [expr { $shown - 1 }]] {
  lassign $entry name net_name slew
  set pin [get_pins -quiet $name]
  set cell [expr { $pin eq "" ? "port" : [get_property [get_cells -of_objects $pin] ref_name] }]
  puts [format "  %-60s %-28s %-32s %8.1f%s" $name $cell $net_name $slew \
          [expr { $slew > $limit ? " over" : "" }]]
}

# Print the pins by kind
puts "Clock pins of $level by kind:"
puts [format "  %-22s %8s %8s %10s" kind pins over "worst ps"]
foreach kind [lsort [dict keys $kinds]] {
  set values [dict get $kinds $kind]
  set count_over [llength [lmap value $values { expr { $value > $limit ? 1 : [continue] } }]]
  puts [format "  %-22s %8d %8d %10.1f" $kind [llength $values] $count_over \
          [tcl::mathfunc::max {*}$values]]
}

# Judge the level
if { [llength $slews] == 0 } {
  check slew 0 "no clock pin measured"
} else {
  lassign [lindex $slews 0] worst_pin worst_net worst
  check slew [expr { $over == 0 }] [format "%d of %d clock pins over %g ps, worst %.1f ps at %s" \
    $over [llength $slews] $limit $worst $worst_pin]
}
finish
