Floorplan
=========

NEAP-TRSV is laid out in two levels. The lane partition ``trsv_lane`` is
placed and routed once, and its abstract is placed four times in the top,
``neap_trsv``, in a 2x2 arrangement around a horizontal spine that holds the
solution store, the crossbar, the dispatcher, the stream slices, the registers
and the pass-through bus. This guide shows how the outline, the macro rows, the
pins, the power grid and the placement rules follow from the data flow, and how
you rebuild and check them. All sizes are in micrometres and all timing is at
the slow corner (SS, 0.63 V, 100 C).

Building the layout
-------------------

Each level runs the OpenROAD flow scripts with the project's hooks in
``flow/scripts`` and the settings in ``flow/trsv_lane/config.mk`` and
``flow/neap_trsv/config.mk``. The netlists come from synthesis in
``build/trsv_lane/synth`` and ``build/neap_trsv/synth``.

==========================  ==============================================
Target                      Result
==========================  ==============================================
``make floorplan-lane``     ``build/trsv_lane/floorplan.odb`` and ``.def``
``make place-lane``         ``build/trsv_lane/place.odb`` and ``.def``
``make cts-lane``           ``build/trsv_lane/cts.odb`` and ``.def``
``make grt-lane``           ``build/trsv_lane/grt.odb`` and ``.def``
``make route-lane``         ``build/trsv_lane/route.odb`` and ``.def``
``make eco-lane``           ``build/trsv_lane/eco.odb`` and ``.def``
``make gds-lane``           ``build/trsv_lane/final.gds``
``make abstract-lane``      ``build/trsv_lane/abstract/`` (LEF, Liberty)
``make b0-estimate``        the B0 estimate of both routed levels
``make report-place-lane``  slow-corner timing and global-route congestion
``make check-floorplan``    the floorplan and scan check, both levels
``make picture``            ``doc/images/trsv_lane.png`` and ``neap_trsv.png``
``make outline``            the outline derived from the lane netlist
==========================  ==============================================

The same targets exist for the top with ``-top`` in place of ``-lane``. The
top reads the lane abstract, so ``make abstract-lane`` comes first. While the
lane is not yet routed, ``make abstract-lane LANE_ABSTRACT_FROM=3_place``
writes the views from the placed lane. They are estimates, because the lane
then has ideal clocks.

Every stage keeps a key file in ``build/LEVEL/keys`` that holds the checksum of
its inputs (netlist, constraints, settings and the hooks that the stage runs).
A stage runs again when its key changes or when the stage before it was
rebuilt, so an edit restarts the flow at the first stage that reads it.

Global routing (``grt-``) is a stage of its own, so that you can judge
overflow and timing there before detailed routing starts. ``make gds-lane``
ends with a report of the routed timing at each corner, on the extracted
parasitics read once for each corner, in
``build/LEVEL/flow/reports/asap7/LEVEL/base/6_final_timing.rpt``.

The timing views of a block are written one corner per session (slow,
typical and fast), from constraints without ``set_driving_cell``, because the
timing model otherwise counts the port driver into every arc. The abstract
LEF fills each routed layer of the lane with one obstruction, and the hook
then opens a window 72 nm wider than each signal pin on every side, so that
the top's router can reach the pins.

Lane outline
------------

The lane is sized from its synthesized netlist at a starting utilization of
62%, which counts standard cells and macros over the core area at the
floorplan. Every flop is counted at the size of its scan flop, because the
flops are replaced before placement and the scan flop is 25% wider. The lane
core equals its die, so the macros can sit flush on the die edge with their
M4 pins on the routing tracks.

===================================  ============
Lane netlist, first synthesis        value
===================================  ============
cells (11 macros)                    51,693
flops, all replaced by ``SDFH``      13,682
clock gates                          188
standard cell area after scan swap   9,054.0 um2
macro area                           5,999.1 um2
core area at 62%                     24,279 um2
===================================  ============

