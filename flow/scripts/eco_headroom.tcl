# B0 headroom during global placement

source $::env(FLOW_SCRIPTS)/layout_util.tcl

set block [ord::get_db_block]
lassign [core_box_um] core_left core_bottom core_right core_top
set center_y [expr { ($core_bottom + $core_top) / 2 }]
set depth $::env(ECO_HEADROOM_DEPTH)
set density $::env(ECO_HEADROOM_DENSITY)

# Cap the density at the mouth of each macro pin channel
set mouths 0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  set left [expr { [to_um [$box xMin]] - $depth / 2 }]
  set right [expr { [to_um [$box xMax]] + $depth / 2 }]
  if { [to_um [$box yMax]] < $center_y } {
    set bottom [to_um [$box yMax]]
    set top [expr { $bottom + $depth }]
  } else {
    set top [to_um [$box yMin]]
    set bottom [expr { $top - $depth }]
  }
  create_blockage -region [list [expr { max($left, $core_left) }] [expr { max($bottom, $core_bottom) }] \
    [expr { min($right, $core_right) }] [expr { min($top, $core_top) }]] -max_density $density
  incr mouths
}

# Cap the density along each edge stretch that holds pins
set spans [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [to_um [$box xCenter]]
    set y [to_um [$box yCenter]]
    if { $y >= $core_top - 1 } {
      dict lappend spans top $x
    } elseif { $y <= $core_bottom + 1 } {
      dict lappend spans bottom $x
    } elseif { $x <= $core_left + 1 } {
      dict lappend spans left $y
    } else {
      dict lappend spans right $y
    }
  }
}
dict for { edge positions } $spans {
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  switch $edge {
    top { set region [list $low [expr { $core_top - $depth }] $high $core_top] }
    bottom { set region [list $low $core_bottom $high [expr { $core_bottom + $depth }]] }
    left { set region [list $core_left $low [expr { $core_left + $depth }] $high] }
    right { set region [list [expr { $core_right - $depth }] $low $core_right $high] }
  }
  create_blockage -region $region -max_density $density
}
puts "Headroom: density capped at $density% at $mouths channel mouths and along\
  [dict size $spans] pin edges"
