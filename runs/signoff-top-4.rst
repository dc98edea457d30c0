Fourth top sign-off run: ``make signoff`` from a clean clone
============================================================

A fresh clone of commit ``006ed12``, with an empty ``build/``, ran
``make signoff THREADS=8`` from 09:30 to about 13:55. It synthesized both
levels, laid out the lane, wrote its views one corner a session, ran the
lane's whole sign-off, laid out the top with its post-route ECO to GDS, ran
the top's whole sign-off, and then the project's own checks. Beside it, a
local CI run of the same commit (``.ci/run`` with an empty ``HOME``, 4
threads) passed all 26 steps in 96 minutes::

    PASS neap_trsv-route 2380 s
    PASS neap_trsv-eco 695 s
    PASS neap_trsv-router-drc (0)
    PASS neap_trsv-setup-slack (5.1)
    PASS neap_trsv-hold-slack (7.5)
    26 passed, 0 failed

The layouts of both builds equal those of run 13 (``route-top-4.rst``): the
ECO's figures (setup 5.44 ps and hold 2.88 ps before, 5.06 and 6.20 after),
CI's own timing and every sign-off figure below are the same as those
recorded there and in ``signoff-top-3.rst``.

Lane
----

::

    SIGNOFF PASS trsv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top
---

With the lane's report in place, ``levels`` passed and the power check
counted each lane with its own run::

    PASS  slack        42 of 42 items passed
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 13 pins over; worst load_slew71877/A 0.1967 ns (at most 0.16), sol_tdata[236] 0.1852 ns (at most 0.16)
          fail slew/func/FF: 2 pins over; worst sol_tdata[236] 0.1632 ns (at most 0.16), load_slew71872/A 0.1604 ns (at most 0.16)
    PASS  power        4 of 4 items passed
          note: each trsv_lane counts with the 97.26 mW of its own run
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 292 of the die's 1458 windows; --seed draws others
    PASS  levels       1 of 1 items passed
          trsv_lane: build/signoff/trsv_lane/report.json says PASS
    SIGNOFF OPEN neap_trsv (not signed off): 28 passed; open: mutants, electrical; not applicable: frozen, antenna, rebuilt, faults

Both open checks are on ``signoff/pending``. Figures: setup 1.772 ps at SS,
hold 4.146 ps, power 513.48 mW, static drop 1.69% on VDD (11.8 mV, over lane
2) and 1.19% on VSS, 30,926 synthesized cells, 49,193 timed endpoints. The
DRC deck ran on a sample of 292 windows; the rest of the die was not run.
Clock slew, as sign-off reads it at the registers' clock pins, is 40.6 ps
at TT.

The whole run did not pass ``--record``. A run of ``--only power,ir
--record`` on the same build (548 s and 1,034 s) wrote the power figure into
``runs/signoff.csv``; the other top figures there come from the whole
``--record`` run of ``signoff-top-3.rst`` on the same layout, and equal this
run's.

Own checks
----------

``make checks``, ``make check-floorplan`` and the scan flushes passed (SLVT
4.65% of the lane's cells and 17.18% of the top's against 28%; hold cells
2.81% and 2.77% of cell area against 7%; both pass-through stages within
their budgets; 19 of 19 reset outputs known; 8 lane chains and 40 top chains
shifted without a wrong bit). Flat timing then failed on the port-path
misses listed in ``signoff/pending`` (``flat.setup_slack`` -55.7 ps and
``flat.hold_slack`` -30.3 ps at SS, -4.9 ps at FF), the same figures as
``flat-timing-3.rst``, and every path across the lane pins met hold; the
lane 1 ``scan_out`` port path missed setup by 3.9 ps at SS. Skew in the core
domain across the hierarchy was 84.8 ps at SS and 38.4 ps at FF against
120 ps. ``make signoff`` therefore ended with exit code 2 at its last step,
after every step had run.

Found in the flow's own report
------------------------------

The ECO stage's slew report (at SS, on the flow's extraction) lists five
clock-tree buffer inputs over the 70 ps clock transition, worst
``sram_clock_middle_10/A`` at 99.2 ps and ``sram_clock_middle_8/A`` at
87.9 ps, on the tree that feeds the store macros' clock pins. Neither the
flow's repair nor the ECO changes clock nets. Sign-off's clock check reads
slew at the registers' clock pins only and passes; these buffer inputs are
not judged there and remain unrepaired.