The lane height is chosen so that the die comes out twice as wide as tall.
With lane width ``W``, height ``H``, spine height ``S`` = 75.6, channel
``C`` = 10.152 and lane offset ``o`` = 2.16 from the die edge, the die is
``2W + C + 2o`` wide and ``2H + S + 2o`` tall. Setting the width to twice the
height, with ``W = A / H``, gives ``2H^2 + (S + o - C/2) H - A = 0``, so
``H`` = 93.5 for ``A`` = 24,279. ``H`` is rounded to whole rows (0.27) and
``W`` to the grid that keeps the lane pins on the top's M5 tracks in every
orientation (``W = 0.432 k + 0.216``).

=============  ==================  ========================
Outline        size                note
=============  ==================  ========================
lane           259.848 x 93.420    346 rows, 62.0% at floorplan
top die        534.168 x 266.760   aspect 2.00
=============  ==================  ========================

``make outline`` repeats this derivation on a new lane netlist. When the
lane netlist changes, the printed outline goes into ``LANE_WIDTH``,
``LANE_HEIGHT`` and the top ``DIE_AREA``.

Lane macro row
--------------

The eleven macros form one row along the lane's outer edge (south in the R0
view). Every macro has all of its pins on one edge on M4: the west edge in R0
and the east edge in MY. The macros therefore go in mirrored pairs, MY on the
left and R0 on the right, with their pins facing a shared channel of 10.08.
A 256x64 has 139 signal pins on its pin edge, so a channel takes 278 pins. It
offers 280 M3 and 210 M5 vertical tracks, and M5 also runs over the macros,
which block M1 to M4 only. The platform's separate 10 um halos would have made
the row about 277 wide. Shared channels bring it to 200.88.

Macro ``k`` of the value buffer holds elements ``2k`` and ``2k+1`` of half 0,
and macro ``k+3`` the same elements of half 1. Each pair ``(k, k+3)`` shares a
channel above FMA rows ``2k`` and ``2k+1``, so each row's 32-bit slice of the
value bus stays short. The three diagonal-ring macros feed all six rows and sit
in the middle of the lane: ring 0 (MY) faces ring 1 (R0) with ring 2 stacked on
ring 1, all three on one channel. Ring 2 stands 0.192 (four M4 tracks) above
ring 1 (``MACRO_STACK_GAP``). Abutted, the lowest pin of ring 2, 48 nm above
its edge, had no legal M4 access beside the obstruction of ring 1, and the
router left one spacing violation there. The two index macros sit at the east end,
below the ports, next to ingress and the sequencer.

=================  =======================  ======  ==========
Group              macros                   width   x (R0)
=================  =======================  ======  ==========
value pair 0       value 0 MY, value 3 R0   43.52   0.000
value pair 1       value 1 MY, value 4 R0   43.52   58.266
diagonal ring      ring 0 MY, ring 1 and 2  43.52   116.532
value pair 2       value 2 MY, value 5 R0   43.52   174.798
index pair         index 0 MY, index 1 R0   26.80   233.064
=================  =======================  ======  ==========

The groups are spread evenly, the first and the last flush with the lane's ends,
which leaves 14.7 of standard cell rows between neighbouring groups. Rows stay
1.08 away from every macro (the tapcell halo). A soft placement blockage covers
each pin channel, so global placement keeps logic out while timing repair can
still place buffers there. The hook finds the macros by master name and takes
them in name order.

Top outline and spine
---------------------

The lanes are placed 2.16 from the west and east die edges, with a plain
channel of 10.152 between the west and east lanes, within the 12 that the
specification allows. Along the south and north edges a port band of 5.13
(19 rows) comes first, then the 2.16 margin, so the die is 534.168 x 277.020
(147,975 um2) against the 266.760 of the outline at RTL freeze and the
148,000 um2 that the limits allow. The spine lies between the lane rows, from
y = 100.71 to 176.31.

