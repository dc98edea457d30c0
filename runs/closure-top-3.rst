Closure, third series: the ECO trim (run 23)
=============================================

Run 23 added a last step to the top's post-route ECO, the trim, and tried it
twelve times on the ECO output of run 20. Each try ran the ECO script with its
routed repair left out, on the saved ECO database of run 20 (the build of
commit ``3005883``, byte for byte that of CI and of the clean ``make signoff``
in ``signoff-clean-1.rst``), so that only the trim changed the layout. The
code was on branch ``eco-trim`` (commits ``738aaf2`` to ``6fa6988``), which
was never merged and is not in this repository, so the trim cannot be rebuilt
from it. The signed-off layouts never held it.

What the routed layout showed
-----------------------------

* The ECO read its constraints before extracting the routes, so the port
  budgets counted from a register chosen on the estimated tree. Read again on
  the extracted routes, setup fell from -29.3 to -34.8 ps, next to
  sign-off's -33.7 ps.
* The late inputs of the memory return bus carry hold buffers from global
  route that the routed timing no longer needs. Sign-off read 46 to 76 ps of
  hold slack at FF on every path that missed setup::

      u_passthrough.data_stage1[257]/D   setup -33.7 ps (SS)   hold +75.9 ps (FF)
      u_passthrough.data_stage1[177]/D   setup -31.5 ps (SS)   hold +68.6 ps (FF)

* Slew: the long hops between the pass-through stages are driven by BUFx2
  repeaters, one chain of seven repeaters zigzags along the spine's bottom
  row (x = 490, 444, 489, 304, 364, 318 um), and the ``scan_en`` port band
  buffer had become an ``HB1xp67`` driving 111 um over a lane (405 ps). The
  ECO missed that net, because ``func`` holds ``scan_en`` constant and the
  timer then reports no slew on it.

Tries
-----

===  ================================================  ===========  ===================================
try  changes                                           nets routed  result
===  ================================================  ===========  ===================================
1    drivers sized up, hold buffers off paths under    64           clean; sign-off setup -22.9 ps (89
     5 ps (50 cells, port band cells among them)                    ends), 4 pins over 160 ps
2    as 1, slew read free of case analysis, chains     387          2 shorts on M4 at x = 394.2 um
     laid out again, hold buffers off paths under
     15 ps (256 removed, 57 smaller), port cells kept
3    as 2, with the gaps between the M5 supply pairs   387          6 shorts, same place
     blocked for signal wires
4    as 3, early clock leaves slowed, SLVT swaps       --           stopped: the moved chains kept their
     after the chains                                               old parasitics and read -1,176 ps
5    SLVT swaps first (807), then hold buffers (7),    1,264        6 shorts, same place; the swapped
     clock leaves (9), sizing and chains                            cells were routed again by mistake
6    as 5, swapped cells kept in place and wires,      69           11 shorts, same place
     gaps no longer blocked
7    as 6, routes allowed off the tracks               69           7 shorts, same place
8    as 7, nothing that routes again within 12 um      --           hold -7.6 ps from registers swapped
     below a pin channel, registers swapped too                     to SLVT (their clock-to-output)
9    as 8 without register swaps, hold buffers and     41           3 shorts, same place
     clock leaves
10   as 9, 25 um below a pin channel                   25           clean
11   as 10, with hold buffers off the paths still      30           clean
     under 5 ps, below a pin channel too (7 cells, 2
     of them on the last late end)
12   as 11, drivers sized below a pin channel too      42           3 shorts, same place
===  ================================================  ===========  ===================================

Every short lay between x = 394.15 and 394.48 um and y = 122 and 131 um, on
M4, under the core grid's M5 supply pair at x = 394.2 um. The first-stage
band of the pass-through (x = 382.6 to 404.2 um) lies right below the mouth of
the first east pin channel of the store macros (x = 396.6 to 406.6 um), the
place where global route reads the most overflow of the die. Routing nets
there again moved the wires around them, and the router closed none of those
routes, with or without the off-track option, a seed per retry, or the gaps
between the M5 supply pairs blocked.

Sign-off of tries 10 and 11
---------------------------

``signoff run signoff/neap_trsv.toml --only slack,electrical`` on the DEF of
each try, with the GDS of run 20 in its folder since the configuration names
one. Try 10::

    fail setup/func/SS: -0.01943 ns (at least 0), mrb_in_data[177] to u_passthrough.data_stage1[177]$_DFF_P_/D; 1 of 23726 endpoints miss, by 0.01943 ns in all
    fail slew/func/SS: 10 pins over; worst load_slew123398/A 0.3305 ns (at most 0.16), load_slew123397/Y 0.2815 ns (at most 0.16)

Try 11, which also took off the two hold buffers of that end (49 and 58 ps of
hold slack at their outputs, both already SLVT)::

    fail pending/setup/*: nothing fails under the pending row neap_trsv:slack:setup/*: remove the row
    fail slew/func/SS: 10 pins over; worst load_slew123398/A 0.3304 ns (at most 0.16), load_slew123397/Y 0.2814 ns (at most 0.16)
    figures: period_ns=0.9 setup_slack_ns=0.008901 hold_slack_ns=0.004597

=============================  ================  ===============  ===============
figure                         run 20            try 10           try 11
=============================  ================  ===============  ===============
setup at SS                    -33.7 ps          -19.4 ps         +8.9 ps
ends that miss setup           133               1                0
hold                           +4.0 ps           +3.9 ps          +4.6 ps
pins over 160 ps at SS         21                10               10
SLVT cells                     19.1 %            20.4 %           20.4 %
=============================  ================  ===============  ===============

The ten slew pins are the hops out of the first stage, whose drivers lie
below the pin channel, and sizing them there (try 12) did not route. Port skew
and clock-net slew were not touched, since the clock leaves of the first stage
lie there too.

Outcome
-------

With try 11 the top meets setup at SS, and what is left of slew and port skew
lies below the pin channel's mouth, which no ECO routes again beyond a few
nets. The cause is the floorplan: the first stage sits below the channel. The
band cannot simply move west, because the floorplan check holds every
first-stage register within 200 um of its pin, and a band whose east side is
at x = 370 um puts the farthest one 212 um away. A pass-through plan that keeps
the stage out of the channel mouth needs the design review that a floorplan
change asks for, and was not made.

The trim, with the settings of try 11, was on branch ``eco-trim`` alone, and
its commits are not in this repository. No layout built with it has had the
whole sign-off runs of both revisions.

A whole A0 run of the top on the branch (its ECO stage rebuilt from the routed
database of run 20, in a worktree that borrowed the lane's build and sign-off
folders) ended::

    OPEN  electrical   7 of 13 items passed: slew/func/SS 10 pins over; worst load_slew123398/A 0.3304 ns
    OPEN  clocks       15 of 16 items passed: port_skew/func/SS/clk 0.045357 ns (at most 0.045)
    FAIL  levels       fail trsv_lane: no run of its own has judged this GDS
    FAIL  record       fail power_mw: 126.84, recorded as 518.22; fail setup_slack_ns: 0.009154, recorded as -0.033738
    SIGNOFF FAIL neap_trsv (not signed off): 24 passed; failed: levels, record; open: placement, clocks, electrical

``slack`` passed (+9.2 ps). ``levels`` failed because the borrowed lane
sign-off folder had not judged that GDS file, which also left the lanes out of
the power figure, and ``record`` on the figures that changed. The B0 ECO on
that layout added 234 cells and resized 209 with no router violation, and its
own extraction read setup at -124.2 ps; its sign-off run did not finish, so
whether B0 keeps setup on the trimmed top is not known.
