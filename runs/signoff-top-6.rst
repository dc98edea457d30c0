Top sign-off, run 20, A0 and B0
===============================

The sign-off command ran whole on the A0 top of run 20
(``signoff run signoff/neap_trsv.toml -j 8 --record``) and on its B0
(``signoff/neap_trsv_b0.toml -j 6 --record``), after the lane's whole run
(``signoff-lane-3.rst``) and the lane B0's (``b0-lane-2.rst``).

First A0 run
------------

The first A0 run ended::

    SIGNOFF FAIL neap_trsv (not signed off): 23 passed; failed: crossings, slack, electrical, levels, record; open: placement, clocks; not applicable: frozen, antenna, rebuilt, faults

* ``crossings``: with no setup timed from the scan inputs in ``func``, the
  command takes them as asynchronous inputs::

      fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to g_lane[3].u_lane.scan_in[7] (clk).

  They are now listed as a ``static`` crossing in ``func`` with the reason of
  the false path, which the command takes on the reason alone. An ``--only
  crossings`` run then passed 11 of 11.
* ``slack``: -33.7 ps at SS, 133 of 23,726 ends, all inputs of the memory
  return bus into the pass-through's first stage (``closure-top-2.rst``).
* ``electrical``: 21 pins over 160 ps at SS, worst 411 ps.
* ``levels``: the lane's GDS had been written again by run 22's rebuild of the
  lane after the lane's whole run, with the same layout and new stream time
  stamps, so no lane run had judged it. The top's power (126.7 mW) and drop
  (0.89 %) of that run left the lanes out for the same reason. The lane was
  signed off again on that GDS (SIGNOFF PASS, 28 checks).
* ``record``: the pending row for stale figures failed, as nothing failed
  under it; it was removed.
* ``placement`` stays a ``tool:`` row: signoff 1.6d's ``check_placement``
  still gives no verdict on rows with gaps.
* ``clocks`` fails only on port skew: 19 of 3,511 port registers over 45 ps at
  SS, worst 45.35 ps, where run 17 had 106 over, worst 68.1 ps.

Figures of that run: hold +4.0 ps (FF) and +6.8 ps (SS), register skew 85.8
ps, clock slew at register pins 44.8 ps, mutants 26 of 30 and 18 of 20,
coverage 99.0 % of lines and 98.2 % of branches, DRC 0 on the 303 of 1,512
windows that the deck ran.

B0 run
------

The B0 top's whole run ended::

    SIGNOFF FAIL neap_trsv_b0 (not signed off): 26 passed; failed: placement, slack, clocks, electrical; not applicable: antenna, rebuilt, faults, record

* ``slack``: -31.8 ps at SS on the same ``mrb_in`` paths as A0, and -10.6 ps
  on ``sol_tdata[49]`` (2 outputs).
* ``electrical``: 3 pins over 110 ps at SS, worst ``port_band_buffer45061/A``
  at 119.6 ps, where the ECO's own extraction read none.
* ``clocks``: port skew 45.39 ps on the tree that B0 keeps frozen.
* ``placement``: the same tool error as at A0.
* ``frozen`` (12 of 12) and ``crossings`` (11 of 11) passed, with the 39
  moved repeaters under ``except``.

These four are now pending rows (``neap_trsv_b0:*``); the run was not repeated
with them. Figures: hold +2.1 ps at FF and +3.9 ps at SS at 10 ps of
uncertainty, power 518.27 mW, drop 1.72 %, 240 cells added, 216 resized, 39
moved, 2,301 nets routed again, mutants 26 of 30 and 18 of 20, DRC 0 on 303
of 1,512 windows.

Second A0 run
-------------

With the lane signed off again on its GDS, the crossing listed and the
pending rows of run 20 in place, the A0 top's second whole run ended::

    OPEN  placement    3 of 4 items passed
    OPEN  electrical   7 of 13 items passed
    OPEN  slack        41 of 42 items passed
    OPEN  clocks       15 of 16 items passed
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN neap_trsv (not signed off): 25 passed; open: placement, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

It wrote its figures to ``runs/signoff.csv``: setup -33.7 ps, hold +4.0 ps,
power 518.22 mW with each lane at the 97.88 mW of its own run, drop 1.72 %
on VDD and 1.21 % on VSS (worst in lane 2), register skew 85.8 ps, port skew
45.35 ps, DRC 0 on 303 of 1,512 windows.