=========  =====  =========================  ======================
Lane       view   lower left                 pins towards
=========  =====  =========================  ======================
u_lane0    R0     2.160, 7.290               north, east end
u_lane1    MY     272.160, 7.290             north, west end
u_lane2    MX     2.160, 176.310             south, east end
u_lane3    R180   272.160, 176.310           south, west end
=========  =====  =========================  ======================

The twelve store macros form a row along the north side of the spine (y =
132.138 to 174.138), banks 0 and 1 in three mirrored pairs at the west end and
banks 2 and 3 at the east end. The middle of the spine, between x = 154 and
380, stays free of macros for the crossbar, the dispatcher and the stream
slices, right at the lanes' port stretches. Below the macro row lies a
macro-free strip from y = 101.79 to 131.06 (29.3 tall).

The strip is sized by tracks. Over a macro only M6 runs east to west, since M4
is blocked and M5 and M7 run north to south. The 552-bit pass-through bus
therefore has to run in the strip, on M4 and M6. A strip of 29.3 has 610 M4
and 457 M6 tracks, 854 after the global router's 20% derating, of which the
bus takes 552 (65%). A cut through an inner bank also crosses the 394 wires of
the outer bank (192 write data, 192 read data, address and enables). These
have the strip's remaining 302 tracks and about 480 M6 tracks over the macros,
after the M6 supply straps.

Rows exist only in the spine and in the two port bands. The margins and the
lane channel carry wires alone. Cells there would crowd the M7 stream wires
where they leave the die edge, as the first top placement showed.

Port bands
----------

The south and north pins lie beyond the lanes, about 95 of wire from the
spine, and no row lies over a lane. Without the bands, an input's only driver
over that wire was the ``BUFx4`` that the constraints put outside the die, an
output's last cell stood in the spine, and the reserved ``sol_tdata`` bits
were driven from ties in the spine. Neither repair nor the B0 ECO, which may
add cells only within 10 of where they are needed, could buffer these wires,
and sign-off found them over the slew limit.

Each band holds the rows from the die edge to the lane's 1.08 halo, the 5.13
of the band and 1.08 of the margin (6.21 tall, 23 rows). At placement every south and north port except ``clk`` and ``hclk``
gets one cell in the band beside its pin:

===================  ===========================================================
Port                 cell in the band
===================  ===========================================================
input                a ``BUFx12f`` that drives the wire over the lane
output               a ``BUFx4f`` that drives the pin, behind the ``BUFx12f``
                     that stands beside the driver in the spine when the driver
                     lies more than 40 away
constant output      its own tie cell
===================  ===========================================================

The short nets between these cells and their pins are kept from repair, and
the band cells form a group in an exclusive region over the bands, so
legalization keeps every other cell (tree, repair and hold buffers among
them) out. Both global placements run with a hard blockage over the bands,
which the placement repair hook takes away when it fences them. The 1,518
band cells (1,180 inputs, 284 outputs and 54 ties) take about 345 um2 of the
bands' 6,634, so the rest stays free for resizing and for the B0 ECO, whose
new cells on port nets join the group. The clock ports ``clk`` and ``hclk``
get a ``BUFx12f`` in the band too, added after the tree (see *Clock tree*).
The lanes' M6 supply pins keep their place against the top's M6 straps, whose offset moves
with the lanes.

Pins
----

=================================  =======  =====================================
Ports                              edge     stretch
=================================  =======  =====================================
``mat0_*``, ``mat2_*``             south    west of the centre, each under its side
``rhs_*``, ``clk``, ``rst_n``      south    centre
``sol_*``, ``mat3_*``, ``mat1_*``  south    east of the centre
``hclk``, ``hresetn``, ``ahb_*``,  north    centre, 120 wide
``irq``, ``test_mode``, scan bits
32 to 39
scan bits 0 to 15                  south    80 to 85 each side of the centre
scan bits 16 to 31                 north    80 to 85 each side of the centre
``mrb_in_*``                       east     mid-height, 40 tall, M4 and M6
``mrb_out_*``                      west     mid-height, 40 tall, M4 and M6
=================================  =======  =====================================

