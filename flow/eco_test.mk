# Settings of the ECO's second step (flow/scripts/eco_test_slew.tcl), on the levels with
# an ECO: slew of the nets over their limit with the test ports free

# Slew margin in percent of each limit, the buffer sizes that a driver may take, the
# slew in ps that they aim at, and the furthest that legalization moves one, in um
ECO_TEST_SETTINGS := ECO_TEST_MARGIN=0 ECO_TEST_CELLS="BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f" \
  ECO_TEST_SLEW=140 ECO_TEST_MOVE=10

# Inputs of the step, which key the ECO stage of those levels alone
ECO_TEST_FILES := flow/eco_test.mk flow/scripts/eco_test_slew.tcl
