============
Verification
============

NEAP-TRSV is verified at its ports by one self-checking testbench,
``tb/neap_trsv_tb.sv``. It drives the four matrix streams, the right-hand side
stream and the AHB-Lite bus, takes the solution stream, and compares every
solution bit for bit with the reference model. The lane is verified through the
same testbench, as ``dut.g_lane[0].u_lane`` of the top (``designs/trsv_lane.json``).
The testbench reaches no signal inside the design, so every check below rests on
the ports and on the assertions that the RTL carries.

The protocol models that fixed the dispatcher's rules are described in
*Protocol models*, and the FP32 unit benches and the lane smoke test in the
README.

Testbench
=========

===============================  ===============================================
file                             contents
===============================  ===============================================
``tb/neap_trsv_tb.sv``           clocks, resets, the design, the runs and the
                                 register sequences of each run
``tb/tb_matrix_source.sv``       one matrix stream, with gaps, stops and a jump
                                 to any beat
``tb/tb_rhs_source.sv``          the right-hand side stream, likewise
``tb/tb_solution_sink.sv``       the solution stream, which compares each beat
                                 with the expected row, data and ``tlast``
``tb/tb_ahb_master.sv``          AHB-Lite transfers, with the wait states and
                                 ERROR responses of *Interface*, section
                                 "Transfers and error responses"
``tb/tb_reset_check.sv``         stream ports while ``rst_n`` is low or
                                 ``test_mode`` is high
``tb/tb_passthrough_check.sv``   random data on ``mrb_in_*``, compared with
                                 ``mrb_out_*`` two cycles later
===============================  ===============================================

``clk`` runs at the period given by ``+period_ns`` (0.9 ns by default) and
``hclk`` at 2.5 ns, with a phase that drifts against ``clk``. Every run ends with
``BENCH PASS``, or with ``BENCH FAIL`` and its error count. It stops at 40
errors, and its watchdog stops it at a cycle limit that each run sets.

Cases
=====

Each run reads its streams and expected results from a case folder in
``tests/cases``. ``model/gen_cases.py`` writes every folder from the reference
model ``model/trsv_model.py``, and each file it writes says so on its first
line. After you change a case, run the generator from the repository root and
commit its output with it::

   python3 model/gen_cases.py            # every case
   python3 model/gen_cases.py own_row    # one case

A case holds one or more passes. ``meta.hex`` gives, for each pass, its
``CONFIG`` and ``ROWS``, the first beat of each stream, the beat counts, the
expected ``COLUMNS`` and ``ROWS_DONE``, and a marker beat at which a run may
pause a stream. ``lane0.hex`` to ``lane3.hex`` hold the matrix beats, whose
values the sources compute with the generator's own hash, ``rhs.hex`` the load
beats and ``sol.hex`` the expected unload. A pass that is aborted or cut by a
reset has no expected unload, and the next pass loads every row again.

Checks
======

Every run makes these checks all the time:

* Each solution beat matches the model in row, data, ``tlast`` and reserved
  bits. Rounding, the order of the slot sums and signed zeros are all compared.
* No stream beat is taken before its command may take it. A START opens the
  next pass's beats only once the previous unload has sent ``tlast`` and, for
  the matrix streams, once the load has ended.
* Every AHB-Lite transfer has exactly one wait state (up to three for the first
  after ``hresetn``), an idle bus is answered OKAY with no wait state, an
  ERROR response takes two cycles, and from the fourth ``hclk`` edge of
  ``hresetn`` the bus reads OKAY with no wait state.
* ``irq`` is low whenever no interrupt is enabled, and follows ``IRQ_STATUS``
  and ``IRQ_ENABLE``.
* While ``rst_n`` is low, and while ``test_mode`` is high, every
  ``matL_tready``, ``rhs_tready`` and ``sol_tvalid`` is 0, from 10 ps after the
  pin changes.
* ``mrb_out_*`` equals ``mrb_in_*`` of two cycles before, in every cycle.

After each pass the run checks ``COLUMNS`` and ``ROWS_DONE`` against the model,
``CYCLES`` against the busiest lane's column count and the time from START to
DONE, and that ``BUSY`` and ``ERROR`` read 0. ``end_checks`` then checks that
every stream has sent or taken all its beats.