The south and north pins lie beyond the lanes, so they are on M7 and their
wires run north or south on M7 to the spine. Each of them gets a cell in the
port band beside its pin (see *Port bands*). An input that drives a gate also
gets a buffer beside its nearest load, and a port net that feeds buffers alone
is kept from later repair, so that every port meets a buffer or a register.
Far output ports get a buffer beside their driver (see below), and each
constant output bit (the reserved bits of ``sol_tdata``) a tie cell of its
own. The ``mrb_*`` pins sit at the die's mid-height, y = 138.51. The lane has all of its ports on
its north edge in the 100 at its east end, on M5. In the top these stretches
face the spine near the die centre in all four lanes.

Pass-through stages
-------------------

The bus budget gives about 0.32 ns from ``mrb_in_*`` to the first stage, 0.67
ns between the stages and 0.24 ns from the second stage to ``mrb_out_*``. The
stages are placed to match it. The first-stage registers are fixed in a band
21.6 wide whose east side stands 130 in from the east edge, and the second
stage in the same band 100 in from the west edge, both in the rows nearest to
mid-height. Every other slot of a row stays empty for buffers, and odd rows
start one slot further in, so that the registers stand in a checkerboard. In
stacked columns, the D and SI pins on M2 of every row met in one track, where
the router left shorts. The hop
between the stages is then about 290 long. The nets between the stages, and
the repeaters that repair adds on them, are held to M4 to M7, because on the
spine's lower layers the hop missed by 326 ps at global route.

The first layouts fixed both stages next to their pins. The hop then ran 522
in one cycle and missed by 67 ps at global route, while the port paths kept
more than 200 ps. The floorplan check holds each register within 200 of its
pin, and the target check times the port paths against 0.32 and 0.24 ns.
Output ports that lie more than 40 from their drivers, ``mrb_out_*`` among
them, get a BUFx12f beside the driver at placement, sized for the wire to
the pin.

The first-stage band lies below the mouth of the pin channel between the first
two east store macros (x = 396.6 to 406.6), where global route reads its most
overflow. The router closes that place in the full route, but no post-route
change that routed more than a few nets there again closed its route
(``runs/closure-top-3.rst``), so repairs of the first stage's hops and clock
leaves cannot be made by ECO. Keeping the stage out of the channel mouth while
every first-stage register stays within 200 of its pin needs a new pass-through
plan and its design review.

Routing layers
--------------

The lane routes signals on M2 to M6 and carries clocks from M4. The top routes
signals up to M7. M8 and M9 carry power only. The check compares
``MAX_ROUTING_LAYER`` with the top layer of each level's limits.

The top skips the flow's repair at global route. That repair buffers every
net that runs into or over a block for sharper edges, which no limit asks for,
and at the top it added 23,618 buffers on 21,479 nets and a quarter more
overflow. The global route hook repairs setup alone instead, with a margin of
15 ps, and after detailed routing the router's own repair times the extracted
routes, repairs setup, hold and slew, routes again and undoes a round that
loses, in up to twelve rounds with 10 ps of setup and 8 ps of hold margin and
15% of slew margin (``runs/route-top-2.rst``, ``runs/route-top-4.rst``).

Post-route ECO
--------------

