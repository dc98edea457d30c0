Flat timing of the routed top
=============================

This run timed ``neap_trsv`` flat, with the routed lane read into each of its
four copies, at the slow corner (SS) and the fast corner (FF) in ``func``
mode. Flat timing sees what the top's own flow cannot: the real clock tree
inside each lane under the top's tree, the paths across the lane pins with
both halves extracted, and the SDC's port budgets counted from every register
of ``clk``. The check is ``scripts/flat_timing.tcl``, which you run with
``make flat-timing``. The targets ``flat-timing-slow`` and
``flat-timing-fast`` run one corner each, in a session of its own.

Inputs
------

.. list-table::
   :header-rows: 1

   * - input
     - file
   * - lane netlist, read once
     - ``build/trsv_lane/flow/results/asap7/trsv_lane/base/6_final.v`` of the
       lane run at 15:07
   * - lane SPEF, read for each copy with ``-path``
     - ``6_final.spef`` beside it
   * - top netlist
     - ``build/neap_trsv/flow/results/asap7/neap_trsv/base/6_final.v`` of the
       top run at 15:40, which read the views of that lane
   * - top SPEF
     - ``6_final.spef`` beside it
   * - libraries
     - the kit's SS or FF NLDM views of RVT, LVT and SLVT, as CI reads them,
       and the three fakeram views
   * - constraints
     - ``constraints/neap_trsv.sdc`` in ``func``, clocks propagated

The four files were copied to ``/var/cache/neap-trsv/flat/final`` before the
run, so that a new layout run could not change them under it::

    make flat-timing OUT=/var/cache/neap-trsv/flat/final/out \
      FLAT_LANE_NETLIST=/var/cache/neap-trsv/flat/final/lane_final.v \
      FLAT_LANE_SPEF=/var/cache/neap-trsv/flat/final/lane_final.spef \
      FLAT_TOP_NETLIST=/var/cache/neap-trsv/flat/final/top_final.v \
      FLAT_TOP_SPEF=/var/cache/neap-trsv/flat/final/top_final.spef

Without these variables the targets read the same files from the results
folders and write to ``build/flat_timing``. Each corner took about 30 s on
four threads and 1.8 GB for 312,281 cells.

Results
-------

Every input check passed at both corners. Each lane copy links with 64,108
cells and the top with 55,849. All five SPEF reads annotate, every net with a
load has parasitics, and no endpoint is unconstrained. The fast corner passes
every figure. The slow corner misses setup at two top outputs by up to
15.8 ps and the skew limit by 2.7 ps.

.. list-table:: Flat figures (ps)
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - setup, whole design
     - 0
     - -15.8 (2 endpoints, total -28.7)
     - +152.8
   * - hold, whole design
     - 0
     - +0.6
     - +3.6
   * - setup across lane pins
     - 0
     - +11.4
     - +188.4
   * - hold across lane pins
     - 0
     - +30.3
     - +12.1
   * - register skew of ``clk``
     - 120
     - 122.7
     - 64.3
   * - SRAM clock lead on its input registers
     - above 0
     - 70.5 to 125.1
     - 32.2 to 55.3
   * - verdicts
     -
     - 10 passed, 2 failed
     - 12 passed, 0 failed

The lanes time in flat as they do alone. Their worst endpoints read +22.5 ps
of setup at SS, +9.6 ps of hold at SS and +3.6 ps of hold at FF, against
+22.49, +9.60 and +3.59 ps in the lane's own final report. The worst hold of
the whole design at FF is the lane's own, from ``u_broadcast`` to the scan
input of a multiplier register.

.. list-table:: Top figures, own final report against flat timing (ps)
   :header-rows: 1

   * - figure
     - own report, lanes as views
     - flat
   * - setup at SS
     - +5.51 (``scan_out[7]``)
     - -15.8 (``mrb_out_data[500]``)
   * - hold at SS
     - +5.34
     - +0.6
   * - hold at FF, top endpoints
     - +5.31
     - +5.8
   * - setup at FF
     - +152.84
     - +152.8
   * - register skew of the top at SS
     - 122.7
     - 122.7

Clock latency
-------------

