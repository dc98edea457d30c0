Top routing, third series
=========================

These runs took the top from the misses of its first sign-off run
(``signoff-top-1.rst``) to a layout that meets setup, hold and skew with every
port behind a buffer or a register. Each ran at 8 threads on the lane views of
commit ``44db761``, which a rebuild of the lane from clean synthesis with the
flow of commit ``efb6b2c`` reproduced exactly (same DEF at placement, tree,
route and final).

Causes and fixes
----------------

The slew misses of the first sign-off had three causes. The 54 reserved bits
of ``sol_tdata`` share one constant net, and the buffer that the port hook put
on it drove all 54 ports along the south edge (2.1 ns). The lanes'
``test_mode`` pins hung on one leaf buffer across the die (0.69 ns), because
the tree builder put loads that could not share a leaf into one group. Inputs
that drive a gate had no buffer between the die edge and the logic.

The register skew of 122.7 ps came from the first pass-through stage, whose
leaf cluster the port lead had moved to a tap far earlier than the 40 ps
asked for. The static drop of 3.01% sat at the store macros. The drop analysis
of the first sign-off, run again with the resistance of M8 and M9 scaled to
stand for more straps, read 2.09% for twice the straps, 1.70% for three times
and 1.48% for four, so the M8 and M9 pitch went from 21.6 to 7.2 um.

=====  ==============================================  ===============  ==============
run    change                                          stage reached    result
=====  ==============================================  ===============  ==============
9      a tie cell per constant port, a buffer beside   detailed route   stopped: -52 ps
       the logic of each input that drives a gate,     (stopped)        at global route
       every lone port buffer frozen, test leaves in                    on 95 port paths
       pairs, port lead 30 ps, M8 and M9 at 7.2 um
10     buffer removal barred in place of frozen        clock tree       stopped: -134.6
       buffers                                         (stopped)        ps on scan_in
11     port nets that feed buffers alone frozen, so    GDS              see below
       that repair may size those buffers
12     ties level with their pins, BUFx12f leaves at   GDS              see below
       block pins, trunk span 90 um, five routed
       repair rounds with a 15% slew margin
=====  ==============================================  ===============  ==============

Run 9 froze every buffer that alone stood between a port and its logic.
Repair could then not size them, and 95 port paths stayed up to 52 ps short
at global route. Run 10 barred buffer removal in the whole top instead, and
the ``scan_in`` paths were 134.6 ps short after the tree, behind hold buffers
that setup repair could no longer take out. Run 11 freezes only the port nets
that feed buffers alone, which leaves their buffers free to be sized.

Run 11
------

From the logs of run 11 (flow of commit ``3053ad6``)::

    placement: wns 0.00, utilization 40.8%
    tree: worst slack max 3.75, min 10.00, 1834 hold buffers
    global route: 35252 tracks over the adjusted capacity, 3.4% of the die above 100%
    global route repair: -480.9 ps to -58.0 ps, 12,440 buffers
    detailed route: 0 violations
    Routed: setup slack 11.652, total 0.000, hold slack 0.309
    Round 3 kept: setup slack 7.210, total 0.000, hold slack 5.243

From its ``6_final_timing.rpt``::

    setup slow: worst 6.95 ps, total 0.00 ps
    hold slow: worst 5.76 ps, total 0.00 ps
    setup fast: worst 170.96 ps, total 0.00 ps
    hold fast: worst 5.39 ps, total 0.00 ps
    registers of clk at slow: 10367, latency 568.5 to 624.1 ps, mean 603.5 ps, skew 55.6 ps
    registers of clk at fast: 10367, latency 302.1 to 337.1 ps, mean 322.7 ps, skew 35.0 ps

==================================  ===================  =================
figure                              run 6                run 11
==================================  ===================  =================
setup WNS at SS                     +5.5 ps              +6.95 ps
hold WNS at FF / SS                 +5.3 / +5.3 ps       +5.39 / +5.76 ps
register skew at SS / FF            122.7 / 64.3 ps      55.6 / 35.0 ps
router violations                   0                    0
==================================  ===================  =================

``signoff run --only slack,electrical,ir`` on run 11 passed every slack item
(42 of 42) and the port buffer item, and still found 78 pins over 160 ps at
SS (15 at FF)::

    fail slew/func/SS: 78 pins over; worst sol_tdata[232] 0.3478 ns (at most 0.16)

