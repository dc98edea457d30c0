Top B0 on the A0 top of run 20
==============================

``make b0-top`` ran the B0 ECO (``eco/b0_route.tcl``) on a copy of the routed
A0 top of run 20, with the Liberty views of the B0 lane of ``b0-lane-2.rst``,
at 8 threads. Unlike the runs of ``b0-top-1.rst`` on the layout of commit
``006ed12``, both rounds routed without a violation, and the run wrote the B0
database, DEF, GDS, netlist and SPEF in under four minutes.

From the ECO's log::

    B0 before func slow: setup -50.16 ps, hold 5.15 ps at 0 ends, slew over limit at 63 signal pins (worst 435.6 ps) and 85 clock pins (worst 88.4 ps)
    B0 before func fast: setup 153.50 ps, hold 1.20 ps at 0 ends, slew over limit at 22 signal pins (worst 321.4 ps) and 1 clock pins (worst 75.0 ps)
    B0 round 1: 228 cells added, 249 resized or moved, 728 nets touched
    B0 round 1: 0 router violations
    B0 round 2: 12 cells added, 10 resized or moved, 33 nets touched
    B0 round 2: 0 router violations
    B0 after func slow: setup -71.28 ps, hold 5.16 ps at 0 ends, slew over limit at 0 signal pins (worst 0.0 ps) and 41 clock pins (worst 88.3 ps)
    B0 after func fast: setup 153.39 ps, hold 3.19 ps at 0 ends, slew over limit at 0 signal pins (worst 0.0 ps) and 1 clock pins (worst 75.0 ps)

The A0 top enters B0 short of setup (-33.7 ps at sign-off) and over the slew
limit, so B0 inherits both misses. The second round mended the last five
signal pins over 110 ps and took 21 ps of setup by the ECO's own timing. The
41 clock pins over 70 ps lie on the frozen tree and are A0's
(``make check-clock-slew``).

Own checks
----------

* ``make check-b0 LEVEL=neap_trsv``: 9 of 9 passed. 240 cells added (0.364 % of
  the 65,946 A0 cells, against 3 %), largest move 1.080 um
  (``rebuffer45764``), hold cells 2.97 % of the cell area, and macros, pin
  shapes and the power grid (310,591 special wires and vias) unchanged.
* ``make equiv-b0-a0-top``: the B0 netlist is equal to the A0 netlist, scan
  chains included. ``make equiv-b0-top``: equal to the RTL with ``scan_en``
  at 0.
* ``make flat-timing-b0`` (B0 top with its B0 lanes, 10 ps of hold
  uncertainty): hold met at SS (+4.7 ps) and FF (+3.2 ps), skew 88.7 ps
  against 120 ps, setup -93.1 ps at SS over 177 ends, on the same memory
  return bus inputs as A0, and -46.1 ps on the lanes' ``scan_out`` paths.

The sign-off runs of the B0 top are in ``signoff-top-6.rst``.
