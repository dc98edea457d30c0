First lane placement
====================

The lane went through floorplan and global and detailed placement at full size
on the first lane netlist from synthesis (51,693 cells, 11 macros, 13,682
flops, 188 clock gates), with the outline of *Floorplan*. Timing is at the slow
corner with the project's constraints (OCV of 5%, SRAM derate, 30 ps setup
uncertainty, scan flops in place) and ideal clocks.

The outline came out of the first synthesis at 259.848 x 93.420, and the
floorplan measured 62.0% (15,053 um2 of cells and macros on 24,275 um2).

The first run stitched each scan chain along its serpentine piece from one end
to the other. The lane met timing, but the chains started and ended anywhere
in the lane, so the path from ``scan_in`` to the first flop ran up to 250 um
inside the lane. The lane's timing view then asked ``scan_in`` to arrive 259 ps
before the clock, and the top missed that by 48 ps (see the first top run).
The stitcher now folds each piece so that both of its ends lie at its end
nearer the scan ports, and the second run placed the lane with that.

===========================  ============  ============
Figure                       run 1         run 2
===========================  ============  ============
worst setup slack            +30.44 ps     +46.93 ps
TNS                          0             0
utilization at floorplan     62.0%         62.0%
standard cells in rows       --            56.4%
placed instances             --            64,238
gcell edges over capacity    44            22
===========================  ============  ============

From the report of run 2::

    u_fma_array.g_row[5].u_row.u_accumulate.sum_3[50]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  838.02  791.09   46.93 (MET)
    u_fma_array.g_row[1].u_row.u_reduce.sum[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  839.89  788.91   50.98 (MET)

In both runs every gcell edge over its adjusted capacity still had free tracks.

The worst path runs from ``u_accumulate.big_fraction_2`` to
``u_accumulate.sum_3`` in an FMA row, through 28 cells, nine of them a ripple
chain of full adders. It meets with 47 ps before the clock tree. The reduce
adders (``u_reduce.sum`` and ``total_2``) follow within 12 ps. These are the
paths to watch after the tree and routing.

A last rerun with the scripts as committed gave +37.64 ps and no TNS. Placement
runs on four threads and does not repeat to the picosecond.

The picture ``doc/images/trsv_lane.png`` shows the macro row along the south
edge, the empty pin channels and the ports at the north-east end.

Not checked in this run: hold, the fast corner, the clock tree and routing,
which come later. Timing rests on the typical-only SRAM views and is an
estimate.
