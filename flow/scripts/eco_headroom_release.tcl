# Release the global placement headroom

# Remove the partial blockages, which the legalizer would take for hard ones over the taps.
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "Headroom: $released partial blockages released after global placement"
