# Setup repair before legalization

# Repair timing at placement so that the long wires of the spine get sized repeaters
# before the clock tree, and placed slack is a fair forecast.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
report_tns
report_wns