The top has an ECO stage between routing and the final stage
(``make eco-top``, ``flow/scripts/eco_route.tcl``). It reads the saved
routed database and times it on its extracted wires with the project's
constraints, so that the port budgets count from the routed tree as in
sign-off. The nets over the slew limit that earlier steps kept from
repair (port nets that feed buffers alone, the test trees) are opened for the
ECO, and the router's routed repair mends slew, then hold to 6 ps and setup
to 5 ps, and routes the changed nets again on the routed wires, in up to
eight rounds; fillers are laid anew. That repair times the functional mode,
whose case analysis leaves the ``scan_en`` and ``test_mode`` trees no slew,
while sign-off judges every net with the test ports free. A second step
(``flow/scripts/eco_test_slew.tcl``) therefore times the result with the test
ports free and sizes up the buffer that drives each net over the limit, to
the smallest buffer that brings the net under 140 ps, legalizes the sized
cells with all others locked, and routes their nets again. The lane's stage is
a copy of its routed database, so its signed-off layout goes on unchanged.

The B0 ECO (``eco/b0_route.tcl``) starts from the final A0 database of each
level. In each round it sizes up the buffer that drives each net over the B0
limit less 12%, leaves to slew repair only the nets that the timer still reads
over on the extracted wires, repairs setup without taking out buffers or
moving cells, then hold, and routes the changed nets again. The clock tree's
cells are locked in place for the whole ECO. At the top, a signal net with a
straight run of 60 um or more on one layer must come 35% under the limit
where it has 50 ps of setup slack: the input port band nets cross a lane on
M7, where no buffer can stand, and sign-off's extraction reads up to 36 ps
more slew on such runs than the ECO's own. Their drivers, the band's
``BUFx12f`` cells among them, may be sized on to ``BUFx16f`` and ``BUFx24``
for it.

Hold in the B0 ECO aims at 3 ps over the 10 ps of uncertainty. At the top, an
end whose data path has a signal net of 60 um of wire or more must hold by
15 ps in the ECO's own timing, and gets a delay cell before its load pin where
its setup slack pays for it: sign-off's extraction read such an end, a
pass-through input behind nets of 62 and 89 um, 10.8 ps under the ECO's timing
(``runs/clock-slew-1.rst``). In the B0 top of run 30 the rule padded 538
ends.

The top's A0 ECO lets its setup repair spend 10% of area for 1% of the
period (``ECO_AREA_PER_PERIOD``), against the router's default of 1.2%: the
top's core is 38.5% full, and at the default price the repair stops short on
long port nets that carry chains of small buffers.

Power grid
----------

The lane grid has M1 and M2 rails on the rows, M5 straps (0.12 wide, 2.16
pitch) and M6 straps (0.288 wide, 5.4 pitch). The M6 straps are the lane's
supply pins. Over each macro a grid of M5 straps at 2.16 joins the macro's
horizontal M4 supply pins to the M6 straps.

The top grid adds M7 (0.544 wide, 3.6 pitch), M8 and M9 (1.6 wide, 7.2
pitch, 1.0 spacing) over the whole die, with the M9 straps as the top's
supply pins. At a 21.6 pitch on M8 and M9 the store macros, which draw their
supply through the spine, saw 3.01% of static drop on VDD. At a 10.8 pitch on
M7 the drop along the lanes' M6 pins between two M7 crossings left 2.30% at a
lane's supply node; at 3.6 it is 1.69% (``runs/route-top-4.rst``). M7 carries
a sixth of the top's routing demand, so the straps' third of its tracks is
spare. Over each lane only the M6-to-M7 vias are made, so the top reaches
the lane pins from M7. The store macros get the same M5 grid as the lane
macros, and the top's own cells get M1, M2, M5 and M6 as in the lane. The vias
from M6 to M7 and from M7 to M8 use a cut pitch of 0.078, and those from M8 to
M9 0.114, because the layout rules space these cuts wider than the LEF does.

The final report gives M8 and M9 the resistance of the extraction rules,
which the platform leaves at zero, so that its drop analysis can run on the
top's grid.

