Top routing
===========

The top was routed with the four lanes as the routed lane's abstract, through
global routing, detailed routing, fill and the GDS merge with the lane's GDS.
It routes clean, but misses setup by 238.5 ps and the slew limit on 241 pins,
so it is a first routed layout for diagnosis and for the B0 estimate, not a
candidate for sign-off.

Lane pin access
---------------

The first global route stopped before it began::

    [ERROR DRT-0073] No access point for g_lane\[0\].u_lane/mat_tready (trsv_lane). 2832 pins have none

The abstract of the routed lane fills each of M1 to M6 with one obstruction,
which covered all 708 signal pins on M5. The view hook now opens a window
around each pin. With windows one M4 track (48 nm) wider than the pin, 94
pins in each lane still had none: every one was the last of a group, beside
a gap. With 72 nm the router found access to all of them. A copy of the top's
DEF with each LEF variant gave the count in a second, against five minutes for
a floorplan run.

Congestion
----------

With the lanes reachable, global routing showed where the top is short of
room. Over the lanes only M7 is free, and M7 runs north to south, so every
east-west wire of the top runs in the 75.6 um of spine. The first full
global route used the horizontal layers at 64% (M2), 64% (M4) and 70% (M6)
over the whole die, and the overflow gathered in the middle of the spine,
between x = 200 and 340 um, where the four lanes' port stretches, the stream
slices and the crossbar meet the bus and the wires to the store banks at the
ends::

    [INFO GRT-9011] Tightest area (258.8, 93.5) (261.1, 95.8) um: 138% of what detailed routing can fill; 5.5% of the die is above 100%.

Every gcell edge over the derated capacity still had free tracks, and
detailed routing converged each time it ran (17,510 violations after the
first round, none after the sixth).

Fixes tried
-----------

Each change was judged at global route, on the slow corner's worst slack of
the global route estimate after the flow's repair, unless noted.

=========================================  =========  ==============  ==============
Run                                        WNS (ps)   edges over      hold cells
=========================================  =========  ==============  ==============
pin windows, stock repair                  -234       35,525          14,347
pass-through nets held to M4 to M7         -137       50,038          not counted
HB delay cells, port clusters 40 ps early  -214       63,967          8,990
no repair at global route                  -395       51,445          3,006
=========================================  =========  ==============  ==============

"Edges over" counts gcell edges over the derated capacity. The last run was
timed on the global routes without repair, so its figure is the one that
routing starts from.

The pass-through hop of about 520 um between its stages is the worst path in
every run. Its nets now stay on M4 to M7 (``set_net_routing``, in the tool
binding's hook), which took it from -326 to -137 ps with repair. The price is
more demand on M4 and M6.

Repair at global route buffered every net over a block for sharper edges,
which no limit of the project asks for::

    [INFO RSZ-9972] Found 21479 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 23618 buffers in 22063 nets.

One bus bit then ran through 33 buffers between the stages, and the overflow
grew by a quarter. The top now skips repair at global route
(``SKIP_INCREMENTAL_REPAIR``). That leaves the setup and slew that routing
adds unrepaired, which is the main miss below. A repair after detailed
routing that adds no such buffers has not been tried.

Buffers
-------

The placed top holds 25,946 buffers and inverters against 27,345 other
cells. Traced back to their first driver that is not a buffer, they sit on:

=================================  ========
driven from                        buffers
=================================  ========
pass-through stages                5,484
crossbar                           5,091
store macro outputs                2,341
dispatcher                         1,758
store wrappers                     1,567
solution slice                     803
lane outputs                       406
=================================  ========

Nearly all are repeaters on long wires, and 17,212 come from timing repair.
Between the stages each bus bit gets about ten, one every 50 um. The store
read registers stand next to the crossbar rather than at their macros, so
each read bit crosses about 150 um before its register. An estimate that
priced signal wires on M4 and M5 in place of the platform's average gave
more buffers (31,669) and a placed miss of 50 ps, and was dropped. The
23,618 buffers of the global route repair above were the one large share
that no limit needs, and they are gone.

Routed result
-------------

From ``6_final_timing.rpt``::

    setup slow: worst -238.51 ps, total -31433.68 ps
    hold fast: worst -0.14 ps, total -0.14 ps
    registers of clk at slow: 10354, latency 475.5 to 584.2 ps, mean 567.5 ps, skew 108.6 ps
    sol_tdata[255]                        160.00 2446.13 -2286.13 (VIOLATED)

==================================  ============================
Figure                              routed top
==================================  ============================
router violations                   0
setup WNS / TNS at SS               -238.5 ps / -31,434 ps
hold WNS at FF / SS                 -0.14 ps / +2.25 ps
register latency at SS              475.5 to 584.2 ps
register skew at SS / FF            108.6 / 51.7 ps
store macro lead at FF              40.1 to 61.6 ps
pins over a slew limit              302 (241 signal pins at 160 ps or more)
hold cells                          2,769, 2.5% of cell area
instances without fill              62,156
signal wire                         1,477,547 um
signal layers                       M1 to M7, none on M8 or M9
static drop in the final report     0.64% (VSS), 0.63% (VDD)
==================================  ============================

The register skew includes the 40 ps that the port clusters are moved on
purpose. The slew misses are the ``sol_tdata`` outputs (2.4 ns, driven over
the lanes to the south edge unbuffered), a few crossbar and store nets, and
the input pins of two store pin buffers behind feed wires of 200 um. The
drop figure is the flow's own, with all straps fed; the sign-off figure needs
the real bump positions.

Detailed routing ran with the setup miss known from global route, to get a
first routed layout and the B0 histogram; it should not have been needed to
learn that the spine has to change.

The routed database is ``build/neap_trsv/final.odb`` (DEF beside it) and the
GDS, with the lanes' GDS merged, ``build/neap_trsv/final.gds``. Floorplan to
routed database took about 17 minutes on four threads (seven in the clock
tree hook and seven in detailed routing), and the final report and GDS two.

Next
----

The spine has too few east-west tracks for its wires. A taller spine, the
bus stages spaced along the hop, the store read registers at their macros
and a repair after routing are the candidates, in that order, each to be
judged at global route.

Not checked: flat timing with the routed lanes, the sign-off command's
checks, and the IR drop against real supply points. Timing rests on the
lane views and the typical-only SRAM views and is an estimate.
