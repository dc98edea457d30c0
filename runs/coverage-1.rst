First coverage run
==================

The sign-off command's coverage check ran at both levels on the twelve
testbench runs of ``design.json`` (the eleven earlier runs and ``directed``),
with the RTL of commit ``f595cf9``. The lane level measures ``trsv_lane``
through the top's testbench, as ``dut.g_lane[0].u_lane``::

   signoff run signoff/neap_trsv.toml --only coverage -j 4 --out OUT
   signoff run signoff/trsv_lane.toml --only coverage -j 4 --out OUT

Both levels pass their bars of 90% of lines and 90% of branches, with no
exclusion. The figures before the directed run are from the same check on the
testbench of commit ``f595cf9``, which had the eleven earlier runs.

=========  ========  ===========================  ===========================
level      measure   eleven runs                  twelve runs
=========  ========  ===========================  ===========================
top        lines     98.52% (1,461 of 1,483)      98.99% (1,468 of 1,483)
top        branches  97.54% (635 of 651)          98.16% (639 of 651)
lane       lines     97.91% (891 of 910)          98.35% (895 of 910)
lane       branches  96.30% (390 of 405)          97.04% (393 of 405)
=========  ========  ===========================  ===========================

The directed run adds the overflow and underflow branches of the reduce adder
(``fp_add.sv`` lines 165 to 168), through the rows of ``sum_register`` whose
first reduce overflows to infinity or falls below the smallest normal, the
carry into the upper half of the cycle counter (``dispatcher.sv:303``, through
``long_run``), and a request held at the lane's read port in the cycle of a
short core reset (``lane_fetch.sv:90``).

What no run reaches
-------------------

The same thirteen branches are left at both levels, and no input at the top's
ports can reach them, so none needs a test or an exclusion::

   rtl/lane/fma_row.sv:187          cond_then  assign start_set = wait_valid ? wait_set : stage_set[LAST];
   rtl/lane/fma_row.sv:196          elsif      if (arrive & (wait_valid | ~tree_idle)) begin
   rtl/lane/fma_row.sv:339          if         if (op_product & stage_product[stage] & ...
   rtl/lane/lane_fetch.sv:75..94    spare request register, 4 branches
   rtl/lane/lane_writeback.sv:56..89  spare write entry, 5 branches
   rtl/lane/trsv_lane.sv:495        if         if (xb_wr_valid && !xb_wr_ready) begin

==============================  ==============================================
code                            why no input reaches it
==============================  ==============================================
reduce wait in ``fma_row``      The sequencer spaces reduces by the tree's
                                initiation interval (``REDUCE_GAP``), so every
                                reduce finds the tree idle.
``spacing_ok`` in ``fma_row``   A usage rule. Two products in one slot within
                                six stages would be a sequencer error.
spare request in                ``xb_rd_req_ready`` never falls at the top
``lane_fetch``                  while the lane runs, because the crossbar's
                                read queue holds eight reads, the lane's limit
                                (*Protocol models*, decision 6).
spare write in                  ``xb_wr_ready`` never falls at the top. A lane
``lane_writeback`` and the      writes at most one row every eight cycles (the
held window in ``trsv_lane``    reduce spacing), and a write waits at most
                                three cycles for its bank, so the crossbar's
                                two-entry write queue never fills.
==============================  ==============================================

The spare request and spare write entries would be reached only by a
neighbour of the lane that holds its read or write channel back, which the top
never does. A bench of the lane alone would reach them.

Not checked here: toggle coverage, which the check applies only to RTL
without procedures, and coverage of the netlists.
