# Pass-through bus layers

# Keep the bus between its two stages on M4 to M7
# On the spine's lower layers the 520 um hop from stage one to stage two missed by 326 ps
# at global route. set_net_routing holds these nets, and the buffers that repair adds on
# them, to the upper layers.
set block [ord::get_db_block]
set nets {}
foreach inst [$block getInsts] {
  if { ![string match $::env(PASS_STAGE_ONE) [$inst getName]] } {
    continue
  }
  set queue [list [[$inst findITerm QN] getNet]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { $net == "NULL" || [lsearch -exact $nets [$net getName]] >= 0 } {
      continue
    }
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} [$master getName]] } {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
}
set_net_routing -layers M4-M7 [get_nets $nets]
puts "Bus layers: [llength $nets] nets of the pass-through held to M4 to M7"
