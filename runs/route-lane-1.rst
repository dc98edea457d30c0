Lane routing
============

The lane was routed from the placed database through global routing with
repair, antenna repair, detailed routing, fill and the final report. The
routed timing below is the final report's, on the extracted parasitics read
once for each corner.

First route
-----------

The first detailed route ended with one violation that eleven rounds did not
remove::

    Violations left: 1 Metal Spacing on M4.
      1 at ( 143.32 21.60 ) - ( 143.34 21.65 ): pins or wires hemmed in by obstructions or supply wires

The marker names net ``_014242_``, which is ``rd_out[0]`` of diagonal ring 2,
and the obstruction of ring 1. Ring 2 was stacked right on ring 1, and its
lowest pin lies 48 nm above its edge, so the wire into it had no legal place
beside the obstruction below. The floorplan now leaves 0.192 um (four M4
tracks) between the two (``MACRO_STACK_GAP``), and the floorplan check takes a
stack with that gap as one pin channel. The next route was clean after six
rounds, and so was every later one.

Final run
---------

The final run used the clock tree of *Lane clock tree and SRAM clock lead*,
the HB delay cells for hold, and the abstract with pin windows. Global routing
left 41 gcell edges over the derated capacity (M2 at 50%, M3 at 30%, M4 to M6
at 20%) by 43 tracks, all with free tracks, and no edge short of real tracks.
The tightest spot lies over value macro 4, at 107% of what detailed routing
can fill. ASAP7 has no antenna rules, so antenna repair found nothing.

The first route had no timing report of its own, since the report hook came
later. Its clock tree gave each macro a single buffer.

===============================  ==============  ============
Figure                           first route     final run
===============================  ==============  ============
router violations                1               0
setup WNS at SS                  not reported    +27.1 ps
setup TNS at SS                  not reported    0
hold WNS at FF                   not reported    +8.1 ps
hold WNS at SS                   not reported    +20.3 ps
worst clock slew                 not reported    57.0 ps
register latency at SS           not reported    356.8 to 388.1 ps
register skew at SS / FF         not reported    31.3 / 16.4 ps
hold cells (tree, global route)  3,380 / 1,715   2,639 / 1,935
signal wire                      433,677 um      416,173 um
instances without fill           not counted     68,935
===============================  ==============  ============

From ``6_final_timing.rpt``::

    setup slow: worst 27.06 ps, total 0.00 ps
    hold fast: worst 8.09 ps, total 0.00 ps
    registers of clk at slow: 13665, latency 356.8 to 388.1 ps, mean 372.5 ps, skew 31.3 ps
    u_fma_array.g_row[3].u_row.u_reduce.total_2[27]$_DFF_P_/D ...

The worst setup paths are still the FMA rows' reduce adders and the
multiplier's row sums, as at placement. The register skew is the spread of each
register's clock arrival midway between early and late, macros left out.

The routed database is ``build/trsv_lane/final.odb`` (DEF beside it), the GDS
``build/trsv_lane/final.gds``, and the views ``build/trsv_lane/abstract/``
(``trsv_lane.lef`` and ``trsv_lane_slow.lib``, ``_typical.lib`` and
``_fast.lib``). The whole flow from the floorplan to the views took about five
minutes on six threads, two of them in the clock tree hook.

Not checked here: the sign-off command's own checks (the lead runs them),
static IR drop with the workload's power, and the SRAM lead after extraction.
Timing rests on the typical-only SRAM views and is an estimate.
