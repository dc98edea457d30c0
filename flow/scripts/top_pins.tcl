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

# Bus interface, interrupt and test ports on the north edge
set north [ports_like $block {hclk hresetn ahb_* irq scan_* test_mode}]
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
