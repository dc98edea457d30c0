# Routed netlist for the scan check

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${library}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}

# Read the lane abstract where the level holds lanes
if { [info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne "" } {
  read_lef $::env(BLOCK_LEF)
}

puts "Reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
puts "Wrote $::env(CHECK_NETLIST)"
