First top placement
===================

The top went through floorplan and placement at full size on its first netlist
(30,544 cells, 12 store macros, four lanes, 10,531 flops), with the lane
abstract written from the placed lane (estimate: the lane has ideal clocks).

Run 1 missed by 38.95 ps with 2,707 ps of TNS, all on paths from ``hclk``
registers to ``clk`` registers that were timed as ordinary paths::

    Startpoint: u_command_crossing.held_payload[3]$_DFFE_PP_ (... clocked by hclk)
    Endpoint: u_command_crossing.command[3]$_DFFE_PP_ (... clocked by clk)
                                    -38.95   slack (VIOLATED)

The constraints bound these crossings with ``set_max_delay`` between the
register sets of the two clocks. The scan replacement destroys each flop and
builds its scan flop under the same name, and the exceptions that named the
old flops went with them, as the router warned. Every later stage reads
the constraints written after the floorplan, so the crossings lost their
bounds for good. The replacement hook now reads the stage's constraints again
once the flops are replaced.

Run 2 then missed by 48.54 ps with 255 ps of TNS, on ``scan_in`` into the
lanes and on ``scan_out``::

    g_lane[0].u_lane/scan_in[6] (trsv_lane)  641.18  689.72  -48.54 (VIOLATED)
    scan_out[15] (output)                 420.00  465.97  -45.97 (VIOLATED)

The lane view asked for ``scan_in`` 259 ps before the clock, because the first
flop of the chain lay far inside the lane. With the chains folded towards the
ports (second lane run) the lane view asks much less, and run 3 met.

Run 3 met timing, but the global route found 7% of the die asking for more
than detailed routing can fill, up to 317% of the capacity near (169.9, 2.3)
on the south edge, with 9,400 gcell edges short of free tracks.

The flow had put a buffer on every port, and with rows in the 2.16 margin
under the lanes, 1,554 stream buffers landed in that margin under the M7 pins.
The top now buffers no port (every port path ends on a register in the spine)
and keeps rows in the spine only. Run 4 met timing, and the global route has
no gcell edge short of free tracks.

=================  ==========  ==========  ==========  ==========
Figure             run 1       run 2       run 3       run 4
=================  ==========  ==========  ==========  ==========
worst slack (ps)   -38.95      -48.54      +7.45       +30.73
TNS (ps)           -2,707      -255        0           0
edges short        --          --          9,400       0
peak demand        --          --          317%        145%
=================  ==========  ==========  ==========  ==========

In run 4 the pass-through paths have room: ``mrb_in_*`` to stage one +327 ps,
stage one to stage two +78 ps over about 510 um, stage two to ``mrb_out_*``
+212 ps. The worst endpoints are ``scan_out`` ports and ``scan_in`` of the
lanes (+31 to +45 ps) and ``u_dispatcher.u_scoreboard.parked_q`` (+50 ps).
The remaining demand peak of 145% lies at (259.9, 96.9), where the ports of
``u_lane0`` meet the spine next to the lane channel.

A last rerun with the scripts as committed, on a lane view written again from the
rerun lane, gave +29.38 ps and no TNS.

The top placement holds 26,304 buffers next to 10,520 scan flops, mostly on
the crossbar wires and the bus. That figure is high and is a point for the
clock tree and routing runs.

The picture ``doc/images/neap_trsv.png`` shows the four lanes, the store
macro rows at the two ends of the spine, the crossbar logic in the middle and
the fixed pass-through registers at the east and west edges.

Not checked in these runs: hold, the fast corner, the clock tree and detailed
routing. Timing rests on the placed lane's abstract and the typical-only SRAM
views, and is an estimate.
