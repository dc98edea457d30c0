Register block across hresetn: the RTL change and its relayout (runs 24 to 27)
===============================================================================

Commit ``d6b11f0`` changed the top's register block, status crossing and
reset control, and added a test of each mend to the ``ahb`` run. The lane's
RTL did not change. The top was laid out again from synthesis, and both
levels were signed off again in A0 and B0.

Causes and mends
----------------

=====  =====================================  ======================================  ===================================
item   seen on the previous RTL               cause                                   mend
=====  =====================================  ======================================  ===================================
1      a START as the first transfer after    ``busy_q``, ``unloading_q`` and their   both levels cleared by the core
       ``hresetn`` was answered OKAY while a  ``hclk`` synchronizers were cleared     reset alone; the synchronizer of
       command was still in the core, then    by the crossing reset, which includes   the core reset on ``hclk`` has
       dropped by the dispatcher              ``hresetn``                             no reset
2      the counters read 0 after a command    the run-end event was sent only while   the event is sent at every run
       that ran through ``hresetn``           ``reporting`` was 1                     end, and only DONE is gated
3      transfers presented while ``hresetn``  ``capture`` not qualified by the        ``capture`` includes the pin
       was low were answered with wait        reset, and the response flops have no
       states and ERROR                       reset
4      BUSY stayed 1 for two to four          BUSY included the command crossing's    an ABORT already in the crossing
       ``hclk`` edges after DONE when an      handshake, which an ABORT sent just     is left out of BUSY
       ABORT lost the race with the run's     before the end outlasts
       end
=====  =====================================  ======================================  ===================================

The tests of the ``ahb`` run, on the previous RTL (commit ``a2cca6f``) with
the new testbench, failed as follows (excerpt)::

    ERROR cycle 10266: test ahb pass 4: COLUMNS 0, expected 115
    ERROR cycle 10288: test ahb pass 4: counters miss the run of a command started before hresetn
    ERROR cycle 11110: test ahb pass 6: ABORT ending 2 edges before DONE, STATUS reads: STATUS reads BUSY after DONE, at edges D+1 D+3
    ERROR cycle 11566: test ahb pass 7: ABORT ending 2 edges before DONE, next command: ERROR for CONFIG written from the edge at which irq rises
    ERROR cycle 15666: test ahb pass 17: AHB reset with transfers: 6 edges after the fourth without OKAY, first readyout 0 resp 0 at edge 5
    ERROR cycle 16091: test ahb pass 18: first read after hresetn, with the command in its load: STATUS 0x00000000, BUSY expected
    ERROR cycle 16168: test ahb pass 18: START as the first transfer after hresetn, with the command in its load, answered OKAY
    %Error: rtl/top/dispatcher.sv:140: Verilog $stop

The dispatcher's assertion stops that run, so the later trials of item 1 (the
command in its run phase, a STATUS read as the first transfer) ran only on
the new RTL. For item 4, an ABORT that ends 2, 3 or 4 ``hclk`` edges before
DONE loses the race on both RTLs, and one that ends 5 edges before wins it.
On the new RTL the ``ahb`` run and the other eleven runs pass (``make sim``,
4 threads).

Relayout of the top
-------------------

The lane's inputs did not change, and its flow rebuilt the lane of run 20
byte for byte (setup +39.4 ps, hold +9.4 ps at SS in sign-off, as before).
The top was laid out again from synthesis, at 8 threads.

=====  ============================================  ==================================================
run    change                                        outcome
=====  ============================================  ==================================================
24     the RTL of ``d6b11f0`` without its change of  global route setup -34.3 ps; stopped in detailed
       the core-running synchronizer                 route: 369 M7 shorts between four scan nets of
                                                     lane 1 (``scan_out[12]``, ``[14]``,
                                                     ``scan_in[12]``, ``[15]``) stayed over nine
                                                     iterations, in one gcell column at x 350 um on
                                                     the lane's south edge
25     the RTL of ``d6b11f0``, and the route-clean   global route setup -2.8 ps; lost in detailed
       step of ``ca086d3``                           route when its machine was shut down
26     as run 25 (same inputs)                       global route setup -2.8 ps; detailed route left
                                                     3 shorts, the route-clean retries 4 and then 8,
                                                     and the stage stopped with FLW 964
27     run 26 with the pass-through registers in a   0 router violations; sign-off below
       checkerboard (``ff10023``)
=====  ============================================  ==================================================

The shorts of run 26 all lay at x 394.2 to 394.4 um, y 123 to 130 um, on M4
and M2, between the D and SI nets of first-stage registers::

    violation type: Short
        srcs: net:net5845 net:net5850
        bbox = (394.2250, 127.3440) - (394.3730, 127.3680) on Layer M4
    violation type: Short
        srcs: net:_03661_ net:net5897
        bbox = (394.2310, 128.8260) - (394.3310, 128.8440) on Layer M2

