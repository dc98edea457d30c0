Third top sign-off run
======================

The sign-off command ran whole on the top of run 13 after its post-route ECO
(``route-top-4.rst``) with ``signoff run signoff/neap_trsv.toml -j 8
--record``, in the repository's working tree (commit ``e62a78f``, lock folder
beside it), with the lane's own whole run beside it (``signoff-lane-2.rst``).
It started at 05:52 and ended at about 07:50.

A first start, without the ``patience`` setting, was stopped after 25 minutes:
a run of the timing checks alone on run 12 (``--only clocks,sdc,constrained,
exceptions``) had just shown that their audits take over an hour a mode at the
top, and the default patience of 3 stops them at 60 minutes (2,165 of the
2,564 ports done), which fails all four. The configuration now sets
``patience = 8``.

Results
-------

The verdict was SIGNOFF FAIL: 26 checks passed, ``levels`` failed (0 of 1
items), and two failed checks were on the pending list (``mutants``, 25 of 30
caught over all modules, and ``electrical``, 13 slew pins at SS). The passing
checks were lock, size, placement, structure, design, crossings, grid, equiv,
rtl, bench, parasitics, slack (42 of 42 items), corners, coverage, macros,
power, gatesim (24 of 24), ir, lvs, routing, exceptions, clocks (16 of 16),
constrained (19 of 19), sdc (23 of 23), drc (3 of 3, no judged marker) and
goals. The timing audits took about 80 minutes of the run.

The machine was replaced before the ``levels`` item's reason was read, and
the report went with it. The check reads the lane's own whole run under
``build/signoff/trsv_lane``, and that run was started beside this one and
empties its folder when it starts, so the lane's report was missing or
incomplete while the top's run read it. That cause is inferred from the
order of the two runs, not read from the report. A whole run of both levels
in order, by ``make signoff`` in a clean clone, followed
(``signoff-top-4.rst``).

Timing, from the run's reports (worst over all paths, ps):

=====  ===========  ===========  ===========  ===========
mode   setup SS     hold SS      hold TT      hold FF
=====  ===========  ===========  ===========  ===========
func   +1.8         +4.1         +8.6         +6.4
shift  +527.9       +4.1         +8.6         +6.4
=====  ===========  ===========  ===========  ===========

The worst setup path runs from ``mat1_tdata[208]`` into its slice's queue, an
input path that the ECO's hold repair lengthened; the worst hold paths are the
matrix stream inputs into their queues.

Power and static drop
---------------------

The lane's own whole run was rewriting its report while the top's power check
ran, so that check found no figure for the lanes and counted the top's cells
alone (124.4 mW, 0.87% on VDD). A run of the two checks alone afterwards
(``--only power,ir``), with the lane's report in place, counted each lane at
the 97.26 mW of its own run::

    PASS  power        4 of 4 items passed
          note: each trsv_lane counts with the 97.26 mW of its own run
    PASS  ir           2 of 2 items passed
    figures: power_mw=513.48

and read 1.69% on VDD and 1.19% on VSS against the top's 2%.
That run of two checks was not recorded; ``runs/signoff.csv`` took its power
figure from the run of the next session (``signoff-top-4.rst``).

Slew
----

``electrical`` finds 13 pins over the 160 ps limit at SS, 3 at TT and 2 at
FF, listed in ``signoff/pending``::

    fail slew/func/SS: 13 pins over; worst load_slew71877/A 0.1967 ns (at most 0.16), sol_tdata[236] 0.1852 ns (at most 0.16)
    fail slew/func/FF: 2 pins over; worst sol_tdata[236] 0.1632 ns (at most 0.16), load_slew71872/A 0.1604 ns (at most 0.16)

No clock pin is among them.