Static IR drop is at most 3% of the supply per rail, split as 2% for the top
(to its own cells and to the lane pins) and 1% inside the lane (from its
pins). At the typical corner's 0.70 V these are 14 mV and 7 mV. The macros
draw 4 mW for each 256x64 and 2 mW for each smaller macro, which is 34 mW per
lane and 48 mW for the store. In the lane the drop falls in the rails between M5 straps and in the via stacks
under them, since the M6 straps are the pins. Taking 100 mW for a lane (the
macros' 34 mW and about 66 mW of logic, to be replaced by the workload's
figure), the cells draw about 6 uA per um2. A rail between straps 2.16 apart
then drops under 0.1 mV, a via stack from M2 to M5 about 0.15 mV, and an M5
strap collecting about 60 uA between M6 straps about 0.3 mV, under 1 mV in
all against the 7 mV share. These are estimates from the grid sizes. The
sign-off ir check, with the real power, is the measurement.

The top is fed from supply bumps on a 43.2 um grid, VDD and VSS alternating
as on a checkerboard. Each bump has a 16 um pad, which lands on every M9 strap
of its rail under it (three straps at the 7.2 pitch), and the sign-off
settings feed each such strap at three points under the pad.
``scripts/bump_sources.tcl`` writes these points into
``signoff/neap_trsv.power.toml``.

Clock tree
----------

Each level has one tree for ``clk`` (and the top one for ``hclk``), built for
a register slew within 60 ps, under the 70 ps limit, with clock wires
estimated on M5 (``set_wire_rc -clock``). Taps are the nets that a clock
reaches through buffers alone, so that nothing is ever hung behind a clock
gate. After the tree, the nets are repaired for slew and then timing is
repaired with the constraints read again and the clocks propagated.

The tree builder aims its slew at the register pins alone. The nets between
its own buffers can come out over the 70 ps that the constraints allow on
clock paths, most of all the root net of a gated subtree, which runs into a
row of leaf buffers. At the top the hook therefore holds every clock net
under ``CLOCK_NET_SLEW``, 55 ps at the slow corner on the placement estimate:
right after the tree, again once the feed buffers hang, and once more after
the port clusters and the lanes' chains are set. Each pass sizes a net's
driver one step up (``BUFx4`` to ``BUFx24``, clock gates ``ICGx1`` to
``ICGx5``), and a buffer's net still over at ``BUFx24`` splits its loads
between the driver and a copy beside it. The feed buffers and the port
clusters take no tap whose net would go over the aim, so the last pass
leaves their arrivals as set. Routing adds 2 ps at the median and up to
11 ps to a clock net's placement estimate at the top
(``runs/clock-slew-1.rst``). The lane's tree stays as the builder leaves it.

====================  ==========================================
worst clock pin       ``make check-clock-slew``, run 30, SS
====================  ==========================================
lane                  60.1 ps, a register clock pin
top                   59.4 ps, a feed buffer's input
====================  ==========================================

At TT and FF, and in mode ``shift``, every clock pin of both levels reads
less or the same.

The SRAM clock pins are taken off the clock net before the tree is built. Each
macro then gets a chain of two buffers of its own: a feed buffer at a tap,
which loads the tap with one input, and a pin buffer beside the macro clock
pin, which drives its 25 fF. The hook times the ten best taps for each macro,
in three passes, and trims the pin buffer's size (BUFx4f to BUFx12f) until
the clock reaches the macro ``SRAM_CLOCK_LEAD`` (50 ps) before the mean
arrival at the registers that drive its inputs. The lead is held at the fast
corner, where hold binds, and is about twice as large at the slow corner.
Every macro input needs 50 ps of hold, and the early clock gives it without
hold buffers.

==========================  ===============  ================
SRAM lead after the tree    fast corner      slow corner
==========================  ===============  ================
lane, 11 macros             44.7 to 50.7 ps  84.1 to 98.6 ps
top, 12 store macros        5.0 to 50.8 ps   21.6 to 114.1 ps
==========================  ===============  ================

