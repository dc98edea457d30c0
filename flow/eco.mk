# Post-route ECO settings (flow/scripts/eco_route.tcl), passed to the ECO stage alone

# Levels with an ECO: the top. The lane's signed-off layout goes on unchanged.
ECO_lane :=
ECO_top := 1

# Slew margin in percent of each limit, hold and setup margins in ps, and the most rounds
# of repair
ECO_SETTINGS := ECO_SLEW_MARGIN=8 ECO_HOLD_MARGIN=6 ECO_SETUP_MARGIN=5 ECO_ROUNDS=8
