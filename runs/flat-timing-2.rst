Flat timing of run 12
=====================

``make flat-timing`` timed ``neap_trsv`` of run 12 (``route-top-3.rst``)
flat, with the routed lane of commit ``44db761`` read into each of its four
copies, at SS and FF in ``func``. The lane's netlist and SPEF came from the
results folder of the main build, and the top's from run 12's own build::

    make flat-timing OUT=/var/cache/neap-trsv/flat/run12 \
      FLAT_TOP_NETLIST=RUN12/6_final.v FLAT_TOP_SPEF=RUN12/6_final.spef

Results
-------

Every input check passed at both corners, the top's SPEF included, whose
shared tie net in run 11 had given 181 warnings. The fast corner passes every
figure. At the slow corner only port paths miss.

.. list-table:: Flat figures (ps)
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - setup, whole design
     - 0
     - -6.5 (3 endpoints, total -14.5)
     - +175.8
   * - hold, whole design
     - 0
     - -4.9 (37 endpoints, total -64.2)
     - +3.2
   * - setup across lane pins
     - 0
     - +0.2
     - +200.2
   * - hold across lane pins
     - 0
     - +43.8
     - +22.5
   * - register skew of ``clk``
     - 120
     - 95.1
     - 58.2
   * - SRAM clock lead on its input registers
     - above 0
     - 77.4 to 130.9
     - 36.4 to 60.9

Inside each lane the worst ends read +22.5 ps of setup and +9.6 ps of hold at
SS, as in the lane's own report. The tightest crossing is the last scan flop
of lane 2 to its ``scan_out`` port (+0.2 ps).

The misses, from the log::

    setup design     -6.5 ps  u_passthrough.data_stage2[206]$_DFF_P_/QN -> mrb_out_data[206]
    setup design     -4.9 ps  u_passthrough.data_stage2[453]$_DFF_P_/QN -> mrb_out_data[453]
    setup design     -3.1 ps  g_mat_slice[0].u_slice.u_queue.ready_q$_SDFF_PP0_/QN -> mat0_tready
    hold design     -4.9 ps  rhs_tdata[101] -> u_rhs_slice.u_queue.g_entry[0].data_q[101]$_DFF_P_/D

Each is a path between a top port and a top register. Flat timing counts the
port budgets (``at_mean_arrival``) from the register nearest the mean clock
arrival over all 65,027 registers, 54,660 of them in the lanes, while the
top's own timing and the sign-off command count them over the top's 10,367.
The two references differ by a few picoseconds at SS, which these paths do
not have in hand. They stay in ``signoff/pending`` as ``flat.setup_slack``
and ``flat.hold_slack``.

Compared with the flat timing of run 6 (``flat-timing-1.rst``), the skew fell
from 122.7 to 95.1 ps at SS, and the worst setup from -15.8 to -6.5 ps.
Run 11, with the same flow but for the port ties, read 57.5 ps of skew, +0.4
ps of setup and -15.1 ps of hold at SS, on the same kind of port paths.

Not run: flat timing in ``shift`` mode.
