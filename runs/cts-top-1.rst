Top clock tree
==============

The top's ``clk`` tree reaches 10,358 sinks: the top's own registers and clock
gates, and the clock pins of the four lanes. The twelve store macros are hung
on it afterwards, as in the lane. ``hclk`` drives the 184 registers of the
AHB-Lite side.

Lanes
-----

The tree builder takes each lane's clock pin as a sink whose clock tree delay
is that of the lane view (``max_clock_tree_path``, about 380 to 410 ps at the
slow corner), and balances the lanes' registers against the top's. The lane
pins therefore come out early and the top registers about 590 ps deep at the
slow corner::

    [INFO CTS-0901]  Latency 184.6 - 593.4 ps, skew 408.8 ps, largest slew at a register 58.6 ps, wire 23759 um
    [WARNING CTS-0912] The tree of clk has a skew of 13.1 ps, and routing may add 40.6 ps. That passes -max_skew.

The 408.8 ps is the lane pins against the top registers. With the routed
lane's mean register latency of 372.5 ps (slow), the lane registers sit at
about 557 ps against the top's 580 to 593 ps, within the 120 ps skew across
the hierarchy. This rests on the views and the placement estimate; no flat
timing of the routed levels was run.

Store macros
------------

The store macros lie at the two ends of the spine, where the tree has few
nets that arrive 50 ps before the registers. With one buffer a macro the
leads at the fast corner spread from -82.7 to +85.8 ps, and the taps lay up
to 110 um away. The chain of a feed buffer at the tap and a pin buffer at the
macro, chosen by timing in three passes, gave 31.1 to 51.6 ps on the first
try and 40.1 to 61.6 ps in the final run (89.0 to 138.9 ps at the slow
corner). The feed wires run up to 214 um.

Port registers
--------------

Inputs may change right at the mean clock arrival (``-min 0``). In a tree
590 ps deep at the slow corner and about 300 ps at the fast one, 5% OCV alone
asked for 30 to 100 ps of hold padding on every input bit. After the first
global route, 14,347 hold cells took 10.5% of the cell area, over the 7% limit
for after B0, and 4,575 of them sat in front of the first pass-through stage.

Two changes followed. Leaf clusters in which at least half of the registers
sit behind an input port move to a tap 40 ps earlier at the fast corner
(``PORT_CLOCK_LEAD``). Clusters behind a clock gate can only move to the
gate's own output, about 15 ps. And hold padding may use the HB delay cells,
which give about twice the delay per area of BUFx2.

===============================  =============  ==============
Figure at global route           first         both changes
===============================  =============  ==============
hold cells                       14,347         8,990
hold cell area                   1,187 um2      626 um2
share of cell area               10.5%          5.6%
cells before ``data_stage1``     4,575          1,534
cells before the stream slices   3,828          2,514
===============================  =============  ==============

Timing after the tree
---------------------

After repair at the clock tree stage the final run missed setup by 39.9 ps
(TNS -472 ps, slow corner, placement estimate), on the stream valid inputs to
the slices' clock gates and on ``scan_in`` into the lanes. The clock gates of
the stream slices sit 175 ps before their registers, and their enables come
straight from the ports with a 450 ps input delay. Hold met with the 10 ps
margin.

Not checked here: flat timing of the top with the routed lanes, and the
store leads after extraction.
