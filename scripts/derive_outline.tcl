# Lane and top outline from the lane netlist

# The lane core is sized for the starting utilization with every flop already a scan
# flop, and its height is chosen so that the top die comes out twice as wide as tall.
set platform $::env(FLOW_HOME)/platforms/asap7
set utilization [expr { $::env(UTILIZATION_TARGET) / 100.0 }]
set channel $::env(LANE_CHANNEL)
set spine $::env(SPINE_HEIGHT)
set offset $::env(LANE_OFFSET)

# Read the cells and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design trsv_lane
puts "Outline: netlist $::env(OUTLINE_NETLIST)"

# Sum the areas, counting each flop at the size of its scan twin
set db [ord::get_db]
set cells 0.0
set macros 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  if { [$master getType] eq "BLOCK" } {
    set macros [expr { $macros + $area }]
    continue
  }
  if { [regexp {^DFFHQN?x([0-9])(_ASAP7_75t_[A-Z]+)$} [$master getName] -> size vt] } {
    set twin [$db findMaster "SDFHx$size$vt"]
    set area [expr { [$twin getWidth] * [$twin getHeight] / 1e6 }]
    incr flops
  }
  set cells [expr { $cells + $area }]
}
set core [expr { ($cells + $macros) / $utilization }]

# Solve for the lane height that makes the die twice as wide as tall
# 2W + channel + 2 offset = 2 (2H + spine + 2 offset) with W = core / H gives
# 2H^2 + bH - core = 0.
set b [expr { $spine + 2 * $offset - ($channel + 2 * $offset) / 2.0 }]
set height [expr { (-$b + sqrt($b * $b + 8.0 * $core)) / 4.0 }]
set height [expr { round($height / 0.27) * 0.27 }]
# Keep the width on the sites and the lane pins on the top tracks, in every orientation.
set width [expr { $core / $height }]
set width [expr { round(($width - 0.216) / 0.432) * 0.432 + 0.216 }]
set die_width [expr { 2 * $width + $channel + 2 * $offset }]
set die_height [expr { 2 * $height + $spine + 2 * $offset }]

puts [format "Outline: %d scan flops, cells %.1f um2, macros %.1f um2" $flops $cells $macros]
puts [format "Outline: lane core %.1f um2 at %.0f%%, lane %.3f x %.3f um, utilization %.1f%%" \
  $core [expr { 100 * $utilization }] $width $height \
  [expr { 100 * ($cells + $macros) / ($width * $height) }]]
puts [format "Outline: die %.3f x %.3f um, aspect %.2f" $die_width $die_height \
  [expr { $die_width / $die_height }]]
