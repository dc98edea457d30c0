Top routing, second round
=========================

The first routed top missed setup by 238.5 ps (``route-top-1.rst``). This
round found the cause in the repair, not in the spine: the top skipped every
repair after the clock tree, so the pass-through hop and the other long spine
nets reached detailed routing with the repeaters that placement had sized on
estimated wires. All runs below used 8 threads and the lane views of the run
named, and were judged at global route before detailed routing was started.

Repair at global route
----------------------

On the first run's global routes, the worst path was the pass-through hop::

    u_passthrough.data_stage2[301]  slack -381.5  buffers 843.2 ps  wire 235.5 ps
                                    522 um, 1,961 ps/mm, best wires 336 ps/mm

The flow's own repair at global route would fix it, but it also buffers every
net into or over a lane for edges sharper than any limit asks:

    [INFO RSZ-9972] Found 26316 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 30599 buffers in 27673 nets.

Setup repair alone (``repair_timing -setup``) on the same routes took the
worst slack from -381.5 to -71.0 ps without that buffering, and every end
left was a port path. The global route hook now runs it with a margin of
10 ps (``GRT_SETUP_MARGIN``), and after detailed routing the router's own
repair on extracted routes (the routed repair hook in ``tools/``) repairs setup,
hold and slew, routes again and keeps a round only if it wins.

==========================================  =========  =========  ===========
run 2 (commit ``b07b4e4``)                  setup WNS  hold WNS   pins over
                                                                  a limit
==========================================  =========  =========  ===========
global route, before repair                 -381.5     --         --
global route, after setup repair            -60.3      --         --
detailed route, extracted                   -4.3       -0.1       1,933
after routed repair, round 1 (kept)         -52.4      +5.5       103
after routed repair, round 2 (kept)         -1.5       +5.5       85
round 3 (undone)                            -17.3      +5.6       83
==========================================  =========  =========  ===========

"Pins over a limit" counts the router's own targets, which are tighter than
the specification's over the lanes. Against the 160 ps and 70 ps limits, the
routed top of run 2 had 54 ``sol_tdata`` ports at up to 653 ps, 12 store-macro
clock buffer inputs at up to 114 ps and the ``hclk`` root at 88 ps. Its setup
WNS in CI's own timing of ``route.odb`` was -1.4 ps at SS, with hold +6.4 ps.

Port paths
----------

The ends that setup repair left at global route were all port paths:

====================================================  ======  ============================
end                                                   slack   cause
====================================================  ======  ============================
``g_lane[0].u_lane/scan_in``                          -60.3   196 um from the north edge
``g_mat_slice[2]...u_gate.u_icg`` (gate enable)       -43.1   gate clock 241 ps early
``u_sol_slice.u_skid_gate.u_icg`` (gate enable)       -19.0   gate clock 262 ps early
``u_sol_slice.u_out_gate.u_icg`` (gate enable)        -5.3    gate clock 243 ps early
====================================================  ======  ============================

The port budgets count from the mean clock arrival at the registers, and a
clock gate's clock arrives about 240 ps before that, so a port that reaches a
gate enable loses a quarter of the cycle. The stream slices now open a queue
entry whenever the queue is ready and mark it valid only on a taken beat, the
skid register opens whenever it is free, and the output register holds its
data through a multiplexer (commit ``f595cf9``). The scan ports of each lane
moved to the die edge beyond that lane (commit ``73ca8da``).

Tried and taken back
--------------------

Short rows at the clock pins in the die margins, for root buffers at the
``clk`` and ``hclk`` pins, drew the port slices out of the spine during
global placement. Behind a hard blockage the end caps failed the placement
check, and behind a soft one the global route's worst area moved to the
south margin (212% of capacity against 132%), with a worst slack of -276 ps
after the tree. The rows were taken out again, and the ``hclk`` slew stays
open.

A buffer at each far output port, placed at the driver's origin, put the
buffers of the ports that the lanes drive inside the lane outlines, and
legalization moved them up to 137 um. The buffers now go to the driver pin.

