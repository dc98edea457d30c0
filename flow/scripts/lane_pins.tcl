# Lane pin sides

source $::env(FLOW_SCRIPTS)/layout_util.tcl

# Put every port on the spine edge, at the end nearest the die centre
lassign [die_box_um] die_left die_bottom die_right die_top
set ports [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
set span_left [expr { $die_right - $::env(PORT_SPAN) }]
set_io_pin_constraint -pin_names $ports -region top:${span_left}-${die_right}
puts "Pins: [llength $ports] ports on the north edge from $span_left to $die_right um"
