# Hardened block views for one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stem $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stem.odb

# Read the constraints without driving cells
# write_timing_model would otherwise count the port driver into every arc.
set sdc_file [lindex [find_sdc_file $stem.odb] 1]
set source [open $sdc_file r]
set filtered $::env(OBJECTS_DIR)/views_$::env(CORNERS).sdc
set sink [open $filtered w]
while { [gets $source line] >= 0 } {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $sink $line
  }
}
close $source
close $sink
read_sdc $filtered
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics of the stage
set design_stage [string index $stem 0]
if { $design_stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef] } {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if { $design_stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the views
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "Views of $stem written for corner $corner"