Pass-through stages
-------------------

With both stages next to their pins, the hop was the worst path of run 4 at
global route (-67.1 ps, 522 um, 665 ps of buffers), while the port paths
kept more than 200 ps. The stages now stand 130 um and 100 um in from the
edges (commits ``654a2f3`` and ``7c1dc7f``).

Runs
----

=====  ========================================  ==============  ===========
run    change                                    stage reached   setup WNS
=====  ========================================  ==============  ===========
2      setup repair at global route, routed      route           -1.5 (flow)
       repair
3      clock root rows, port buffers at driver   global route    -276 (tree)
       origins
4      rows out, port buffers at driver pins,    detailed route  -19.1
       scan trees                                                (extracted,
                                                                 before repair)
5      stages inset                              placement       stopped: the
                                                                 bands were off
                                                                 the site grid
6      bands on the site grid, lane of commit    GDS             +5.5
       ``44db761``
7      a buffer each output port, first stage    detailed route  not reached
       on time
=====  ========================================  ==============  ===========

Run 4 stopped in its routed repair, because the lane's views were rewritten
while it ran (``STA-0164``). Run 7 was stopped after 30 minutes of detailed
routing with 386 to 466 shorts on M7 near the south edge still open after 13
iterations, and its two changes were taken back, so the flow is that of run 6.

CI's route of the same flow at 4 threads stalled the same way (220
violations after 10 iterations), which shows the cause is not in run 7's
changes. In CI's run, 180 of the violations are M7 shorts between
``mat2_tlast`` and ``mat2_tready``. Both pins (x = 153.808 and 153.936 um)
lie under the VSS M7 strap centred at x = 153.9 um, which runs the full die
height, so both nets leave their pins sideways and meet on the track at
x = 151.0 um. Run 6 routed clean only because its pins happened to miss the
straps. The pin hook now keeps each M7 strap's interval free on the north and
south edges (commit ``a3c148b``).

Run 8, the flow of that commit at 12 threads, routed to 0 violations after
its seventh iteration with no short on the stream pins, and read +4.0 ps of
setup and -18.7 ps of hold on the extracted routes before the routed repair.
The run was still in that repair when the session ended, so its final
figures are not on record.

Run 6, the routed top
---------------------

From ``6_final_timing.rpt`` of run 6 (flow of commit ``7c1dc7f``, lane of
commit ``44db761``)::

    setup slow: worst 5.51 ps, total 0.00 ps
    hold slow: worst 5.34 ps, total 0.00 ps
    setup fast: worst 152.84 ps, total 0.00 ps
    hold fast: worst 5.31 ps, total 0.00 ps
    max slew slack: -1634.81 ps
    registers of clk at slow: 10367, latency 496.9 to 619.7 ps, mean 593.8 ps, skew 122.7 ps
    registers of clk at fast: 10367, latency 264.7 to 328.9 ps, mean 314.9 ps, skew 64.3 ps

==================================  ===================  =================
figure                              run 1 (first route)  run 6
==================================  ===================  =================
setup WNS / TNS at SS               -238.5 / -31,434 ps  +5.5 / 0 ps
hold WNS at FF / SS                 -0.14 / +2.25 ps     +5.3 / +5.3 ps
register skew at SS / FF            108.6 / 51.7 ps      122.7 / 64.3 ps
router violations                   0                    0
global route, die over capacity     7.1%                 3.3%
==================================  ===================  =================

The slew miss is the 54 reserved bits of ``sol_tdata``, which synthesis ties
to one constant net. The port buffer of that net drives all 54 ports along the
south edge (1.8 ns). The skew runs from the first pass-through stage, which
the port lead clocks 40 ps early, to the crossbar's bank data registers. Both
changes that would have mended these were in run 7, which did not route.

Not checked in this record: the sign-off command on the top, whose run is in
``signoff-top-1.rst``.
