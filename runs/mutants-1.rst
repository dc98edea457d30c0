First mutant run
================

The sign-off command's mutant check ran once on the top, with all eleven
testbench runs passing on the RTL of commit ``db504e5``
(``signoff run signoff/neap_trsv.toml --only mutants -j 4``, 1,003 s). It is
not part of CI yet, because the draw over all modules misses its bar.

============  ========  ========  ==========  ======
draw          caught    survived  equivalent  bar
============  ========  ========  ==========  ======
all modules   23 of 30  7         1           85%
control       17 of 20  3         0           70%
============  ========  ========  ==========  ======

The control draw passes at 85%. The draw over all modules reaches 76.7%,
three catches short of 26. Each survivor needs a better test, not a change of
the design:

============================================================  ==========================================
survivor                                                      test that would catch it
============================================================  ==========================================
``two_entry_queue.sv:49``, reset value of a write queue's     a write offered in the first cycles after
``ready_q`` stuck at 1                                        the core reset
``sram_256x64.sv:18`` and ``neap_trsv.sv:207``, the           a run that raises ``test_mode`` and checks
``test_mode`` gates stuck                                     that every handshake output and macro
                                                              chip enable goes low
``reset_sync.sv:13``, first stage of the ``hresetn``          a check of the exact release cycle of the
synchronizer without reset                                    AHB-Lite reset against ``hclk``
``dispatcher.sv:303``, bit 13 of the upper cycle counter      a run longer than the workload, or a
                                                              check of the counter's carry
``crossbar.sv:195``, a bank's access enable stuck at 1        a store read after load or unload that
                                                              meets an idle bank
``lane_broadcast.sv:108``, bit 57 of the returned sums        sums of element 1 whose exponent bit 2
                                                              changes the result
``scoreboard.sv:77``, ``head_ready`` of lane 1 stuck at 0     a parked read of lane 1 released by its
                                                              ready bit
``lane_sequencer.sv:247`` and ``:491``, tail gate and a       a short row behind a finishing row, and a
row's reset                                                   core reset in mid-pass on lane 0
============================================================  ==========================================

The lane level's draw was not run.