Latency is taken midway between the early and the late arrival at each
register clock pin of ``clk``, as the final report does. Clock gates and the
SRAM macros are left out of the skew.

.. list-table:: Register latency (ps)
   :header-rows: 1

   * - level
     - registers
     - SS
     - FF
   * - top
     - 10,367
     - 496.9 to 619.7, mean 593.8
     - 264.7 to 328.9, mean 314.9
   * - ``g_lane[0].u_lane``
     - 13,665
     - 577.0 to 610.0, mean 591.7
     - 310.8 to 328.5, mean 319.7
   * - ``g_lane[1].u_lane``
     - 13,665
     - 574.9 to 607.9, mean 589.6
     - 308.8 to 326.6, mean 317.8
   * - ``g_lane[2].u_lane``
     - 13,665
     - 569.6 to 602.6, mean 584.3
     - 305.4 to 323.2, mean 314.4
   * - ``g_lane[3].u_lane``
     - 13,665
     - 568.8 to 601.7, mean 583.4
     - 304.6 to 322.4, mean 313.6
   * - all
     - 65,027
     - mean 588.3
     - mean 316.1

The lanes sit inside the top's range at both corners, and each keeps its own
spread (33.0 ps at SS, 17.8 ps at FF). The skew miss at SS is therefore the
top's own, and its final report gives the same 122.7 ps. It runs from the
first pass-through stage (``u_passthrough.data_stage1[230]``, 496.9 ps),
whose registers sit behind the ``mrb_in_*`` inputs where the tree moves the
clock 40 ps early at FF on purpose, to a crossbar register
(``u_crossbar.g_bank_data[2].data_q[151]``, 619.7 ps). The early move roughly
doubles at SS, as the SRAM lead does.

The lead of an SRAM clock pin is the mean latency of the registers that drive
its inputs, through at most three levels of logic, less the latency at the
macro's clock pin, as the clock tree hook counts it.

.. list-table:: SRAM lead (ps)
   :header-rows: 1

   * - level
     - macros
     - SS
     - FF
   * - top
     - 12
     - 70.5 to 125.1
     - 32.2 to 55.3
   * - each lane copy
     - 11
     - 77.4 to 108.4
     - 40.3 to 50.8

Some store macros lead by only 32 ps at FF, under the 50 ps that
*Floorplan*, section *Clock tree*, aims at. Hold into them still passes.

Paths across the lane pins
--------------------------

A path crosses when it passes a pin of a lane copy, inwards from the top or
another lane, or outwards. The scan pins are kept apart, because the scan
flops check ``SI`` whatever ``scan_en`` holds, so the scan chains are timed in
``func`` against the port budgets of *Timing*, section *Top port budgets*.

.. list-table:: Worst crossing slack (ps), setup at SS and hold at FF
   :header-rows: 1

   * - copy
     - setup in
     - setup out
     - setup ``scan_in``
     - setup ``scan_out``
     - hold in
     - hold out
     - hold ``scan_in``
   * - ``g_lane[0].u_lane``
     - +81.9
     - +217.9
     - +46.2
     - +24.3
     - +69.6
     - +25.2
     - +39.3
   * - ``g_lane[1].u_lane``
     - +76.8
     - +156.2
     - +54.4
     - +32.0
     - +68.0
     - +26.4
     - +41.2
   * - ``g_lane[2].u_lane``
     - +71.0
     - +222.4
     - +56.0
     - +11.4
     - +81.0
     - +12.1
     - +43.7
   * - ``g_lane[3].u_lane``
     - +132.8
     - +226.2
     - +50.2
     - +54.8
     - +68.0
     - +15.2
     - +46.6

