# Clock tree completion and timing repair

source $::env(FLOW_SCRIPTS)/layout_util.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin at the slow corner, midway between early and late
proc clock_arrival { pin_name } {
  set pin [get_pins -quiet $pin_name]
  set scene [expr { "slow" in $::env(CORNERS) ? [list -scene slow] : {} }]
  if { [llength $pin] != 1 || \
         [catch { with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin] }] } {
    return ""
  }
  if { [regexp {\(\S+ \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

# Registers that drive a macro's inputs, through at most three levels of logic
proc input_registers { inst } {
  set found {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  for { set level 0 } { $level < 4 && [llength $nets] > 0 } { incr level } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set driver [$iterm getInst]
        if { [is_register $driver] } {
          lappend found $driver
        } elseif { [[$driver getMaster] getType] eq "CORE" } {
          foreach term [$driver getITerms] {
            if { [$term isInputSignal] && [$term getNet] != "NULL" } {
              lappend next [$term getNet]
            }
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [lsort -unique $found]
}

# Outputs of the clock tree buffers, with their arrival and place
set taps {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" || [[$output getNet] getSigType] ne "CLOCK" } {
    continue
  }
  set arrival [clock_arrival "[$inst getName]/Y"]
  if { $arrival ne "" } {
    lappend taps [list [$output getNet] $arrival {*}[inst_origin_um $inst]]
  }
}

# Hang each SRAM clock pin on the register tree, SRAM_CLOCK_LEAD ahead of its registers
# Every macro input needs 50 ps of hold, and an early clock gives it without hold
# buffers. The wire to the macro is priced at 0.1 ps a micrometre.
set lead $::env(SRAM_CLOCK_LEAD)
set chosen [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  lassign [inst_box_um $inst] left bottom right top
  set center_x [expr { ($left + $right) / 2 }]
  set center_y [expr { ($bottom + $top) / 2 }]

  set arrivals {}
  foreach register [input_registers $inst] {
    set arrival [clock_arrival "[$register getName]/CLK"]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  if { [llength $taps] == 0 } {
    [$inst findITerm clk] connect [$block findNet $net_name]
    puts "Clock tree: [$inst getName] back on $net_name, the clock has no tree"
    continue
  }
  if { [llength $arrivals] == 0 } {
    utl::warn FLW 950 "[$inst getName] has no input register with a clock arrival; the mean\
      of all taps stands in."
    set arrivals [lmap tap $taps { lindex $tap 1 }]
  }
  set registers [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set target [expr { $registers - $lead }]

  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr { abs($x - $center_x) + abs($y - $center_y) }]
    set cost [expr { abs($arrival + 0.1 * $distance - $target) + 0.05 * $distance }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $tap
    }
  }
  lassign $best net arrival x y
  [$inst findITerm clk] connect $net
  dict set chosen $inst_name [list $target $arrival]
  puts [format "Clock tree: %s on %s, registers at %.1f ps, tap at %.1f ps" \
    [$inst getName] [$net getName] $registers $arrival]
}

# Time with the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_COPY)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set arrival [clock_arrival "$inst_name/clk"]
  if { [dict exists $chosen $inst_name] } {
    puts [format "Clock tree: %s clock at %.1f ps, target %.1f ps" $inst_name $arrival \
      [lindex [dict get $chosen $inst_name] 0]]
  }
}
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
