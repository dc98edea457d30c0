Second top sign-off run
=======================

The sign-off command ran whole on the routed top of run 12
(``route-top-3.rst``) with ``signoff run signoff/neap_trsv.toml -j 4
--record``, from a worktree of commit ``47774f8``, with the lane's layout and
views of commit ``44db761`` and the lane's SIGNOFF PASS verdict beside them.
The worktree has no lock folder beside it, so the lock check reads N/A there;
``signoff lock`` in the repository gives LOCK PASS.

Results
-------

========================  ==========================================================
check                     result
========================  ==========================================================
size, placement, grid     PASS
structure, crossings      PASS (the settings mended after the first run hold)
design, bench, coverage   PASS
equiv, rtl, lvs           PASS
parasitics, slack,        PASS: 42 of 42 items; worst setup +8.1 ps (SS), worst
corners                   hold +3.7 ps (SS), +7.5 ps (TT) and +5.9 ps (FF)
power, routing, macros    PASS
gatesim                   PASS: 24 of 24 items, the synthesized and the final
                          netlist from three random starts and all ones
electrical                OPEN: 25 pins over 160 ps at SS, listed
ir                        OPEN: 2.30% on VDD, listed; VSS passes at 1.38%
drc, mutants              not finished when the session ended: the deck was
                          through 212 of 292 windows at 01:46
clocks, exceptions, sdc,  not reached; a run of these checks alone (``--only``)
constrained, levels,      was started beside it and had not finished either
goals, faults, record
========================  ==========================================================

The run took 86 minutes to reach gate-level simulation, beside other jobs on
the machine, and the DRC deck then ran at two to four windows a minute, so the
verdict, the record of the top's figures in ``runs/signoff.csv`` and the
mutant count of this run are not on record. The last whole mutant run of the
top is ``mutants-2.rst`` (25 of 30).

The 212 DRC windows that had finished hold markers of five rules that the
lane's passing run does not show: ``V7.M8.AUX.2`` (98,878) and
``V6.M7.AUX.2`` (25,405), the rules that a via be exactly as wide as the
metal above it, which the via arrays under the wide M7 and M8 straps break as
the lane's M6 straps break ``V5.M6.AUX.2``, and ``LIG.LISD.S.7`` (482),
``M5.W.5`` (72) and ``M6.W.5`` (14). Whether the command counts these as stock rules was not
reached.

Misses
------

``electrical`` finds 25 pins over the 160 ps slew limit at SS, 3 at TT and 1
at FF, against 102 at SS in the first run::

    fail slew/func/SS: 25 pins over; worst hold59841/A 0.1916 ns (at most 0.16)
    fail slew/func/FF: 1 pins over; worst sol_tdata[223] 0.1756 ns (at most 0.16)

The pins at SS are inputs of repair buffers, of a hold buffer and of first
pass-through stage flops, between 160 and 192 ps, which the routed repair's
five rounds left, and one reserved ``sol_tdata`` bit, whose wire the routed
repair buffered behind its tie cell. Every port now meets a buffer or a
register (``port_buffers`` passes), and the lanes' ``scan_en`` and
``test_mode`` pins meet their limits.

``ir`` reads 2.30% on VDD against the top's 2% and passes VSS at 1.38%::

    fail drop/VDD: 2.301 % (at most 2), 16.1 mV at g_lane[0].u_lane (131.347, 58.127)

The analysis now counts each lane's own power (511 mW in all), which the first
run, whose worktree lacked the lane's typical view, did not (123 mW). With the
bump feed of the first run (one M9 strap a bump), run 11's layout read 2.86%
on VDD and 2.27% on VSS. Feeding each bump's 16 um pad over all M9 straps of
its rail under it gave 2.30% and 1.38%. Analyses of run 11 with the sheet
resistance of one layer group halved point at the lane's supply node, and the
M5 and M6 shapes around it, as the largest share: halving M5 and M6 gave
1.69%, halving M7 2.07%, and M8 and M9 at three quarters, as at a 5.4 um
pitch, 2.07%. M8 is at most 2.0 um wide, and wide straps must stand 1.0 um
apart, so the upper grid cannot grow much further at this bump pitch.

``make signoff`` from a clean checkout
--------------------------------------

``make signoff THREADS=4`` ran in the clean clone of commit ``3053ad6`` in
which CI's steps had just passed (24 of 24, ``route-top-3.rst``), so it
started from CI's routed levels. The lane's sign-off gave SIGNOFF PASS (27
checks passed; lock, frozen, antenna, rebuilt, levels, goals and faults N/A).
The target then wrote the top's final layout and started the top's sign-off,
which was stopped after 16 checks to free the machine for the run above. That
layout was CI's own 4-thread route of the flow of run 11, and its partial
run found what run 12 mends (27 slew pins at SS, up to 334 ps on reserved
``sol_tdata`` bits) and one more miss, hold at SS by 0.7 ps on one input::

    fail hold/func/SS: -0.000716 ns (at least 0), mrb_in_data[150] to u_passthrough.data_stage1[150]$_DFF_P_/D

So the target works from a clean checkout as far as it ran, and a layout
routed at 4 threads can miss hold by a fraction of a picosecond where the
8-thread run 12 keeps 5.2 ps. The project's own checks at the end of the
target (target checks, floorplan check, scan flush, flat timing) did not run
in that clone. The target, floorplan and flat timing checks ran on run 12
from its worktree (``route-top-3.rst``, ``flat-timing-2.rst``); the scan
flush and the reset check were not run again on run 12.