The RTL asserts the 64-cycle latency budget of *Specification*, section
"Latency budget", on every row, in the lane (``LANE_LATENCY_MAX``) and at the
top (``TOP_LATENCY_MAX``), along with its own usage rules. A failed assertion
fails the run. The testbench turns the assertions on at the first release of
``rst_n``. The lanes take their reset from a register of the top, so a top
netlist that starts from a random state runs its lanes for one cycle before
they are reset, and that cycle is not judged.

Runs
====

``design.json`` lists twelve runs, all of which sign-off runs at both levels.
The times are from one sign-off bench run on the project machine.

==================  ===========================================================  ======
run                 what it covers                                               time
==================  ===========================================================  ======
``workload``        the 27-point stencil over 1,024 rows of 6x6 blocks, and      2.5 s
                    ``FIGURE solve_rate_pct``
``backward``        a forward pass that leaves ``y`` in the store, then a        0.7 s
                    backward pass without a load
``mixed``           forward and backward passes with gaps in every stream and    0.4 s
                    shuffled load order
``short_rows``      one block a row, rows without blocks, a single row with      0.8 s
                    three ``nop`` lanes, and short rows of mixed sizes
``long_rows``       two rows of 43 blocks, longer than a buffer half             0.3 s
``bank_collision``  every lane solving and reading the same bank at each step    0.2 s
``fp_specials``     NaN, infinities, zeros, subnormals, overflow and             0.1 s
                    cancellation
``deadlock_abort``  a deadlock and its abort, a 3,000-cycle stream pause, a      1.5 s
                    late lane, an abort in the load, a stream error
``core_reset``      ``rst_n`` in the load, the run and the unload                0.3 s
``ahb``             registers, ERROR responses, writes while ``BUSY``,           2.2 s
                    ``hresetn`` in a run and right after START, a write in the
                    first cycle after ``hresetn`` rises, transfers presented
                    while ``hresetn`` is low, the counters of a command run
                    across ``hresetn``, START or a STATUS read as the first
                    transfer after ``hresetn`` with a command in its load or
                    run, and ABORT ending 2 to 5 ``hclk`` edges before DONE
``pass_boundary``   a START during a held unload, and a load stalled behind it   0.9 s
``directed``        the directed cases below, one after another                  10.2 s
==================  ===========================================================  ======

The twelve runs take about 19 s together at the top and 21 s at the lane
level, against the limit of 40 s. The ``ahb`` time is that of commit
``d6b11f0``, measured beside layout and sign-off runs, in which the twelve
runs took 34 s together.

Directed run
============

