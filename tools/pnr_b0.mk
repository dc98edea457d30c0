# Place-and-route binding of the B0 ECO: the router's own options of its repair and route

# repair_design -case_ports also buffers the port nets under case analysis (scan_en,
# test_mode), which the router else leaves whole. Hold repair pads only the ends under
# its margin and moves no cells. Setup repair sizes and buffers, but takes no buffer
# out, copies and swaps nothing, and moves no cells. Each detailed route stops after 10
# minutes, and the ECO then routes the nets around the violations left again.
PNR_B0_VARS = B0_DESIGN_ARGS=-case_ports B0_HOLD_ARGS="-hold_missed_only -skip_cell_moves" \
  B0_SETUP_ARGS="-skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_cell_moves" \
  B0_ROUTE_ARGS="-droute_time_limit 600"
