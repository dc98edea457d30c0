First synthesis at full size
============================

Both levels were synthesized at full size (``ROWS`` = 6) from the first
complete RTL, at the slow corner with RVT, LVT and SLVT cells, in functional
mode, with 4 threads. The lane was built alone. The top was built with the
four lanes as black boxes timed by the lane's slow view from
``build/trsv_lane/abstract``, which the layout flow had written from a placed
and routed lane of the previous lane netlist. Both netlists were then proved
equal to their RTL by the equivalence checker (lane in 29 s, top in 16 s).

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - RVT
     - LVT
     - SLVT
     - slack by the layout estimate
     - slack by ideal clocks
   * - ``trsv_lane``
     - 51,953 (11 macros)
     - 13,665
     - 188
     - 79.5%
     - 12.1%
     - 8.4%
     - +9 ps
     - -145.6 ps
   * - ``neap_trsv``
     - 30,348 (12 macros, 4 lanes)
     - 10,536
     - 32
     - 90.2%
     - 6.9%
     - 2.8%
     - -69 ps
     - -70.3 ps

Percentages are of the standard cells. SLVT stays far under its limit of 28%
at the synthesis tool's default leakage price, so no price is set.

The two slack figures differ because the ideal-clock report times every net by
its fanout alone, before any buffering. In the lane its worst paths run through
unbuffered selects of fanout 17 to 37 in the accumulate stage of the FMA rows:

::

   Endpoint u_fma_array.g_row[5].u_row.u_accumulate.kept_4[16]$_DFF_P_/D, slack -145.6432
   Startpoint u_fma_array.g_row[5].u_row.u_accumulate.sum_3[44]$_DFF_P_/CLK, rising edge of clk
     116.0996   354.3903 ^     17    13.6494   197.6088  _076290_/A -> Y (INVx1_ASAP7_75t_R) _037223_
     136.9107   491.3010 ^     37    28.8064   114.1211  _076291_/A -> Y (BUFx4_ASAP7_75t_R) _037224_

The layout estimate counts these trees as built and puts the latest lane path
in the reduce adder (``u_reduce.distance_1[0]`` to ``u_reduce.total_2[27]``)
with 9 ps to spare. The routed lane of the previous netlist, 72 cells fewer and
with the same FMA rows, met setup by 15.4 ps at SS and hold by 8.8 ps at FF
after extraction (worst setup endpoint ``u_fma_array.g_row[2].u_row.u_reduce.sum[30]``).

The top misses by the estimate on the path from the core reset synchronizer to
the stream ready outputs:

::

   Note: [FLOW-046] the latest path runs from u_reset.u_core_reset.stage2$_DFF_PN0_/QN to mat0_tready

The synchronized core reset drives every synchronous reset of the top as well as
the AND gates that force ``matN_tready``, ``rhs_tready`` and ``sol_tvalid`` low,
so the output budget of 450 ps has to cover the whole reset tree. The gates
need a reset synchronizer output of their own, with a small fanout, placed
near the south pins. The worst ideal-clock path of the top runs from the
crossbar read queues into the parked-read scoreboard of the dispatcher
(``u_crossbar.g_lane_queue[2].u_read_queue.g_entry[0].data_q[4]`` to
``u_dispatcher.u_scoreboard.parked_q[2]``, -70.3 ps).

Size of the lane
----------------

``ROWS`` = 6 stays. The lane netlist has 51,953 cells. The routed lane of the
previous netlist has 72,943 placed instances once fillers and decaps are left
out (4,085 of them taps), within 1.3% of the planned 72,000. One FMA row is
about 6,000 synthesized cells, so five rows would give about 64,000 placed
instances and lose the 64-cycle latency and the peak issue rate with it. The
lane is far under the 110,000 synthesized cells that one sign-off run can hold.

What was not checked
--------------------

Timing here is the synthesis estimate at the slow corner only. Hold is not
timed in synthesis. The top slack rests on a lane view of the previous lane
netlist and on the typical-only SRAM views, so it is an estimate.