The first-stage registers stood in columns, one above the other in every row
of the band, and their D and SI pins sit on M2 at the same x in each cell, so
the access of every row in a column competed for one track. The route-clean
retries could not mend that by routing again, and the reach of the second
retry only added nets to the crowd. Run 27 starts the slots of odd rows one
slot further in, so no two registers stack. Its detailed route ended with 0
violations, and the route-clean step found none to route again.

Sign-off of run 27
------------------

The lane's runs gave SIGNOFF PASS in A0 (28 checks) and B0 (29 checks), with
the figures of run 20. The first runs of the top (A0 and B0, at 4 threads)
failed on rows of ``signoff/pending`` that no longer matched: setup and slew
of the A0 top and setup of the B0 top now pass, and the B0 top's frozen
exceptions still named the cells of run 20. Those runs were stopped once the
timing and clock groups had reported, the rows and the exceptions were
renewed (commits ``da6149c`` and ``00759c1``), and both ran again whole, at
6 threads. When this record was written, both had reported every group but
``drc``, which was still running, so their verdict lines are not recorded
here. The open items of those runs::

    OPEN  placement    3 of 4 items passed
            error legal: check_placement gave no verdict
    OPEN  clocks       14 of 16 items passed, 5497 s
            fail port_skew/func/SS/clk: 0.08189 ns (at most 0.045), u_passthrough.data_stage1[200]$_DFF_P_/CLK at 0.523, mean 0.6049; 493 of 3511 port registers over
            fail port_skew/func/TT/clk: 0.055581 ns (at most 0.045), u_passthrough.data_stage1[200]$_DFF_P_/CLK at 0.3755, mean 0.431; 48 of 3511 port registers over

and for the B0 top::

    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 3 pins over; worst port_band_buffer44111/A 0.1157 ns (at most 0.11), load_slew38494/A 0.115 ns (at most 0.11)
    OPEN  slack        42 of 43 items passed
            fail output_setup/func/SS: -0.061537 ns (at least 0), u_sol_slice.out_data[47]$_DFFE_PP_/QN to sol_tdata[47]; 3 of 836 endpoints miss, by 0.1147 ns in all
    OPEN  clocks       14 of 16 items passed, 5839 s
            fail port_skew/func/SS/clk: 0.081903 ns (at most 0.045), u_passthrough.data_stage1[200]$_DFF_P_/CLK at 0.5208, mean 0.6027; 494 of 3511 port registers over

==============================  ====================  ====================
figure                          run 20                run 27
==============================  ====================  ====================
A0 top setup at SS (sign-off)   -33.7 ps              met
A0 top slew, 160 ps             21 pins over          met
port skew at SS, 45 ps          45.35 ps              81.9 ps
flat skew of the core domain    88.8 ps               123.1 ps
flat setup A0, B0               -40.3, -93.1 ps       -24.1, -129.3 ps
B0 top setup (outputs)          -31.8 (-10.6) ps      met (-61.5 ps)
B0 top slew, 110 ps             3 pins, 119.6 ps      3 pins, 115.7 ps
clock pins over 70 ps           41, worst 88.4 ps     56, worst 97.6 ps
pass-through stage one target   missed by 35.0 ps     met (188.6 ps)
CI setup of the top             -29.3 ps              -3.1 ps
==============================  ====================  ====================

The port skew and the flat skew come from the same cause. The input port
registers' clusters are clocked early by ``PORT_CLOCK_LEAD`` in place of hold
buffers, and on the tree of run 27 the first pass-through stage came out 82
ps ahead of the mean at SS. B0 keeps that tree. The B0 ECO repairs slew at
110 ps with no setup recovery, and on three solution outputs its repair
strung about ten buffers, which turned their setup negative. Neither was
mended here.

Mutants that survived on the A0 top of run 27 and have no test of their own yet (the
count passes its bar)::

    survivor 8 (all): rtl/top/two_entry_queue.sv:46: the value after 'if (!rst_n) begin' stuck at 1, in the logic of u_crossbar.g_lane_queue[1].u_write_queue.ready_q
    survivor 16 (all): rtl/top/dispatcher.sv:303: bit 13 of 'cycle_high + 16'd1' stuck at 0 in 'if (cycle_low_full) begin', in the logic of u_dispatcher.cycle_high (Yosys's $mux, pin B, bit 13 of 16)
    survivor 18 (all): rtl/top/crossbar.sv:195: u_crossbar.write_next[0] stuck at 1 in 'write_next[b] | host_read_here[b]', in the logic of u_crossbar.access_next
    survivor 30 (all): rtl/top/scoreboard.sv:77: u_dispatcher.u_scoreboard.head_ready[1] stuck at 0 in '~head_ready', in the logic of u_dispatcher.u_scoreboard.parked_q (Yosys's $not, pin A, bit 1 of 4)
    survivor 103 (control): rtl/lane/lane_sequencer.sv:247: '~tail_active' stuck at 1, in the logic of g_lane[2].u_lane.u_sequencer.tail_free_block
    survivor 106 (control): rtl/lane/lane_sequencer.sv:491: g_lane[0].u_lane.u_fma_array.g_row[0].u_row.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of g_lane[1].u_lane.u_sequencer.token_valid
