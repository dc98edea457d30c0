# Supply net checks

foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    puts "Checking supply net [$net getName]"
    check_power_grid -net [$net getName]
  }
}
