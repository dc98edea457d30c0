# Routed top: clean the router's violations, then repair

# Route again the nets of violations that the detailed route left, since extraction
# reads no layout with shorts
source $::env(FLOW_SCRIPTS)/route_clean.tcl
route_clean $::env(REPORTS_DIR)/5_2_route $::env(ROUTE_CLEAN_RETRIES) $::env(ROUTE_CLEAN_REACH)

# Repair on the extracted routes
source $::env(ROUTE_REPAIR_SCRIPT)
