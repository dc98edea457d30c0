# Setup repair before legalization

# Buffer far output ports next to their drivers
# The top's output ports sit at the die edge, about 100 um of wire over a lane from their
# registers in the spine, where no rows are. A register alone drove sol_tdata to 650 ps
# of slew, and repair leaves port nets to the ports' own buffers.
if { [info exists ::env(OUTPUT_PORT_BUFFER)] } {
  set block [ord::get_db_block]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "OUTPUT" || $net == "NULL" || [$bterm getSigType] ne "SIGNAL" } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    set pins [$bterm getBPins]
    if { $driver eq "" || [llength $pins] == 0 } {
      continue
    }
    set driver_box [$driver getBBox]
    set driver_x [$driver_box xCenter]
    set driver_y [$driver_box yCenter]
    set box [[lindex $pins 0] getBBox]
    set distance [expr { abs([$box xCenter] - $driver_x) + abs([$box yCenter] - $driver_y) }]
    if { $distance < [ord::microns_to_dbu $::env(OUTPUT_PORT_REACH)] } {
      continue
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(OUTPUT_PORT_BUFFER) \
      -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
      -buffer_name port_buffer
    incr buffered
  }
  puts "Ports: $buffered output ports buffered next to their drivers"
}

# Rebuild the trees of the test ports
source $::env(FLOW_SCRIPTS)/constant_trees.tcl

# Repair timing at placement so that the long wires of the spine get sized repeaters
# before the clock tree, and placed slack is a fair forecast.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
report_tns
report_wns
