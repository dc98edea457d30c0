Project checks on the routed layouts
====================================

Three checks cover what the sign-off command does not: a scan shift through
every chain of the routed netlists, the state of the control outputs in and
after reset, and the targets that no sign-off limit measures. They ran on the
routed lane and top of *Lane routing* and *Top routing*. Each prints one line
a check and ends with ``N passed, N failed``, and exits non-zero on a failure.

=============================  ==============================================
Target                         What it runs
=============================  ==============================================
``make check-scan LEVEL=L``    netlist of ``build/L/final.def``, chain trace,
                               shift simulation in the simulator
``make check-reset``           top RTL and routed lane in four states
``make check-targets``         SLVT and hold cell shares of both levels, the
                               pass-through stages of the top
``make checks``                all of the above, both levels
=============================  ==============================================

Results go to ``build/check``.

Scan shift
----------

The netlist is written from the routed DEF with the platform LEFs, and every
LVT and SLVT cell is given the RVT model, because the kit ships Verilog for RVT
only. The kit's clock gate is left out of the cell models so that the
project's own model is used. The tracer follows each ``scan_in`` bit through
``SI`` to ``QN`` of each scan flop and through buffers and inverters, and at
the top through the lane instances into the lane netlist, which is read with
it. The bench then holds ``scan_en`` and ``test_mode`` at 1, clocks at 10 ns,
shifts a pseudo-random pattern into every bit for twice the longest chain,
and compares each ``scan_out`` bit with the pattern from exactly the chain's
length before, inverted when the chain inverts an odd number of times.

=========  ======  ==============  ================  ==============  ======
level      chains  flops a chain   inversions        bits compared   run
=========  ======  ==============  ================  ==============  ======
lane       8       1,702 to 1,709  1,741 to 2,273    1,725 a chain   5 s
top        40      180 to 1,709    as traced         1,725 or more   21 s
=========  ======  ==============  ================  ==============  ======

Both levels passed (lane 9 passed, top 41 passed). The inversion counts
exceed the flop counts because the repair put inverter pairs on the ``SI``
nets. At the top, chains 0 to 31 run through the routed lane netlist
(1,702 to 1,709 flops), chains 32 to 38 hold 1,474 to 1,479 flops and chain
39 (``hclk``) 180.

To check that the shift fails on a broken link, the ``SI`` of flop
``u_fma_array.g_row[0].u_row.u_mul.exponent_sum_q[2]`` was tied to 0 in a
copy of the lane netlist::

    make check-scan LEVEL=trsv_lane SCAN_NETLIST=build/check/demo/trsv_lane_broken.v \
      SCAN_DIR=build/check/demo/scan_broken

    chain 2: 572 flops, 606 inversions, ends at 0 links after 572 flops at net _009794_
    FAIL trace: chains [2] do not reach their own scan_out
    FAIL chain 2: 2862 bits checked, 2001 wrong, simulator exit 0
    7 passed, 2 failed

Reset
-----

``tests/reset/reset_bench.sv`` runs the top RTL with both clocks at their
periods, holds ``rst_n`` and ``hresetn`` low for four ``hclk`` cycles,
samples every control output for eight more on both clocks, releases both
resets on an ``hclk`` edge and samples for 40 ``clk`` cycles with every input
idle. ``tests/reset/lane_reset_bench.sv`` does the same for the routed lane
netlist with its own reset. An output that is X or Z in any sample fails.

===========  ===============================================  ==========
level        outputs                                          result
===========  ===============================================  ==========
top RTL      ``mat0_tready`` to ``mat3_tready``,              10 passed
             ``rhs_tready``, ``sol_tvalid``, ``sol_tlast``,
             ``ahb_readyout``, ``ahb_resp``, ``irq``
routed lane  ``mat_tready``, ``sts_*``, ``xb_rd_req_valid``,   9 passed
             ``xb_rd_req_hold``, ``xb_wr_valid``
===========  ===============================================  ==========

To check that the bench fails, ``irq`` was driven from a flop without reset
in a copy of the register block (``build/check/demo/ahb_registers_unreset.sv``,
given through ``RESET_RTL``)::

    irq is x at 10.00 ns (in reset)
    ERROR: tests/reset/reset_bench.sv:135: FAIL irq: unknown in 56 samples
    18 passed, 1 failed

Targets
-------

The script reads each routed DEF with the platform LEFs. Cells are counted
without fill, decaps, taps, macros and lanes. Hold repair names every cell
that it inserts ``hold<N>`` (``RSZ-0032 Inserted 2639 hold buffers`` in the
lane's clock tree log), and the share counts those cells' area. The
pass-through registers are measured from their pins in the DEF, and the port
paths are timed at the slow corner on the routed parasitics with the final
constraints, because the final timing report lists only the five worst paths
of each group and none of these.

==========================  ===============  ===============  ===========
target                      lane             top              limit
==========================  ===============  ===============  ===========
SLVT share of cells         4.54% (2,946 of  9.44% (5,265 of  28%
                            64,837)          55,797)
hold cell share of area     2.73% (4,583     2.52% (2,769     7%
                            cells)           cells)
stage 1, pin to register                     196.1 ps, slack  320 ps
                                             +29.5 ps
stage 2, register to pin                     100.0 ps, slack  240 ps
                                             +191.9 ps
farthest stage register                      11.3 um (stage
                                             1), 11.2 um
                                             (stage 2)
==========================  ===============  ===============  ===========

All six checks passed. The input path to stage 1 has lost most of the
placed slack of +327 ps. Hold padding on those inputs is the likely cause,
but the path has not been traced.

With lowered limits (``SLVT_LIMIT=4 HOLD_LIMIT=2.5 STAGE_ONE_LIMIT=150
STAGE_TWO_LIMIT=80``) every check failed once. The lane's lines and the
top's timing lines::

    FAIL slvt_share: 2946 of 64837 cells SLVT, 4.54% against 4.0%
    FAIL hold_area: 4583 hold cells, 276.9 um2, 2.73% of cell area against 2.5%
    FAIL pass_stage_one: 552 paths, longest 196.1 ps from pin to register against 150 ps, worst slack 29.5 ps
    FAIL pass_stage_two: 552 paths, longest 100.0 ps from register to pin against 80 ps, worst slack 191.9 ps
    0 passed, 6 failed

Not run
-------

The reset check covers the top RTL and the routed lane, not the routed top.
The scan check shifts only and captures nothing, and it runs on RVT models
for every threshold without delays. The hold share is the A0 figure, and
the target applies after the B0 ECO, which does not exist yet. The checks are not
yet called from ``make signoff``.
