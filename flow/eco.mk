# Post-route ECO settings (flow/scripts/eco_route.tcl), passed to the ECO stage alone

# Levels with an ECO: the top. The lane's signed-off layout goes on unchanged.
ECO_lane :=
ECO_top := 1

# Slew margin in percent of each limit, hold and setup margins in ps, and the most rounds
# of repair
# The ECO repairs only pins over their limits. At a margin of 8%, the layout of commit
# e4212ab had 941 pins within it and none over 160 ps, and the router kept each round that
# mended some of them: setup went from -99.7 to -198.0 ps in eight rounds, on port paths
# that gained chains of repeaters.
#
# Setup repair may spend 10 % of area for 1 % of the period (ECO_AREA_PER_PERIOD). The
# top's core is 38.5 % full, so area is cheap there, and at the router's default price
# the repair stops short on long port nets that carry chains of small buffers
# (runs/clock-slew-1.rst).
ECO_SETTINGS := ECO_SLEW_MARGIN=0 ECO_HOLD_MARGIN=6 ECO_SETUP_MARGIN=5 ECO_ROUNDS=8 \
  ECO_ROUTE_RETRIES=1 ECO_ROUTE_REACH=2 ECO_AREA_PER_PERIOD=10
