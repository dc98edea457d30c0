Closure, second series: scan inputs, constant trees and the routed repair
=========================================================================

The layout of commit ``e4212ab``, which CI built with the scan ports back at
half a period in ``func``, timed at -193.5 ps of setup at SS. Runs 20 to 22
went after its causes. Each was built at 8 threads from the working tree of
the commit that names it. The lane was rebuilt once, in run 20, and signed off
(``signoff-lane-3.rst``).

What the CI layout showed
-------------------------

The routed layout before the router's own repair already missed on three
kinds of path, read from its database with the project's constraints::

    g_lane[0].u_lane/scan_in[3]                      -69.2 ps   (141 ps of the lane's hold buffers behind the pin)
    g_mat_slice[0]...g_entry[1].data_q[64]/D        -105.2 ps   (290 ps of hold buffers from global route)
    u_sol_slice.out_data[73]/D  from sol_tready      -93.9 ps   (126 ps of hold buffers at the root of its fan-out)
    scan_out[27]                                     +22.4 ps

Global route's repair spent its rounds on ``scan_in[3]`` (-120.3 ps by its own reckoning, -133.5 ps reported after it),
and the routed repair and the ECO then chained repeaters onto the port paths.
``scan_out[27]`` fell from +22.4 ps to -89.7 ps through five of them, and the
ECO kept eight rounds that mended pins within its 8 % slew margin while setup
went from -99.7 ps to -198.0 ps.

Changes
-------

=========  ====================================================================
run        change
=========  ====================================================================
20         No setup from ``scan_in`` in ``func`` (proved false: see *Timing*,
           Timing exceptions); the scan_en and test_mode trees built again
           after the clock tree; the ECO repairs only pins over their limits
21         Run 20, with the lanes fed from the clock root and the top's
           register tree delayed behind one shared chain, and the port
           registers' early clusters kept within 32 ps of the mean at SS
22         Run 20, with slew repaired once more after the tree's setup repair,
           and the routed repair's slew margin at 5 % in place of 15 %
=========  ====================================================================

Run 20
------

Setup at global route ended at -84.4 ps, and at +13.3 ps when the routed repair
began, which kept +11.2 ps by its own reckoning. The ECO's extraction read
-23.7 ps and slews up to 380.8 ps before its repair, and -29.3 ps after it.
Sign-off on the final layout (``--only slack,electrical,clocks``)::

    FAIL  electrical   7 of 13 items passed, 374 s
            fail slew/func/SS: 21 pins over; worst load_slew123238/A 0.411 ns (at most 0.16), port_band_buffer44796/Y 0.4049 ns (at most 0.16)
    FAIL  slack        41 of 42 items passed, 375 s
            fail setup/func/SS: -0.033738 ns (at least 0), mrb_in_data[257] to u_passthrough.data_stage1[257]$_DFF_P_/D; 133 of 23726 endpoints miss, by 1.011 ns in all

The slew misses were left by the tree's setup repair: ``rebuffer53686``, a
BUFx2, drove 136 um of the spine at 229.7 ps after the tree, and the routed
repair's new cells there did not route in the crowded spine and were put
back. The setup miss is an input of the memory return bus, captured 132 ps
before the reference register (a register behind a clock gate at 726.5 ps)
through four BUFx2 and a hold buffer.

Run 21
------

With the lanes off the tree, the tree builder gave the top's registers 381 ps
at SS, and a chain of five BUFx4f brought them to 490 ps, level with the lanes'
registers (0.8 to 5.9 ps apart at SS, 14.6 to 19.8 ps at FF). Only 14 port
clusters could move early within the window, against 112 in run 20. Global
route then found hold misses of 121.4 ps on the pass-through's first stage,
whose 2,475 hold buffers left setup at -41.4 ps after routing. The routed
repair kept a round that took setup to -166.1 ps for the pins within its 15 %
margin (3,015 to 223), and two shorts that it left stopped the ECO::

    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The run was given up and its clock changes were reverted (commit ``c995b05``
and the next).

Run 22
------

Global route ended at -54.0 ps, against -84.4 ps in run 20. The routed layout
began at -77.6 ps, and the routed repair at a 5 % margin still counted 3,984
pins within it; it kept four rounds and ended at -21.0 ps by its own
reckoning. It left one short on M4 under the store macro
``u_store.g_bank[2].g_macro[0]``, and the ECO's extraction stopped on it::

    violation type: Short
        srcs: net:net9604 net:net60747
        bbox = (394.1890, 128.3520) - (394.3730, 128.3760) on Layer M4
    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The ECO now checks the routed layout first and routes the nets of each
violation again. On run 22 that left a short at the same x, on another pair
of nets; a second try with every net within 1 um left two, and one within 2
um left 17 on 752 nets. Every short lay between x = 394.19 and 394.37 um, across
the gap of the M5 supply pair at x = 394.2 um in the spine's strip below the
east store macros, the place that stops the top's B0 (``b0-top-1.rst``) and
that global route reads as the crowdest of the die (129 % at x = 381.9 to
384.2 um). The ECO keeps one try and stops with the count.

Outcome
-------

The flow went back to that of run 20, which routes that place cleanly, and
run 20 is the top's A0 layout of this series. Its sign-off is in
``signoff-top-6.rst``.

==========================  ==========  ==========  ==========  ==========
figure                      CI e4212ab  run 20      run 21      run 22
==========================  ==========  ==========  ==========  ==========
setup after global route    -133.5 ps   -84.4 ps    -126.2 ps   -54.0 ps
setup when routed           -88.6 ps    +13.3 ps    -41.4 ps    -77.6 ps
setup after the ECO (SS)    -198.0 ps   -29.3 ps    --          --
sign-off setup (SS)         --          -33.7 ps    --          --
pins over 160 ps, sign-off  --          21          --          --
==========================  ==========  ==========  ==========  ==========

Open
----

* The crowded place at x = 380 to 396 um, y = 120 to 135 um under the east store
  macros needs a floorplan change (more room between the spine's rows and
  the store macros, or a blockage at the macros' south-west corners). It was
  not made in this series.
* Run 20's setup miss on ``mrb_in`` paths comes from a reference register
  behind a clock gate at 726.5 ps and the first pass-through stage clocked
  132 ps before it; the tree's register skew at SS is 88.8 ps against the
  builder's 40 ps bound.
