# Constraints of one mode on the final layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the parasitics for each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read the constraints on the built tree
# The port budgets count from the mean clock arrival of the registers, which the
# constraints measure only once the tree is marked as built. Unmarked, they count from
# the clock edge and leave out the latency of the tree.
set ::clock_tree_built 1
read_sdc $::env(MODE_CONSTRAINTS)

# Write the resolved constraints
write_sdc $::env(MODE_SDC)
set periods [lmap clock [all_clocks] { format "%s %.0f ps" [get_name $clock] [get_property $clock period] }]
puts "Mode $::env(SDC_MODE) written to $::env(MODE_SDC) ([join $periods {, }])"
