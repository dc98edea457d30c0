Second mutant run
=================

The sign-off command's mutant check ran at both levels on the twelve testbench
runs of ``design.json``, with the RTL of commit ``f595cf9``. The draw is the
same as in the first run (*First mutant run*), since no mutated expression
changed::

   signoff run signoff/neap_trsv.toml --only mutants -j 4 --out OUT   (1,024 s)
   signoff run signoff/trsv_lane.toml --only mutants -j 4 --out OUT   (532 s)

The lane level passes both bars. The top passes the control bar and misses the
bar over all modules by one mutant, and the five mutants that it misses are
ones that no input at the ports can tell apart from the design.

=====  ===========  =============  =============  ======
level  draw         first run      this run       bar
=====  ===========  =============  =============  ======
top    all modules  23 of 30       25 of 30       26
top    control      17 of 20       18 of 20       14
lane   all modules  not run        27 of 30       26
lane   control      not run        19 of 20       14
=====  ===========  =============  =============  ======

From the reports::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
   control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Mutant runs simulate the RTL without its assertions, so a mutant counts as
caught only when a check of the testbench fails.

What caught the survivors of the first run
------------------------------------------

=======================================================  ==========================================
mutant                                                   caught by
=======================================================  ==========================================
top 12, ``sram_256x64.sv:18``, ``~test_mode`` of the     ``directed`` (``test_mode``): the pass
chip enable stuck at 1 in store bank 1                   whose writes all fall in test mode, then
                                                         the pass in place that solves from the
                                                         loaded words
top 15, ``reset_sync.sv:13``, first stage of the         ``ahb``: the first write after
``hresetn`` synchronizer never reset                     ``hresetn`` ended after one wait state
top 108, ``neap_trsv.sv:207``, ``~test_mode`` of the     ``directed`` (``test_mode``): the reset
stream handshake gate stuck at 1                         and test-mode port check, ``sol_tvalid``
                                                         1 just after ``test_mode`` rises
lane 8, ``fp_add.sv:46``, ``b_inf`` of FMA row 4's       ``directed`` (``sum_register``): rows in
reduce adder stuck at 0                                  which infinities of both signs meet in
                                                         one element only
lane 17, ``trsv_lane.sv:81``, bit 9 of the lane's        ``directed`` (``product_residual``): a
copy of ``N`` stuck at 0                                 pass of 643 rows, which raised
                                                         ``ERROR.STREAM``
lane 21, ``fp_mul.sv:165``, a carry term of FMA row 1's  ``directed`` (``product_residual``):
multiplier tree stuck                                    results that are the exact low halves of
                                                         products
=======================================================  ==========================================

The new checks were also seen to fail on bad RTL of a scratch copy. With the
carry into the upper half of the cycle counter removed, ``long_run`` failed
with ``CYCLES 949 for a run paused for 66000 cycles``.

Survivors
---------

No test can catch the mutants that are left, because each changes nothing at
the ports under any input that the block accepts.

=======================================================  ==========================================
survivor                                                 why no input shows it
=======================================================  ==========================================
top 8, ``two_entry_queue.sv:46``, reset value of lane    It raises lane 1's ``xb_wr_ready`` only
1's crossbar write queue ``ready_q`` stuck at 1          during the core reset and in the cycle
                                                         after it. The lanes take their reset from
                                                         a register one cycle behind, so lane 1 is
                                                         itself in reset then and offers no write.
top 16, ``dispatcher.sv:303``, bit 13 of                 It shows once a run reaches 2^29 cycles
``cycle_high + 1`` stuck at 0                            (0.48 s of ``clk``). ``long_run`` checks
                                                         the carry into the upper half at 66,000
                                                         cycles.
top 18, ``crossbar.sv:195``, bank 0's access enable      Bank 0 reads word 0 in every idle cycle.
stuck at 1                                               A read's data is taken two edges after its
                                                         grant, before an idle read replaces it,
                                                         and writes keep their own enable.
top 29, ``lane_broadcast.sv:108``, bit 57 of lane 0's    The held sums of elements 0 and 1 are
``sum_q`` inverted                                       never read. A row's ``Dinv`` words are in
                                                         the ring before its first reduce and
                                                         applies issue first, so columns 0 and 1
                                                         always take the bypass and the sum bus. A
                                                         probe counted no read of elements 0 and 1
                                                         in any run, against 400 to 820 of each of
                                                         elements 2 to 5 in ``directed``.
top 30, ``scoreboard.sv:77``, lane 1's head read         Lane 1's ready head read counts as parked
marked parked while ready                                for the cycle before its release. That
                                                         feeds only the deadlock count, which needs
                                                         1,024 cycles in a row, and the read leaves
                                                         the head as it is granted.
top 103, ``lane_sequencer.sv:247``, lane 2 starts a      The row's first reduce still waits for
row's last block while the previous row's tail is        the tail, so the row is written in the
active                                                   same cycle. Only the latency window grows,
                                                         which the RTL assertion catches: with the
                                                         change in every lane on a scratch copy,
                                                         ``short_rows`` failed on
                                                         ``LANE_LATENCY_MAX`` in lane 2.
top 106, ``lane_sequencer.sv:491``, lane 1's sum         Tokens left by a reset act only while the
tokens not reset                                         lane runs, and drain within 19 cycles,
                                                         before a START can reach the core.
lane 1, ``lane_entry_queue.sv:217``, ``pending`` not     The next ``ctl_start`` clears it, and
reset                                                    nothing reads it before.
lane 12, ``lane_fma_array.sv:77``, row 5's zero init     The FMA takes an addend with a zero
0x00002000                                               exponent as +0.
lane 16, ``sram_128x64.sv:27``, a ring macro's read      The macro's output does not change on a
register also loaded on writes                           write, so the register reloads its value.
lane 105 (control), ``fma_row.sv:259``, row 4's          A reduce left by a reset drains from the
``tree_valid`` not reset                                 tree before the lane runs again.
=======================================================  ==========================================

Open: the top's draw over all modules stays at 25 of 30 against a bar of 26,
and tests cannot close it. The sign-off bar for the top is therefore not met.
Not run here: the mutant draws of other seeds.
