# Slew repair of constant ports

# Buffer the nets of ports held by case analysis
# The constraints hold scan_en and test_mode constant in each mode, and the router's
# repair leaves such nets with all their loads unless asked, so the scan enable tree
# reached 445 ps of slew at sign-off.
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
