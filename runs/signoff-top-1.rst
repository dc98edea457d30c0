Top sign-off run
================

The sign-off command ran whole on the routed top of run 6
(``route-top-2.rst``) with ``signoff run signoff/neap_trsv.toml -j 4
--record``, from a clean checkout of commit ``70470f6`` with the testbench's
two reset changes of ``185904f`` applied, and the lane's views of commit
``44db761``. The checkout has no lock folder beside it, so the lock check
reads N/A there (``signoff lock`` in the repository: LOCK PASS).

Results
-------

========================  ==========================================================
check                     result
========================  ==========================================================
size, placement, grid     PASS
design, bench, coverage   PASS
lvs, equiv, rtl           PASS
parasitics, slack,        PASS: setup and hold met in both modes at SS, TT and FF
corners
macros, power, routing    PASS
structure                 FAIL: 234 unread inputs, 54 constant outputs (mended in
                          the settings since)
crossings                 FAIL: one unlisted reset crossing (mended since)
electrical                FAIL: 102 pins over 160 ps at SS, 13 ports unbuffered
ir                        FAIL: 3.01% on VDD, 2.50% on VSS, against 2%
gatesim                   FAIL: 22 of 22, a lane RTL assertion at time zero
========================  ==========================================================

The run had not finished the remaining checks (drc, clocks, sdc, mutants,
levels and the record) when the session ended, so its verdict is not on
record. The top's mutant draw ran on its own with the same testbench
(``mutants-2.rst``): 25 of 30, against 26.

Misses and their causes
-----------------------

``structure`` failed on 234 unread inputs and 54 constant outputs: the
AHB-Lite address bits above 7, ``HBURST``, ``HPROT`` and ``HTRANS[0]``, which
the register map ignores, and the reserved bits of the matrix, right-hand side
and solution beats. They are now listed under ``[[allow]]`` with the
interface's reason (commit ``09a3c7c``), which this run did not yet read.

``crossings`` failed on one unlisted crossing, from ``rst_n`` to the stream
handshake gates' own reset synchronizer (``u_reset.u_port_reset``). That
synchronizer now stands in the core reset's ``[[crossing]]`` entry (commit
``71e9da6``).

``electrical`` failed on slew and on port buffers::

    fail slew/func/SS: 102 pins over; worst sol_tdata[203] 2.107 ns (at most 0.16)
    fail port_buffers: 13 ports meet logic with no buffer or pad between:
         ahb_addr[0], ahb_addr[1], ahb_wdata[16], ahb_wdata[17], ahb_wdata[18] and 8 more

Of the 102 pins at SS, 54 are the reserved ``sol_tdata`` bits behind one port
buffer, 7 are the ``scan_en`` and ``test_mode`` pins of the lanes, whose
rebuilt top trees span the die with too few levels, and most of the rest are
inputs that enter logic straight from the pin. The top gives input ports no
buffer (``DONT_BUFFER_PORTS``), because every input was meant to end on a
register in the spine; 13 of them reach a gate first, across about 100 um of
wire from the die edge. The fixes are a buffer at the spine edge for each such
input, one buffer for each far output port (tried in run 7, which did not
route), and a span limit on the top's test port trees that counts the lane
pins.

Figures
-------

The drop check fed each rail at the 117 points of the bump file, and found
the worst drop at the store macros::

    fail drop/VDD: 3.0091 % (at most 2), 21.1 mV at u_store.g_bank[1].g_macro[0].u_sram.u_macro (98.108, 148.176)
    fail drop/VSS: 2.4989 % (at most 2), 17.5 mV at u_store.g_bank[3].g_macro[0].u_sram.u_macro (462.824, 147.792)

The gate-level simulation fails at time zero in every run::

    %Error: lane_fma_array.sv:111: Assertion failed in neap_trsv_tb.dut.u_g_lane[0].u_lane.u_fma_array

At the top the lanes run as RTL under the top's netlist, whose state starts
random, and the lanes' usage assertions are judged before the resets have
acted. The lane's own gate-level run, with the top as RTL, passes all 22
runs (``signoff-lane-1.rst``).
