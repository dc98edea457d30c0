Lane B0 on the A0 lane of run 20
================================

``make b0-lane`` ran the B0 ECO (``eco/b0_route.tcl``) on a copy of the lane of
run 20, which is signed off as A0 (``signoff-lane-3.rst``), at 10 ps of hold
uncertainty and a 110 ps slew limit. It took two rounds.

From the ECO's log::

    B0 before func slow: setup 31.92 ps, hold 4.73 ps at 0 ends, slew over limit at 110 signal pins (worst 144.2 ps) and 0 clock pins (worst 0.0 ps)
    B0 round 1: 90 cells added, 128 resized or moved, 393 nets touched
    B0 round 2: 6 cells added, 5 resized or moved, 18 nets touched
    B0 after func slow: setup 32.05 ps, hold 4.70 ps at 0 ends, slew over limit at 0 signal pins (worst 0.0 ps) and 0 clock pins (worst 0.0 ps)
    B0 after func fast: setup 225.07 ps, hold 3.31 ps at 0 ends, slew over limit at 0 signal pins (worst 0.0 ps) and 0 clock pins (worst 0.0 ps)

``make check-b0 LEVEL=trsv_lane`` passed 9 of 9: 96 cells added (0.149 % of the
64,367 A0 cells, against 3 %), largest move 0.594 um (``_064725_``, against 10
um), hold cells 2.73 % of the cell area (against 7 %), and macros, pin shapes
and the power grid unchanged.

The equivalence checker proved the B0 netlist equal to the RTL
(``make equiv-b0-lane``, with ``scan_en`` held at 0) and to the A0 netlist with
the scan chains in (``make equiv-b0-a0-lane``, under a minute). The second
proof was seen to fail on an A0 netlist with one AND2 turned into an OR2
(exit 2, a difference under a guessed pairing of registers).

The B0 sign-off (``signoff/trsv_lane_b0.toml``) lists the five A0 cells that
legalization moved under ``[frozen] except``. Its first whole run failed only
``record``, because no B0 figures had been recorded; the run with
``--record`` gave::

    SIGNOFF PASS trsv_lane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ===============  ===============
figure                          A0 (run 20)      B0
==============================  ===============  ===============
setup, worst (SS)               +39.4 ps         +39.4 ps
hold, worst                     +7.9 ps at 5 ps  +2.9 ps at 10 ps
signal pins over 110 ps, SS     110              0
cells added / resized / moved   --               96 / 130 / 5
nets routed again               --               574
power (TT)                      97.88 mW         97.89 mW
IR drop                         0.36 %           0.36 %
==============================  ===============  ===============
