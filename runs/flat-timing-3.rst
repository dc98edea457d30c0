Flat timing of run 13 after its ECO
===================================

``make flat-timing`` timed ``neap_trsv`` of run 13 after its post-route ECO
(``route-top-4.rst``) flat, with the signed-off lane read into each of its four
copies, at SS and FF in ``func``, from the main build (flow of commit
``feb086c``)::

    make flat-timing

Results
-------

Every input check passed at both corners. Only paths between a top port and a
top register miss, and by more than on run 12, because the top's registers
are now clocked later than the lanes' (mean 634.2 ps against 586.6 to 593.4 ps
at SS, where run 12 had 598.7 ps at the top).

.. list-table:: Flat figures (ps)
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - setup, whole design
     - 0
     - -55.7 (16 endpoints, total -315.5)
     - +160.6
   * - hold, whole design
     - 0
     - -30.3 (788 endpoints, total -9,908.8)
     - -4.9 (67 endpoints, total -128.8)
   * - setup across lane pins
     - 0
     - -3.9 (lane 1 to ``scan_out``); functional paths +12.8
     - +193.6
   * - hold across lane pins
     - 0
     - +36.5
     - +20.1
   * - register skew of ``clk``
     - 120
     - 84.8
     - 38.4
   * - SRAM clock lead on its input registers
     - above 0
     - 77.4 to 135.1
     - 38.8 to 61.2

Inside each lane the worst ends read +22.5 ps of setup and +9.6 ps of hold at
SS, as in the lane's own report; lane 1's +12.8 ps is the path from the top's
``read_pointer`` register into the lane's ingress.

The worst misses, from the log::

    setup design    -55.7 ps  u_sol_slice.out_data[42]$_DFFE_PP_/QN -> sol_tdata[42]
    setup design    -55.3 ps  u_sol_slice.out_data[89]$_DFFE_PP_/QN -> sol_tdata[89]
    setup design    -30.6 ps  u_passthrough.data_stage2[323]$_DFF_P_/QN -> mrb_out_data[323]
    hold design     -30.3 ps  mat3_tdata[40] -> g_mat_slice[3].u_slice.u_queue.g_entry[1].data_q[40]$_DFF_P_/D
    hold design      -4.9 ps  mat3_tdata[135] -> g_mat_slice[3].u_slice.u_queue.g_entry[1].data_q[135]$_DFF_P_/D   (FF)

Flat timing counts the port budgets (``at_mean_arrival``) from the register
nearest the mean clock arrival over all 65,027 registers (597.1 ps at SS),
54,660 of them in the lanes, while the top's own timing and the sign-off
command count them over the top's 10,367 (634.2 ps). The 37 ps between the two
references at SS, and 12 ps at FF, is what these port paths lack. The
misses stay in ``signoff/pending`` as ``flat.setup_slack`` and
``flat.hold_slack``; closing them needs the top's tree brought nearer the
lanes' latency, which this run did not try.

Not run: flat timing in ``shift`` mode.
