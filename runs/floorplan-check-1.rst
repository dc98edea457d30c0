Floorplan check on bad inputs
=============================

The floorplan check (``make check-floorplan``) was run once on two inputs made
wrong on purpose, to see it fail.

A copy of the placed lane had value macro 1 of half 0 turned from MY to MX. The
check failed on four items and exited with 1::

    FAIL macro_orientation: 11 macros fixed in R0 or MY, not: {u_value_buffer.g_half\[0\].g_pair\[1\].u_macro.u_macro MX FIRM}
    FAIL macro_pairs: every macro faces a mirrored partner across at most 10.14 um, not: {u_value_buffer.g_half\[1\].g_pair\[1\].u_macro.u_macro}
    FAIL macro_flush: macros on the outer edge, not: {u_value_buffer.g_half\[0\].g_pair\[1\].u_macro.u_macro}
    FAIL macro_halos: 4 row pieces within the 1.08 um halo of a macro or lane
    check_floorplan trsv_lane place: 12 passed, 4 failed

A copy of the lane settings with ``MAX_ROUTING_LAYER = M7`` failed against the
lane's limits, which end signals on M6::

    FAIL routing_layers: signals end on M7, the limit is M6
    check_floorplan trsv_lane floorplan: 2 passed, 1 failed

On the real databases of both levels the check then gave::

    floorplan: 39 passed, 0 failed

The bad database and settings were made in a scratch folder and are not kept.
