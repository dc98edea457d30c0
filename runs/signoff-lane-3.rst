Lane sign-off, run 20
=====================

The lane of run 20 was built from commit ``d7ebabb`` on the RTL of the held-sums
change, with the scan_en and test_mode trees built again after the clock tree.
The sign-off command ran whole on it with
``signoff run signoff/trsv_lane.toml -j 4 --record`` and took 32 minutes.

Before the rebuild, the lane of run 17 was SIGNOFF OPEN on one pin
(``signoff-top-5.rst``)::

    FAIL  electrical   ...  u_value_buffer.u_write_gate.u_icg/SE 168 ps

The tree builder had moved that clock gate from x = 219.5 um beside its
scan_en leaf to x = 107.6 um beside its registers, and no repair times the
constant scan_en nets. With the trees rebuilt after the clock tree, an
``--only slack,electrical`` run on the new lane read::

    FAIL  electrical   13 of 14 items passed, 322 s
            fail pending/slew/*: nothing fails under the pending row trsv_lane:electrical:slew/*: remove the row

The row was removed, and the whole run then passed::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS trsv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (``build/signoff/trsv_lane/report.json``):

==============================  ===========================================
figure                          value
==============================  ===========================================
setup, worst (SS, ``func``)     +39.4 ps
hold, worst                     +7.9 ps (FF), +9.4 ps (SS)
register skew / port skew       30.8 ps / 17.4 ps
clock slew, worst               39.7 ps
mean register latency (SS)      370.2 ps (404 ps on run 17)
power (TT)                      97.88 mW
IR drop                         0.36 % (2.55 mV)
mutants                         27 of 30, control 19 of 20
coverage                        98.4 % lines, 97.1 % branches
DRC                             0 on the 52 of 260 windows that the deck ran
==============================  ===========================================

Open
----

* Three mutants survive in the lane's draw: 1 (``lane_entry_queue.sv:217``,
  ``!rst_n`` stuck at 0 in the clear of ``pending``), 16 (``sram_128x64.sv:27``,
  ``we`` stuck at 0 in the read-pending logic of one diagonal ring macro) and
  control mutant 105 (``fma_row.sv:259``, reset of ``tree_valid`` in row 4).
  Both counts pass their bars; these three have no test of their own yet.
* The DRC deck samples windows, so 208 of the 260 windows were not checked in
  this run.