At the top, the taps that hold the slew aim with a feed buffer on them
arrive up to 46 ps later than the lead asks for one macro
(``u_store.g_bank[3].g_macro[1]``, 5.0 ps), and hold repair pads the macro
inputs that the shorter lead leaves short (run 30).

The store macros lie at the ends of the spine, where few tree nets arrive at
the right time, and their feed wires run up to 214 um. With two buffers, the
pin buffer's input reached 113 ps of slew in the routed top, so each store
macro's chain has middle buffers spread evenly along the feed wire
(``SRAM_CLOCK_MIDDLE``). One middle buffer left the next buffer's input at up
to 99.2 ps after routing, over the 70 ps clock limit, so the top has two. The
lane's longest feed wire left 70.9 ps at its pin buffer's input without one,
so the lane has one. The tap search places them with the feed buffer.

The clock ports lie on the south (``clk``) and north (``hclk``) edges, about
100 of wire from the tree's root. Driven only by the ``BUFx4`` outside the die,
the root buffer's input reached 72.0 ps, so after the tree each clock port gets
a ``BUFx12f`` in the port band beside its pin.

In the top, the tree builder takes the lanes' clock pins as sinks with the
clock tree delay of the lane view. That is ``max_clock_tree_path``, the
latest lane register (434 ps at the slow corner), while the lane registers
lie 404 ps behind the pin on the mean. The lane registers therefore came 37
to 48 ps before the top's, and flat timing, which counts the port budgets
from the mean over both levels, missed on the port paths. Each lane's views
are written with the mean clock latency of its registers at that corner
(``trsv_lane_slow.latency`` beside ``trsv_lane_slow.lib``). After the tree,
the hook times the top's registers and delays each lane's clock pin by a
chain of ``BUFx4f`` until the lane registers come within 4 ps of the mean
arrival of the top's registers at the slow corner. The last stage is then
sized for the smallest of the larger gap at either corner, because the chain
closes about half as much at the fast corner, where wire delay counts for
more of the tree. The top registers sit about 676 ps deep at the slow corner
(run 20, mean 676.5 ps with 88.8 ps between the earliest and the latest, and
the lane registers 370 ps behind their pins). Feeding the lanes from the root
and delaying the top's tree behind one shared chain brought that to 490 ps in
run 21, but that run failed for other causes and the change was taken back
(``runs/closure-top-2.rst``).
Inputs may change right at the mean clock arrival
(``set_input_delay -min 0``), and in a tree that deep, 5% OCV alone asks for
30 to 100 ps of hold padding on each input bit. Leaf clusters in which at
least half of the registers sit behind an input port are therefore moved to
the tap nearest ``PORT_CLOCK_LEAD`` (12 ps) before the mean arrival of the
registers of their clock at the fast corner, where hold binds, and no tap is
taken that puts a cluster more than ``PORT_CLOCK_WINDOW`` (34 ps) before that
mean at the slow corner, where sign-off holds port registers within 45 ps of
it. The lead grows about twice from the fast corner to the slow one. Hold
repair pads the inputs that the lead leaves short. On run 28 every register
of ``clk`` came within 21.4 ps before and 37.1 ps after the mean at SS. A lead
counted from each cluster's own arrival (30 ps) instead put clusters that the
tree had already clocked early 81.9 ps before the mean at SS on run 27.

Hold is repaired with a margin of 10 ps on the 5 ps hold uncertainty, so the
routed lane already meets the 10 ps uncertainty of the B0 revision. The routed
top misses it on 22 ends, where routing took back part of what the repair at
the tree gave. Hold padding may use the HB delay cells, which give about twice
the delay per area of BUFx2. All other weak ``xp`` cells stay barred.

Scan chains
-----------

