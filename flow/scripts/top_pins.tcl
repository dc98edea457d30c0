# Top pin sides

source $::env(FLOW_SCRIPTS)/layout_util.tcl

set block [ord::get_db_block]
lassign [die_box_um] die_left die_bottom die_right die_top
set center_x [expr { ($die_left + $die_right) / 2 }]
set center_y [expr { ($die_bottom + $die_top) / 2 }]

proc ports_like { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK" } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Streams, clock and reset on the south edge
# Each lane's stream enters on the half of the edge that its lane faces.
set south_groups [list \
  {mat0_*} -250 -170 \
  {mat2_*} -165 -85 \
  {rhs_*} -80 -5 \
  {clk rst_n} -4 4 \
  {sol_*} 5 80 \
  {mat3_*} 85 165 \
  {mat1_*} 170 250]
foreach { patterns from to } $south_groups {
  set names [ports_like $block $patterns]
  set_io_pin_constraint -pin_names $names \
    -region bottom:[expr { $center_x + $from }]-[expr { $center_x + $to }]
  puts "Pins: [llength $names] ports of $patterns on the south edge"
}

# Scan bits of each lane on the edge beyond that lane, under its scan pins
# Scan ports are timed at half a period in functional mode. From the north edge the
# wire to a south lane crossed a north lane and the spine (about 196 um) and missed.
# The south lanes' bits use the gaps between the stream stretches.
set lane_scan_groups [list \
  0 bottom -85 -80 \
  1 bottom 80 85 \
  2 top -85 -80 \
  3 top 80 85]
foreach { lane edge from to } $lane_scan_groups {
  set patterns {}
  for { set bit [expr { 8 * $lane }] } { $bit < 8 * $lane + 8 } { incr bit } {
    lappend patterns "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
  }
  set names [ports_like $block $patterns]
  set_io_pin_constraint -pin_names $names \
    -region $edge:[expr { $center_x + $from }]-[expr { $center_x + $to }]
  puts "Pins: [llength $names] scan ports of lane $lane on the $edge edge"
}

# Bus interface, interrupt and the top's own test ports on the north edge
set north {}
foreach name [ports_like $block {hclk hresetn ahb_* irq scan_* test_mode}] {
  if { [regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction bit] && $bit < 32 } {
    continue
  }
  lappend north $name
}
set_io_pin_constraint -pin_names $north \
  -region top:[expr { $center_x - 60 }]-[expr { $center_x + 60 }]
puts "Pins: [llength $north] ports on the north edge"

# Memory return bus at mid-height, in on the east edge and out on the west edge
set half_span [expr { $::env(MRB_PIN_SPAN) / 2.0 }]
set low [expr { $center_y - $half_span }]
set high [expr { $center_y + $half_span }]
set mrb_in [ports_like $block {mrb_in_*}]
set mrb_out [ports_like $block {mrb_out_*}]
set_io_pin_constraint -pin_names $mrb_in -region right:${low}-${high}
set_io_pin_constraint -pin_names $mrb_out -region left:${low}-${high}
puts "Pins: [llength $mrb_in] mrb_in_* ports east, [llength $mrb_out] mrb_out_* ports west,\
  from $low to $high um"

# Keep pins on the north and south edges off the M7 straps
# A pin under a strap that runs to the die edge has to leave sideways, and two such
# pins met on one track and left the router with 180 shorts it could not clear.
set excluded 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7" } {
        continue
      }
      set low [expr { [to_um [$sbox xMin]] - 0.1 }]
      set high [expr { [to_um [$sbox xMax]] + 0.1 }]
      foreach edge {bottom top} {
        append ::env(PLACE_PINS_ARGS) " -exclude $edge:$low-$high"
      }
      incr excluded
    }
  }
}
puts "Pins: $excluded M7 strap intervals kept free on the north and south edges"
