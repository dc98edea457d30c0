Lane sign-off, run of the fourth session
========================================

The sign-off command ran whole on the routed lane with
``signoff run signoff/trsv_lane.toml -j 4`` in the repository's working tree
(lock folder beside it), while the top's ECO stage was being written on top of
commit ``1cd397b``; nothing that the lane reads changed in that time. It took
67 minutes beside the top's ECO and sign-off runs. The lane was rebuilt from
placement with its thread count pinned at 4 and came out byte-identical in its
final DEF to the signed-off lane of ``signoff-lane-1.rst``; its final GDS
differs only in the stream's time stamps, so this run judges the GDS that the
top's ``levels`` check reads. A clean clone of commit ``1cd397b`` gave the
same verdict on its own rebuild of the lane (27 passed, the lock not present
there).

Verdict, from the run's last lines::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trsv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures (``build/signoff/trsv_lane/report.json``), equal to those of the
lane's record in ``runs/signoff.csv``:

==============================  ===========================================
figure                          value
==============================  ===========================================
setup, worst (SS, ``func``)     +25.7 ps
hold, worst (FF)                +4.7 ps (+10.7 ps at SS, +7.9 ps at TT)
register skew / port skew       32.5 ps / 17.8 ps
clock slew, worst               38.7 ps against 70
static drop                     0.34% (2.4 mV)
DRC                             0 judged markers; 38,601 in rules that stock
                                blocks break too
mutants                         27 of 30 over all modules, 19 of 20 control
coverage                        98.4% lines, 97.0% branches
power                           97.3 mW on the workload
==============================  ===========================================
