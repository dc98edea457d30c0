# Lane macro row

source $::env(FLOW_SCRIPTS)/layout_util.tcl

set block [ord::get_db_block]
lassign [core_box_um] core_left core_bottom core_right core_top
set channel $::env(MACRO_PIN_CHANNEL)

# Find the macros by master, in name order
set value [macros_of fakeram_256x64]
set index [macros_of fakeram7_256x32]
set ring [macros_of fakeram7_128x64]
if { [llength $value] != 6 || [llength $index] != 2 || [llength $ring] != 3 } {
  utl::error FLW 910 "Expected 6 value, 2 index and 3 ring macros;\
    found [llength $value], [llength $index] and [llength $ring]."
}

# Group the row from the far end towards the ports
# Each group is a list of {instance orientation dx dy}. MY turns the pins east, so the
# first macro of a pair faces the second across the pin channel.
set groups {}
for { set j 0 } { $j < 3 } { incr j } {
  set left [lindex $value $j]
  set right [lindex $value [expr { $j + 3 }]]
  set width [macro_width_um $left]
  lappend groups [list \
    [list $left MY 0 0] \
    [list $right R0 [expr { $width + $channel }] 0]]
  if { $j == 1 } {
    # Ring 2 stands a few M4 tracks above ring 1. Abutted, its lowest pin (rd_out[0], 48 nm
    # above its edge) leaves no legal M4 access beside ring 1's obstruction.
    set width [macro_width_um [lindex $ring 0]]
    set height [expr { [macro_height_um [lindex $ring 0]] + $::env(MACRO_STACK_GAP) }]
    lappend groups [list \
      [list [lindex $ring 0] MY 0 0] \
      [list [lindex $ring 1] R0 [expr { $width + $channel }] 0] \
      [list [lindex $ring 2] R0 [expr { $width + $channel }] $height]]
  }
}
set width [macro_width_um [lindex $index 0]]
lappend groups [list \
  [list [lindex $index 0] MY 0 0] \
  [list [lindex $index 1] R0 [expr { $width + $channel }] 0]]

# Spread the groups evenly, first and last flush with the core ends
set total 0.0
foreach group $groups {
  set total [expr { $total + [group_width_um $group] }]
}
set gap [expr { ($core_right - $core_left - $total) / ([llength $groups] - 1) }]
if { $gap < 2 * $::env(MACRO_HALO) } {
  utl::error FLW 911 "Lane macro row does not fit: gap of [format %.2f $gap] um."
}

# Place flush with the outer edge and fix
set x $core_left
foreach group $groups {
  set group_x [snap_um $x 0.054]
  foreach member $group {
    lassign $member inst orient dx dy
    place_at_um $inst $orient [snap_um [expr { $group_x + $dx }] 0.054] [expr { $core_bottom + $dy }]
    puts [format "Macro %-40s %-16s %-4s at %8.3f %7.3f" [$inst getName] \
      [[$inst getMaster] getName] $orient {*}[inst_origin_um $inst]]
  }
  set x [expr { $x + [group_width_um $group] + $gap }]
}

# Keep standard cells out of the pin channels
# The blockages are soft so that repair can still put buffers next to the macro pins.
foreach group $groups {
  set pair_left [lindex [inst_box_um [lindex [lindex $group 0] 0]] 2]
  set pair_right [lindex [inst_box_um [lindex [lindex $group 1] 0]] 0]
  set channel_top 0
  foreach member $group {
    set channel_top [expr { max($channel_top, [lindex [inst_box_um [lindex $member 0]] 3]) }]
  }
  create_blockage -region [list $pair_left $core_bottom $pair_right $channel_top] -soft
}
