# Pass-through stage placement

source $::env(FLOW_SCRIPTS)/layout_util.tcl

set block [ord::get_db_block]
lassign [core_box_um] core_left core_bottom core_right core_top

# Keep both global placements out of the port bands
# The placement repair hook removes these and fences the bands for the port cells.
foreach box [port_band_boxes] {
  create_blockage -region $box
}

set center_y [expr { ($core_bottom + $core_top) / 2 }]

# Register behind a port, through buffers and inverters
proc port_register { bterm } {
  set towards_port [expr { [$bterm getIoType] eq "OUTPUT" }]
  set net [$bterm getNet]
  for { set hop 0 } { $hop < 4 && $net != "NULL" } { incr hop } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { $towards_port != [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_register $inst] } {
        return $inst
      }
      foreach term [$inst getITerms] {
        if { [$term getSigType] eq "SIGNAL" && [$term isOutputSignal] != $towards_port } {
          set next [$term getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc port_registers { block pattern } {
  set flops {}
  foreach bterm [lsort -dictionary -index 0 [lmap term [$block getBTerms] {
      list [$term getName] $term }]] {
    lassign $bterm name term
    if { [string match $pattern $name] } {
      set flop [port_register $term]
      if { $flop ne "" && [lsearch -exact $flops $flop] < 0 } {
        lappend flops $flop
      }
    }
  }
  return $flops
}

# Free slots of a row band next to one edge, nearest to mid-height first
# Every other slot is left empty, for port buffers now and for B0 later. Odd rows
# start one slot further in, so that no two flops stack in one column: a column
# of D and SI pins on M2 left the router shorts at their access in one track.
proc edge_slots { block x_low x_high slot_width count center_y } {
  set low [to_dbu $x_low]
  set high [to_dbu $x_high]
  set width [to_dbu $slot_width]
  set taken [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMax] > $low && [$box xMin] < $high } {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] <= $low && [$box xMax] >= $high } {
      lappend rows [list [expr { abs([to_um [$box yMin]] - $center_y) }] $row]
    }
  }
  set slots {}
  foreach entry [lsort -real -index 0 $rows] {
    set row [lindex $entry 1]
    set y [[$row getBBox] yMin]
    set row_index [expr { $y / [[$row getBBox] dy] }]
    set spans [expr { [dict exists $taken $y] ? [dict get $taken $y] : {} }]
    set start [expr { $low + $row_index % 2 * $width }]
    for { set x $start } { $x + $width <= $high } { incr x [expr { 2 * $width }] } {
      set free 1
      foreach span $spans {
        if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
          set free 0
        }
      }
      if { $free } {
        lappend slots [list $x $y [$row getOrient]]
      }
      if { [llength $slots] >= $count } {
        return $slots
      }
    }
  }
  return $slots
}

# Fix stage one in a band inset from the east edge and stage two inset from the west edge
# The insets share the bus budget out as the timing plan does: about 0.32 ns from
# mrb_in_* to stage one, 0.67 ns between the stages and 0.24 ns from stage two to
# mrb_out_*. With both stages at the edges the hop between them was 522 um and missed
# by 67 ps at global route, while the port paths kept over 200 ps.
set band $::env(PASS_BAND_WIDTH)
set one_inset $::env(PASS_STAGE_ONE_INSET)
set two_inset $::env(PASS_STAGE_TWO_INSET)
set site [expr { [to_um [[[lindex [$block getRows] 0] getSite] getWidth]] }]
set one_low [snap_um [expr { $core_right - $one_inset - $band }] $site]
set two_low [snap_um [expr { $core_left + $two_inset }] $site]
foreach { stage pattern x_low x_high } [list \
    one "mrb_in_*" $one_low [expr { $one_low + $band }] \
    two "mrb_out_*" $two_low [expr { $two_low + $band }]] {
  set flops [port_registers $block $pattern]
  set slot_width 0.0
  foreach inst $flops {
    set slot_width [expr { max($slot_width, [to_um [[$inst getMaster] getWidth]]) }]
  }
  set slot_width [snap_um [expr { $slot_width + 0.027 }] 0.054]
  set slots [edge_slots $block $x_low $x_high $slot_width [llength $flops] $center_y]
  if { [llength $slots] < [llength $flops] } {
    utl::error FLW 940 "Only [llength $slots] slots for [llength $flops] stage $stage flops."
  }
  set slots [lsort -integer -index 1 $slots]
  foreach inst $flops slot [lrange $slots 0 [expr { [llength $flops] - 1 }]] {
    lassign $slot x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  lassign [lindex $slots 0] x0 y_low
  lassign [lindex $slots [expr { [llength $flops] - 1 }]] x1 y_high
  puts [format "Pass-through stage %s: %d flops fixed in x %.3f to %.3f, y %.3f to %.3f" \
    $stage [llength $flops] $x_low $x_high [to_um $y_low] [to_um $y_high]]
}

# Keep the bus between the stages on the upper layers
# The command is the router's own, so its hook stands with the tool binding.
if { [info exists ::env(BUS_LAYER_HOOK)] } {
  source $::env(BUS_LAYER_HOOK)
}