Fourteen of them are reserved ``sol_tdata`` bits. The routed repair had put
buffers behind the port ties, which all stood at the old tie's spot, so each
drove a wire along the die edge. Most of the rest are inputs of repair buffers
at 160 to 240 ps, which the routed repair's three rounds left, and the four
lanes' ``scan_en`` pins (up to 131 ps against the view's 115 ps) and
``test_mode`` pins (121 ps against 92.5 ps). A lane's ``scan_en`` pin carries
17.8 fF, more than a BUFx4f leaf drives within that limit. Run 12 carries the
fixes of all three.

Flat timing of run 11 (``make flat-timing``) passes setup (+0.4 ps at SS),
the paths across the lane pins and the register skew (57.5 ps at SS over
65,027 registers). It fails two items:

* ``spef_reads``: 181 warnings on the top's SPEF. The shared tie net kept
  ``sol_tdata[255]`` under the name ``sol_tdata[202]``, which the netlist
  writer renamed and the SPEF writer did not. Run 12 takes that net out.
* ``hold_slack``: -15.1 ps at SS and -4.9 ps at FF, on 81 input paths from
  ``mat*_tdata`` to the stream slice queues. Flat timing counts the port
  budgets from the register nearest the mean clock arrival over both
  levels, which lies earlier than the top's own, and the port lead is now
  10 ps smaller. The top's own timing, which the sign-off command shares,
  meets hold there by 5.4 ps.

Run 12
------

Run 12 (flow of commit ``dd56682``) ran in a worktree with its own build
folder, beside the sign-off checks of run 11. From its logs::

    tree: worst slack max 3.25, min 10.00
    global route: 35167 tracks over the adjusted capacity, 3.5% of the die above 100%
    global route repair: -471.6 ps to -41.1 ps
    detailed route: 0 violations
    Routed: setup slack 2.828, total 0.000, hold slack -10.136, pins at or over limits 2244
    Round 5 kept: setup slack 7.296, total 0.000, hold slack 5.109, pins at or over limits 1278

The log names no round 4, and round 6 was undone. From its
``6_final_timing.rpt``::

    setup slow: worst 6.71 ps, total 0.00 ps
    hold slow: worst 5.79 ps, total 0.00 ps
    setup fast: worst 174.56 ps, total 0.00 ps
    hold fast: worst 5.20 ps, total 0.00 ps
    registers of clk at slow: 10367, latency 527.6 to 622.7 ps, mean 598.7 ps, skew 95.1 ps
    registers of clk at fast: 10367, latency 280.2 to 338.4 ps, mean 318.1 ps, skew 58.2 ps

``make check-targets TARGET_LEVELS=neap_trsv`` and ``make check-floorplan
CHECK_LEVELS=neap_trsv`` on run 12 passed 4 of 4 and 20 of 20::

    PASS slvt_share: 7265 of 56676 cells SLVT, 12.82% against 28.0%
    PASS hold_area: 2535 hold cells, 163.4 um2, 1.86% of cell area against 7.0%
    PASS pass_stage_one: 552 paths, longest 199.8 ps from pin to register against 320 ps, worst slack 6.8 ps
    PASS pass_stage_two: 552 paths, longest 195.7 ps from register to pin against 240 ps, worst slack 75.9 ps

==================================  =================  =================
figure                              run 11             run 12
==================================  =================  =================
setup WNS at SS                     +6.95 ps           +6.71 ps
hold WNS at FF / SS                 +5.39 / +5.76 ps   +5.20 / +5.79 ps
register skew at SS / FF            55.6 / 35.0 ps     95.1 / 58.2 ps
pins over 160 ps at SS (sign-off)   78                 25
router violations                   0                  0
==================================  =================  =================

The skew of run 12 is larger than that of run 11, from the first entry flag
of a stream slice (527.6 ps) to that slice's data registers, and still inside
the 120 ps limit. The sign-off run on run 12 is in ``signoff-top-2.rst``, and
its flat timing in ``flat-timing-2.rst``. The top's timing views of run 12
(``make views-top``) were written one corner a session, and its LEF beside
them.