The worst paths of each kind, from the logs::

    setup g_lane[2].u_lane scan_out    +11.4 ps  g_lane[2].u_lane/u_fma_array.g_row[1].u_row.u_reduce.big_fraction_1[17]$_DFF_P_/QN -> scan_out[23]
    setup g_lane[2].u_lane in          +71.0 ps  g_mat_slice[2].u_slice.u_queue.read_pointer$_SDFFE_PP0P_/QN -> g_lane[2].u_lane/u_ingress.u_head_gate.u_icg/ENA
    setup g_lane[1].u_lane out        +156.2 ps  g_lane[1].u_lane/u_sequencer.sts_issue$_SDFF_PP0_/QN -> u_dispatcher.issued_q[1]$_SDFF_PP0_/D
    hold g_lane[2].u_lane out          +12.1 ps  g_lane[2].u_lane/u_writeback.xb_wr_data[145]$_DFF_P_/QN -> u_crossbar.g_lane_queue[2].u_write_queue.g_entry[1].data_q[145]$_DFF_P_/D
    hold g_lane[2].u_lane scan_in      +43.7 ps  scan_in[22] -> g_lane[2].u_lane/u_fma_array.g_row[5].u_row.u_reduce.big_fraction_1[20]$_DFF_P_/SI

Every path across the lane pins meets both checks. The functional crossings
have 71 ps of setup or more, so the 300 ps lane budgets hold with room, and
the tightest crossing is a lane's last scan flop to its ``scan_out`` port on
the north edge.

Port budgets in flat timing
---------------------------

The setup miss lies at the pass-through outputs, and it comes from the
reference of the port budgets. ``at_mean_arrival`` picks the register nearest
the mean over every ``clk`` register, and 54,660 of the 65,027 are in the
lanes. In flat timing it therefore picks
``g_lane[0].u_lane/u_diag_ring.queue_spare[136]$_DFF_P_/CLK``::

       0.8  633.5 ^ u_passthrough.data_stage2[500]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      ...
       5.6  952.4 ^ mrb_out_data[500] (out)
      ...
       4.4 1443.9 ^ g_lane[0].u_lane/u_diag_ring.queue_spare[136]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -30.0 1413.9   clock uncertainty
      17.7 1431.7   clock reconvergence pessimism
    -495.0  936.7   output external delay
            -15.8   slack (VIOLATED)

The arrival at ``mrb_out_data[500]`` is the same 952.4 ps as in the top's own
report, but the required time is 24.8 ps earlier (936.7 against 961.5 ps).
The mean over all registers lies 5.5 ps before the top's mean at SS, and a
lane register shares only the first levels of the tree with the top's port
registers, so less of the clock path is credited back. Sign-off also reads
the layout flat and will see the flat figure. Either the reference must be
taken over the top's registers alone, or the top must be closed against the
flat reference. Hold at SS falls in the same way, from +5.34 to +0.6 ps, at
the ``mat*_tdata`` inputs.

Failing on bad inputs
---------------------

With the lane netlist left out of the list, and then with the top's SPEF given
as the lane's, the check stopped or failed as it must::

    PASS libraries: 18 read
    FAIL netlists: FLAT_LANE_NETLIST names no readable file (empty)
    flat_timing slow: 1 passed, 1 failed

    FAIL spef_reads: /var/cache/neap-trsv/flat/final/top_final.spef describes "neap_trsv", not trsv_lane, so it is not read for g_lane[0].u_lane; ...
    FAIL annotation: 268516 driven nets without parasitics, 2656 with loads apart from their driver, 1094 open outputs, ...
    flat_timing slow: 5 passed, 7 failed

With a netlist that holds no ``trsv_lane`` module the link fails
(``FAIL link``), and with a lane copy missing from the top ``lane_copies``
stops the check. Each session exits 1, and make reports the failure.

Other observations
------------------

The 178 open outputs are unused sums, carries and macro read bits, and 23
clock buffers of the top that drive nothing. Four of those are on the
``clk`` tree (``clkbuf_12_25__f_clk``, ``clkbuf_12_26__f_clk``,
``clkbuf_13_6__f_clk``, ``clkbuf_13_7__f_clk``) and the rest below clock
gates. They cost no timing, only area and clock power.

Not checked
-----------

The ``shift`` mode, the ``hclk`` tree, slew, capacitance and fanout limits
and crosstalk were not checked. Couplings count as ground, and each
extraction misses the other level's wires where the top routes over a lane.
SRAM timing rests on the typical-only fakeram views with the 10% derate of
the constraints, so every figure through a macro, the SRAM lead included, is
an estimate.