The directed run works through eleven cases, each from its own case folder and
with every stream moved back to its first beat. Where a section holds one lane
back, every matrix stream stops at the end of each pass, because a source never
withdraws a beat that it offers.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - section
     - stimulus
     - what must hold
   * - ``dispatch_read_order``
     - Rows 4 and 5 (3x3) on lane 0 while lanes 1 to 3 write rows 0, 8 and 12
       into bank 0. Lane 0's stream is released 0 to 31 cycles after lane 1
       starts, one pass for each offset.
     - Rows 4 and 5 are solved from their own ``b``, so lane 0's responses
       came back in request order.
   * - ``abort_write_in_flight``
     - The four lanes write bank 0 in one cycle. ABORT goes 44 to 75 cycles
       after the first beat, across the first grant (about 70 cycles after the
       run begins), and START is written again until the block takes it.
     - The next pass, started as soon as ``BUSY`` falls, solves every row. A
       write of the aborted pass that landed in it would replace a new ``b``.
   * - ``abort_held_read``
     - Lane 0 parks a read of ``x(0)``, whose row lane 1 never sends. ABORT
       goes 8 or 9 cycles after START, and lane 0's stream is released 4 to 19
       cycles after START, so the read is issued before or after the abort.
     - ``BUSY`` falls, lane 1's stream is drained, no interrupt is raised,
       ``ROWS_DONE`` is at most 2, and the next pass completes.
   * - ``own_row_dependency``
     - Every row on lane 0, each reading the one before it, forward and
       backward.
     - No ``ERROR.DEADLOCK``.
   * - ``cross_lane_finish``
     - Review finding R20. Lane 0 has rows 0 and 2, lane 1 rows 1 and 3, row 2
       reads ``x(1)`` and row 3 ``x(0)``, at 16 offsets between the two
       streams, then two chains that cross at every row.
     - Every pass finishes with correct solutions, and every latency
       assertion holds.
   * - ``sum_register``
     - Right-hand sides with exponents from 110 to 140, with 50% gaps in the
       matrix streams. Then rows in which one element's first reduce
       overflows to either infinity, falls below the smallest normal, or adds
       infinities of both signs at one of the three levels of the reduce
       tree, in every element of every lane, with an identity ``Dinv``.
     - Correct solutions. ``Dinv`` columns 2 to 5 issue from the held sums,
       and each special element reaches ``x(r)`` on its own.
   * - ``short_tail``
     - Short rows whose blocks are ready at once, round robin and on lane 0,
       with 0%, 25% and 60% gaps.
     - Correct solutions and the latency assertions.
   * - ``test_mode``
     - ``test_mode`` raised for 60 cycles over a waiting solution beat, during
       a load with the right-hand side paused, and at the start of a run with
       every matrix stream paused. Then a pass whose rows all read ``x(0)``,
       which lane 0 sends last, with ``test_mode`` raised 20 cycles after it.
     - The stream ports read 0 in test mode and are ready or valid again
       after it. The pass in test mode ends with DONE, and a pass in place
       behind it solves from the loaded words, because no write reached the
       store.
   * - ``short_reset``
     - A core reset of 12 ``clk`` cycles (10.8 ns, just over four ``hclk``
       cycles) with lane 0 at beat 40, 120, 190 and 260 of its pass, and
       START at once after it.
     - The pass after each reset is correct.
   * - ``product_residual``
     - A pass of 643 rows (``N`` with bits 9 and 1 set). In every row but the
       first four, ``b(r)`` is the rounded product of the first column of its
       block with ``x(c)``, so the first FMA of the row leaves only the
       rounding error of that product.
     - Every result, in every element, is the exact low half of one product,
       and no row near ``N`` raises ``ERROR.STREAM``.
   * - ``long_run``
     - Lane 0 paused in mid-row for 66,000 cycles while the other lanes wait
       on its rows.
     - No ``ERROR.DEADLOCK``, and ``CYCLES`` is at least 66,000, so the lower
       half of the counter carried into the upper half.

Running the testbench
=====================

You run the sign-off bench at each level from the repository root, each with an
output folder of its own::

   signoff run signoff/neap_trsv.toml --only lock,design,bench -j 4 --out OUT
   signoff run signoff/trsv_lane.toml --only lock,design,bench -j 4 --out OUT

Each takes 4 to 5 minutes, most of it to build the testbench. ``make sim``
builds the testbench and runs each run of ``SIM_TESTS``, and ``make sim
TEST=directed`` runs one. A run's log is ``OUT/bench/run.test=NAME.log``, and the
command beside it repeats the run.

Coverage and mutants
====================

``--only coverage`` and ``--only mutants`` measure the runs above at each level.
The figures, the code that no run reaches and the mutants that no run catches
are recorded in ``runs/coverage-1.rst``, ``runs/mutants-2.rst`` and
``runs/mutants-3.rst``. The RTL
assertions are not part of a mutant run, so a mutant must be caught by a check
of the testbench.

Proof of the broadcast's held sums
==================================

The broadcast unit of a lane holds the sums of elements 2 to 5 of a row's first
reduce for its ``Dinv`` columns. Columns 0 and 1 always take their sums from
the bypass and the sum bus, because the row's ``Dinv`` words are in the ring
before its first reduce and applies issue first. The sequencer asserts that no
column reads a held sum of element 0 or 1, and ``make formal-held-sums`` proves
that property on the sequencer by k-induction (SymbiYosys with Yices, depth
40). The harness in ``tests/formal/held_sums`` adds two assumptions, that the
ring holds the next word once the first token is within three cycles of its sum
and that an entry has 1 to 6 columns, and the invariants that the induction
needs. The assumptions rest on the ingress and the ring's write queue and are
argued, not proved, in ``runs/mutants-3.rst``. With
``FORMAL_PATCH=tests/formal/held_sums/early_apply.patch``, which lets applies
issue one cycle before the ring is known to hold their words, the proof fails.
The proof is not part of CI.
