# Clock tree preparation

source $::env(FLOW_SCRIPTS)/layout_util.tcl

# Estimate clock wires on M5
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

# Take the SRAM clock pins off the clock nets
# Left on, the tree builder gives them a macro tree of their own that arrives far from the
# registers. They are hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match "fakeram*" [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net != "NULL" } {
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"
