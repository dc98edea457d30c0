B0 estimate from the first routed layouts
=========================================

B0 tightens hold uncertainty from 5 to 10 ps and the signal slew limit from 160
to 110 ps, on the routed A0 databases, adding at most 3% of instances and
moving no cell more than 10 um, with hold cells under 7% of the cell area. The
estimate below comes from ``make b0-estimate``, which runs
``scripts/b0_estimate.tcl`` on each level's final database with its extracted
parasitics read for each corner. Hold is timed with the 10 ps uncertainty
itself. A failing end needs one hold cell for each median hold cell delay of
its miss (27 ps at the fast corner, since A0 pads with the HB delay cells). A
driver over 110 ps is resized where its family has a stronger cell, and
buffered where not. Room is the free width, fillers counted free, in the rows
within 2 um or 10 um of the cell.

Hold slack at the B0 uncertainty
--------------------------------

Ends with less than 20 ps of hold slack, fast corner (the slow corner has 5
such ends in the lane, none failing, and 249 in the top, 2 failing):

=================  =======  =======
slack (ps)         lane     top
=================  =======  =======
-6 to -4           0        4
-4 to -2           0        4
-2 to 0            0        13
0 to 2             0        26
2 to 4             2        58
4 to 6             31       230
6 to 8             178      442
8 to 10            466      650
10 to 12           741      665
12 to 14           968      816
14 to 16           1,233    778
16 to 18           1,552    848
18 to 20           2,045    840
=================  =======  =======

A0 repairs hold with a 10 ps margin on its 5 ps uncertainty, so the lane
already meets the B0 uncertainty. The top's 21 failing ends at the fast
corner and 2 at the slow one are what routing took back after its last
repair, at the clock tree stage.

Signal slew
-----------

Pins at more than 80 ps, worst corner:

=================  =======  =======
slew (ps)          lane     top
=================  =======  =======
80 to 90           8,446    16,589
90 to 100          1,680    8,785
100 to 110         143      4,348
110 to 120         42       2,523
120 to 130         3        1,249
130 to 140         2        684
140 to 150         1        312
150 to 160         0        155
160 and over       0        241
=================  =======  =======

The lane's repair aims at 128 ps (``SLEW_MARGIN`` of 20%), and 48 pins end
above 110 ps. The top skipped repair at global route (see *Top routing*), and
241 of its pins already break the A0 limit.

Cells for B0
------------

==========================================  ===============  ===============
Figure                                      lane             top
==========================================  ===============  ===============
instances (cells, no fill or taps)          64,836           55,642
hold ends failing                           0                22
hold cells to add                           0                22
drivers over 110 ps                         26               2,694
drivers to resize                           23               2,434
buffers to add for slew                     3                260
instances added, share of the 3% limit      3 (0.005%)       282 (0.51%)
changes with room within 2 um               26               2,714
changes that move neighbours up to 10 um    0                0
changes with no room within 10 um           0                2
hold cells now, share of cell area          2.73%            2.52%
hold cells after B0, share of cell area     2.73%            2.53%
==========================================  ===============  ===============

For the lane, B0 is a small resize and three buffers, well inside its limits.
For the top, the figures count only what the routed A0 shows. The top does not
yet meet A0 (setup -238.5 ps, 241 pins over 160 ps), and the repair that A0
still needs will change them, so they are a floor. On these figures B0 at the
top would resize about 2,400 cells and add under 300.

Not counted: cells that a resize makes wider than the free room beside them,
setup lost to the added hold cells beyond the check on each end, and moves
that the legalizer makes for neighbours of the added cells.
