Clock-net slew of the top (run 30)
==================================

The constraints limit every clock path to 70 ps of transition
(``set_max_transition -clock_path 70``), in both modes and at every corner.
The top of run 28 broke that limit on 46 of its 11,921 clock pins at SS
(``make check-clock-slew``, worst 100.6 ps at ``sram_clock_feed_0/A``), while
the sign-off command passed its electrical check. Run 30 lays the top out
again from the clock tree with the commits ``deb5b19`` (clock tree and ECO)
and ``3e363fa`` (the router hook of the ECO), and gives it a new B0 with
``aa2bbf5``. The lane is unchanged: its A0 and B0 rebuild byte for byte from
the same commits, and their sign-off runs passed again with the same figures.

All figures come from builds of the named commits on one machine; run 28 was
built again from commit ``302da08`` first, and gave the same 46 pins.

The cause
---------

Every pin over the limit was a buffer input on one of five nets:

==========================  ==========  =======================================  =========
net                         routed SS   driver and loads                         wire
==========================  ==========  =======================================  =========
``clknet_6_0_0_clk``        100.6 ps    ``BUFx12f``; five feed buffers of store  149 um
                                        macros and five tree buffers
``clknet_0__12211_``        89.8 ps     ``BUFx12f`` behind an ``ICGx1``; 14      138 um
                                        leaf and level buffers, 108 um wide
``clknet_0__12217_``        82.7 ps     the same; 16 buffers                     157 um
``clknet_0__12218_``        82.5 ps     the same; 13 buffers                     149 um
``clknet_0__12209_``        69.8 ps     the same; 11 buffers                     105 um
==========================  ==========  =======================================  =========

The tree builder aims its slew (60 ps) at the register pins alone, and the
root net of each gated subtree comes out over the limit. The store macros'
feed buffers all aim at about the same arrival, and five of them chose the
same tap net.

Both were already there on the placement estimate at the end of the clock
tree stage (100.8, 91.8, 84.5 and 83.2 ps), so the estimate is not at fault.
Over the 210 clock nets whose estimate on the final placement is over 40 ps,
routing adds 2.0 ps at the median, 4.3 ps at the 90th percentile, 6.9 ps at
the 99th and 11.2 ps at most.

Tries
-----

The tree builder's own options, each on the placed top of run 28, timed on
the placement estimate at the end of the stage:

* ``-sink_buffer_max_cap_derate 0.5``: the same tree, net for net.
* ``BUFx16f`` and ``BUFx24`` in the buffer list and a ``BUFx24`` root: the
  gated roots came to 56 to 67 ps, but the builder drove a ``BUFx16f`` and
  two ``BUFx12f`` from one ``BUFx4`` (78.5 ps), and the whole tree changed.
  Not kept.

Sizing alone cannot mend the gated roots, whose wire sets most of their slew:
``clknet_0__12211_`` read 91.8 ps with its ``BUFx12f``, 79.5 ps with a
``BUFx16f`` and 70.5 ps with a ``BUFx24``.

The hook of the clock tree stage (``flow/scripts/cts_post.tcl``) therefore
holds every clock net of the top under ``CLOCK_NET_SLEW`` (55 ps at SS on
the placement estimate, which leaves room for the 11 ps that routing adds):
it sizes a net's driver one step at a time, and splits a buffer's net still
over at ``BUFx24`` between the driver and a copy beside it. Each try below is
the top laid out from the clock tree on:

.. list-table::
   :header-rows: 1

   * - try
     - outcome
   * - a pass after the tree, the feed buffers kept off taps that the aim
       forbids, and a last pass after every other step of the hook
     - four gated roots split; the ``ICGx1`` ahead of each split pair read
       80.7 ps after routing (12 pins over at SS, in both modes)
   * - the same, with clock gates sized too (``ICGx1`` to ``ICGx5``)
     - every clock pin within 62.3 ps at SS; sign-off's slack check failed
       setup by 3.3 ps on the pass-through's first stage
       (``mrb_in_data[295]``), with hold at +0.3 ps. The last pass had sized
       17 drivers after the port clusters were set, and one cluster of
       pass-through registers came 23 ps earlier than on run 28 in CI's
       timing
   * - a pass once the feed buffers hang, before the port clusters, which
       take no tap whose net would go over the aim; the last pass kept
     - the passes after the tree sized nothing (43 port clusters moved
       early, 59 on run 28); worst clock pin 59.4 ps; sign-off's slack check
       failed setup by 8.0 ps on one port path (``mat0_tdata[194]`` to
       ``g_mat_slice[0].u_slice.u_queue.g_entry[0].data_q[194]``), whose
       net carries six ``BUFx2`` and ``BUFx3`` cells; the ECO's repair had
       stopped at its price for area (``RSZ-9933``: the core has room)
   * - the same, the ECO's setup repair at 10 % of area for 1 % of the
       period (``ECO_AREA_PER_PERIOD``, against the router's default 1.2)
     - sign-off's slack check passed: setup +20.9 ps, hold +5.2 ps. Kept as
       run 30

Run 30
------

The clock tree stage of run 30 printed::

    Clock tree, tree: 20 size steps, 0 nets split, 0 clock nets over 55 ps
    Clock tree, fed: 0 size steps, 0 nets split, 0 clock nets over 55 ps
    Clock tree: 43 leaf clusters of port registers moved early, 68 kept
    Clock tree, built: 0 size steps, 0 nets split, 0 clock nets over 55 ps

The store macros' leads after the tree lie from 5.0 to 50.8 ps at the fast
corner (``u_store.g_bank[3].g_macro[1]`` the shortest: the taps that keep the
aim with its feed buffer on them arrive late), and hold repair pads the macro
inputs that the shorter lead leaves short. The ECO ended at -27.9 ps of setup
in the flow's own timing (``scan_out[11]``, which sign-off meets) and +6.3 ps
of hold; its final DEF equals that of the fourth try above, built in a copy of
the build folder.

``make check-clock-slew`` (120 sessions: both levels, A0 and B0, both modes,
SS, TT and FF) passes every one. Worst clock pin at SS:

==========  =========  =============================================
layout      worst      pin
==========  =========  =============================================
lane A0     60.1 ps    ``u_entry_queue.g_store[1].entry_q[11]``'s CLK
top A0      59.4 ps    ``sram_clock_feed_11/A``
lane B0     62.4 ps    ``clkbuf_0__014375_/A``
top B0      59.5 ps    ``sram_clock_feed_11/A``
==========  =========  =============================================

On the first try above the same check failed ``slew/func/SS`` and
``slew/shift/SS`` of the top (12 pins, 80.7 ps), so it is seen to fail on a
layout that breaks the limit.

Own checks of the A0 top: ``check-targets`` 6 of 6 (SLVT 16.42%, hold cells
2.06%, pass-through stages 231.2 and 191.3 ps), ``check-floorplan`` 41 of 41,
``check-reset`` 19 of 19, ``check-scan`` 42 of 42. ``make flat-timing``:
setup -30.0 ps at SS over 20 ends (``sol_tdata[72]``; -23.9 ps on
``g_lane[1]``'s ``scan_out[11]``), hold +9.5 ps at SS and +8.2 ps at FF, skew
of the core domain 55.5 ps at SS. CI's own timing of the top
(``make ci-neap_trsv-timing``) reads -19.6 ps at ``scan_out[11]`` and hold
+8.2 ps. Port skew, timed by the router's timer on sign-off's SS parasitics
of this layout: every register of ``clk`` within 34.3 ps before and 23.7 ps
after the mean (10,368 registers; the earliest
``u_store.g_bank[1].g_macro[2].u_sram.rdata[26]``).

The B0 top
----------

The B0 ECO of commit ``aa2bbf5`` on the A0 top of run 30. Two settings were
tried first, each judged by flat timing and sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - hold margin of the top
     - outcome
   * - 3 ps, as on run 29
     - 146 cells added; flat hold -1.7 ps at SS on ``rhs_tdata[168]`` into
       ``u_rhs_slice``, an end that the ECO read at +3.9 ps
   * - 9 ps
     - 878 cells added; flat hold passed (+4.7 ps), but sign-off's slack
       check failed hold at SS by 1.2 ps on three pass-through inputs
       (``mrb_in_data[451]`` to ``u_passthrough.data_stage1[451]``), which
       the ECO read at +9.6 ps. The router's timer, with sign-off's
       constraints at SS alone, read the same end at +9.6 ps with the same
       reference register, so the gap lies in the parasitics: the path runs
       through nets of 62 and 89 um of wire, whose longest straight runs are
       under 30 um
   * - 3 ps, and 15 ps at ends behind a net of 60 um of wire or more
     - kept: 492, 43 and 3 ends padded in three rounds

``make check-b0 LEVEL=neap_trsv``: 9 of 9 (683 cells added, 1.079%; largest
move 7.344 um; hold cells 2.38%). ``make equiv-b0-a0-top``: PASS.
``make flat-timing-b0``: setup -48.9 ps at SS over 26 ends (``scan_out[15]``
of ``g_lane[1]``), hold +4.5 ps at SS and +3.2 ps at FF, skew 56.0 ps.
The frozen except list was written again from the command's frozen check
(184 cells).

Sign-off
--------

Full runs with ``--record`` (``runs/signoff.csv``), on signoff 1.6d:

* lane A0: SIGNOFF PASS, 28 passed (setup +39.4 ps, hold +7.9 ps);
* lane B0: SIGNOFF PASS, 29 passed (setup +39.4 ps, hold +2.8 ps);
* top A0: SIGNOFF OPEN, 28 passed, open only on the ``tool:`` placement row,
  where the command's ``check_placement`` stops as on every top since run
  20. Setup +20.9 ps, hold +5.2 ps, electrical 13 of 13, IR drop 1.72% on
  VDD, clocks, drc, levels and mutants (26 of 30, 18 of 20) pass;
* top B0: SIGNOFF OPEN, 29 passed, open only on the same ``tool:`` row.
  Setup +16.1 ps, hold +0.7 ps at FF (``u_passthrough.data_stage1[398]``) with
  10 ps of uncertainty, electrical 13 of 13, frozen with the new except list,
  IR drop 1.72% on VDD, clocks, drc, levels and mutants (26 of 30, 18 of 20)
  pass.

The command's electrical check passed on run 28 as well, with 46 clock pins
over 70 ps, so the limit on clock paths is judged here by
``make check-clock-slew``. CI passed 27 of 27 steps locally from a clean clone of ``0376a5f``
(51 minutes at 4 threads), with the lane's final DEF and the top's ECO DEF
byte for byte those of this build.
