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

# Take the lane clock pins off the clock net
# Left on, the tree builder balances each lane pin against the lane's own latency and
# delays every top register by it, down the whole tree: the top's registers came 676 ps
# after the clock pin at SS, and 5% OCV on that depth cost each port path about 65 ps.
# The lanes are fed from the root once the tree is built, and the register tree is
# delayed there by a chain that every top register shares.
set ::lane_clock_pins {}
if { [info exists ::env(LANE_CLOCK_ROOT)] } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "trsv_lane" } {
      continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if { $net != "NULL" } {
      lappend ::lane_clock_pins [list [$inst getName] [$net getName]]
      $pin disconnect
    }
  }
  puts "Clock tree: [llength $::lane_clock_pins] lane clock pins taken off the clock nets"
}