After the floorplan every flop is replaced by its ``SDFH`` scan flop, which has
only ``QN``, so every chain inverts once per flop. Flops with an asynchronous
reset (the reset synchronizers) have no scan twin and stay off the chains.
After the first global placement the flops of each clock domain are ordered
along a serpentine through bands of 5.4, cut into equal pieces, and each
piece is folded so that it starts and ends at its end nearer the scan ports.
No chain ends on the first stage of a synchronizer (a flop whose data comes
from another clock domain). The chains are listed in
``build/LEVEL/flow/results/asap7/LEVEL/base/scan_chains.txt``.

=====  ==========  ===========  =========  ===============
Level  clock       scan bits    chains     flops a chain
=====  ==========  ===========  =========  ===============
lane   ``clk``     0 to 7       8          1,705 to 1,711
top    ``clk``     32 to 38     7          1,475 to 1,478
top    ``hclk``    39           1          180
=====  ==========  ===========  =========  ===============

In the top, bits ``8L`` to ``8L+7`` of ``scan_in`` and ``scan_out`` go to
lane ``L``. These ports sit on the die edge beyond their lane, under or above
the lane's scan pins, because in functional mode they are timed at half a
period and the wire from the north edge to a south lane missed by 60 ps.

``scan_en`` and ``test_mode`` are held constant by case analysis in every mode,
and timing repair leaves their nets as it finds them. At placement the hook
takes out whatever buffers these nets carry and builds a tree by location:
at most 16 loads on a BUFx4f within 40 at the leaves, and at most 16 on a
BUFx12f within 120 above, up to a single root. Left to placement, the lane's
scan enable had up to 80 loads on one inverter, and sign-off found 1,133 pins
over the 160 ps slew limit.

Headroom for the B0 revision
----------------------------

The B0 revision may add 3% of instances and move no cell more than 10 um.
The A0 repair therefore aims at a slew of about 130 ps (``SLEW_MARGIN`` of 20%
on the 160 ps limit), and global placement caps the cell density at 55% in a
band 8.1 deep at the mouth of every macro pin channel and along every edge
stretch that holds pins. The cap is lifted before legalization, which would
otherwise take it for a hard blockage over the taps. The pass-through
registers keep every other site of their bands free.

``make b0-estimate`` reads the routed database of each level with its
extracted parasitics, times hold at the B0 uncertainty of 10 ps and slew
against 110 ps, and prints histograms of both with the cells that B0 must add
or resize and the room for them within 10 um. The run record *B0 estimate
from the first routed layouts* holds the results.

Checking the floorplan
----------------------

``make check-floorplan`` reads the floorplan and placement databases of both
levels and the flow settings, and prints one line for each check and a final
``floorplan: N passed, M failed`` line. It fails when a database or a setting
is missing.

=============================  ==============================================
Check                          rule
=============================  ==============================================
``starting_utilization``       lane cells and macros over the core at the
                               floorplan within 1 point of 62%
``routing_layers``             ``MAX_ROUTING_LAYER`` equals the limits'
                               top layer, and no signal pin lies above it
``macro_orientation``          every macro fixed, in R0 or MY
``macro_pairs``                every macro faces a mirrored macro across at
                               most the pin channel (10.14), or is stacked on one
``macro_flush``                lane macros on the outer edge
``value_pairs``                value macros ``k`` and ``k+3`` side by side
``macro_halos``                no row within 1.08 of a macro or lane
``channel_blockages``          a soft blockage over every pin channel
``channel_contents``           logic fills at most 20% of a pin channel
``pin_sides``                  every port on its edge and stretch
``lane_placement``             lanes R0, MY, MX, R180 in their quadrants
``lane_channels``              channels between lanes at most 12
``pass_stage_one``, ``two``    each stage register within 200 of its pin
``port_cells``                 a cell within 8 of every south and north pin
                               (placement)
``port_bands``                 the port band group exists, and no other cell
                               stands in its region (placement)
``scan_*``                     chains from ``scan_in`` to ``scan_out``, at
                               most 2,000 flops, one clock each, every scan
                               flop on a chain, none ending on a synchronizer
=============================  ==============================================
