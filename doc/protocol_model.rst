Protocol models
===============

The dispatcher, the crossbar and the solution store carry a small memory protocol between the four lanes and the store. A lane reads b(r) at the start of row r and x(c) for each off-diagonal block L(r,c) on its read channel, and writes x(r) on its own write channel. A read of x(c) is held by the dispatcher until ready(c) is set, and ready(c) is set only after the write of x(c) has been performed in its bank. Each bank serves one access per cycle, writes before reads. A pass ends when every row has been written. Around the pass, the command flow loads right-hand sides into the store, unloads solutions from it, and lets the host abort.

This protocol is model-checked in Murphi before the dispatcher RTL is written. Two models are kept in ``model/murphi``, and you run both with::

    make model

The target needs ``rumur`` (``apt-get install rumur``) and a C compiler. A missing tool fails the target.

Running the models
------------------

``make model`` runs eleven checks one after the other. Four are the models as written and must pass. Seven switch one protocol rule off and must be caught by the check that guards it, so you can see that the checks still bite. For each run the target generates the verifier with rumur, compiles it with ``-O2 -mcx16``, runs it with a limit of five minutes and prints the verifier's progress and a result line. It ends with a line such as ``model: 11 passed, 0 failed`` and exits non-zero if any run failed. A run that hits the time limit counts as failed.

The run directory is ``build/model``. There you find, for every run, the model variant that was checked (``NAME.m``) and the verifier's full output (``NAME.log``), which holds the counterexample trace when a check fails.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``MODEL_THREADS``
     - 2
     - verifier threads
   * - ``MODEL_LIMIT``
     - 300
     - time limit per run in seconds

What the models contain
-----------------------

Both models have two lanes, two banks and three rows, with separate read and write channels on each lane port. Row r is in bank r mod 2. This is the smallest size at which two lanes can collide on one bank, a lane can hold two rows that use different banks, and a row can wait on rows of both lanes. Each command picks a plan: a set of dependencies among the three rows (eight sets, forward, so row r may depend only on rows below it) and an assignment of the rows to the lanes in any stream order (24 plans). The normal runs keep the plans that follow one global topological order. The constant ``INVALID_ORDERS`` lets every plan through.

The message model (``messages.m``) describes the protocol as messages that happen in any order and after any delay:

* the host starts a command, loads right-hand sides in any row order, sends the matrix streams row by row (a lane without rows gets a nop beat), reads the unload, and may abort in wait, load or run;
* a lane issues b(r) and then x(c) for each block of a received row, takes its responses and writes x(r) once all responses of the row are in;
* the dispatcher parks each lane's reads in one queue per lane and grants the head read when its hold allows and no write waits for its bank;
* a bank performs writes before reads, and the scoreboard sets ready(r) in a later step;
* the deadlock detector applies the rule of the specification.

A message that a state does not expect is an error: a response that the lane did not request, a write outside its pass, a load write during an unload that has not finished, or a start while a lane is busy.

The pipeline model (``pipeline.m``) is the same protocol cycle by cycle. One rule is one clock edge, and the host's stream beats, each lane's completion of a row and the abort are free inputs of that edge. It holds every table and register of the dispatcher and the crossbar:

.. list-table::
   :header-rows: 1

   * - state
     - size in the model
     - rule
   * - ready scoreboard
     - 3 bits
     - cleared at run start, set on the edge after the bank performs the write
   * - park queues
     - 6 reads per lane
     - in request order, only the head arbitrates
   * - lane request and write flops
     - one each per lane
     - valid held until the transfer
   * - write input flops
     - one per lane
     - ``xb_wr_ready`` is a flop, high when the write input flop will be empty
   * - bank access registers
     - one per bank
     - the grant, performed by the SRAM on the next edge
   * - read data stages
     - two per bank
     - the SRAM wrapper's latency
   * - response flops
     - one per lane at the top, one in the lane
     - no back-pressure
   * - round-robin pointers
     - one for writes and one for reads per bank
     - reset to lane 0 at run start, moved past the winner
   * - deadlock count
     - 0 to 4
     - stands for the count of 1,024
   * - ``ctl_start``, ``ctl_abort``
     - two edges to the lane
     - a top flop and the lane's input flop

It has only the stalls that the specification states (a parked head read holds the lane's later reads, writes go before reads at a bank, one access per bank per cycle) and no bypass. In particular no read sees a write before its ready bit is set.

What the models check
---------------------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - A store word is written only by the lane that owns its row in the current pass, at most once per pass, and never after the deadlock error. No load writes during a run or during an unload that has not sent tlast. A write of an aborted pass never reaches the store in a later pass.
   * - data
     - A read of b(r) returns the pass's input, a read of x(c) returns x(c) of this pass (never b(c) or a value of an earlier pass), and the unload returns x(r) of the finished run for every row.
   * - order
     - Every response matches the oldest outstanding read of its lane. At most one response reaches a lane per cycle. ready(r) is set only when the bank holds x(r).
   * - deadlock
     - With a valid order the deadlock error never rises. Once it rises no row is written in that pass. In the message model every stuck pass with its streams complete meets the deadlock condition, and a valid pass whose streams are complete always has a next step. The deadlock error is reached with an invalid order (a cover).
   * - recovery
     - From every state of the message model an idle state can be reached (a liveness property). In the pipeline model no read stays parked outside a run, and a state that no input can leave is an error.

The message model checks the first liveness property above, because rumur proves it there in under a minute. In the pipeline model the same proof took more than ten minutes, so that model instead relies on rumur's check for states that no input can leave. Within a pass every counter of the model only moves forward, so a pass that cannot finish would stop in such a state.

Results
-------

The figures are from ``make model`` on the project machine with two verifier threads. Each run also needs about 10 s to generate and compile its verifier, and the whole target takes about seven and a half minutes.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - states
     - rules fired
     - time
   * - ``messages``
     - valid orders, load, unload, abort
     - 113,676
     - 392,603
     - 68 s
   * - ``messages_invalid_order``
     - every order
     - 182,154
     - 618,639
     - 92 s
   * - ``pipeline``
     - valid orders, no abort
     - 108,123
     - 180,774
     - 21 s
   * - ``pipeline_abort``
     - valid orders, abort on any cycle
     - 610,969
     - 1,594,769
     - 129 s

The pipeline model runs twice. With aborts allowed, the abort input can always leave a pass that is stuck, so only the run without aborts can show a pass that cannot end.

Decisions the models fix
------------------------

The specification leaves a few points open that the models had to settle. The dispatcher RTL is built to these.

#. Every read of a lane, held or not, enters the lane's park queue in request order, and only the head can leave. A read of b(r) behind a parked read waits for it. It is never held on a ready bit, but it does not overtake.
#. Only the head read of a lane arbitrates, and the next read arbitrates after the head has been granted. The latency from grant to response is fixed, so responses come back in request order without a reorder buffer. Several reads of one lane may be in flight.
#. A new command's load and run wait until the lanes are idle and the crossbar is empty: no read in a park queue, a bank register, a read data stage or a response flop, no write in a lane's write flop or the write input flop, and no ready update pending.
#. At an abort the dispatcher empties the park queues and drops every read request that arrives until the drain ends. Writes that arrive after the abort are accepted and performed. Reads already granted complete, and a lane drops every response while it is not running.
#. A lane is idle only after it has taken its tlast beat. A run can therefore end at its last ready bit while a lane without rows still waits for its nop beat, and the next command waits for that beat.
#. The park queue holds eight reads, the lane's limit of outstanding reads, so ``xb_rd_req_ready`` never has to fall.
#. The round-robin pointers are reset to lane 0 at the start of a run, with the scoreboard, so that runs repeat exactly.
#. Ready bits mean nothing between runs. A late write of an aborted pass may set one, and the next run's start clears it.
#. An abort in the cycle in which the run ends takes priority, and the pass drains. Either choice is safe.

Counterexamples
---------------

Each counterexample below was found by a model and is closed by the rule named. Each one also gives a directed test of the top-level testbench, and the four tests run in its ``directed`` run (see *Verification*, section "Directed run"). The switch that reopens it is kept in the model and is exercised by ``make model``.

**Responses out of order.** The first message model read "hold = 0 reads go at once" literally, and let a lane's reads to different banks wait at their banks independently. With no dependencies and all three rows on lane 0, the reads of b(0) (bank 0) and b(1) (bank 1) both left the queue, bank 1 answered first and the lane took b(1) as b(0). In the design, bank 0 is kept busy by another lane's write while bank 1 is free. Decision 2 closes it (switch ``IN_ORDER_GRANT``). The test ``dispatch_read_order`` sends rows 4 and 5 back to back on lane 0 while lanes 1 to 3 write rows 0, 8 and 12 into bank 0, sweeps the offset of lane 0's stream, and checks the order of lane 0's responses.

**A write of an aborted pass lands in the next pass.** With the wait condition read as "lanes and banks idle", a write of x(1) that the dispatcher had accepted before an abort could still be waiting when the next command passed its wait. It reached bank 1 after that command's ``ctl_start``, overwrote the new b(1) and set ready(1) in the new pass. Decision 3 closes it (switch ``WAIT_FOR_WRITE_PATH``). The test ``abort_write_in_flight`` makes four lanes write bank 0 in one cycle, aborts around the first grant and starts the next command as soon as BUSY falls.

**A held read issued after the flush stays parked.** In the pipeline model ``ctl_abort`` reaches a lane two edges after the dispatcher flushed its park queues. In that window lane 0 issued x(0) for row 1 while row 0 (on lane 1) would never be written. The read parked after the flush, the drain ended, and the next command's wait never ended. Decision 4 closes it (switch ``DROP_READS_IN_DRAIN``). The test ``abort_held_read`` aborts in each of the cycles around a lane's issue of a held read whose row is not yet written, and checks that the block returns to idle and that the next pass completes.

**The deadlock condition holds for a few cycles with a valid order.** With all rows on lane 0 and row 1 depending on row 0, lane 0 issued b(0), b(1) and x(0). While b(0) and b(1) were in flight the lane was stalled with its head read parked, lane 1 was done and no write was in flight, so the condition held for three cycles before b(0) arrived. A count of three raises a false deadlock, a count of four does not. The condition is kept as specified, and the count of 1,024 leaves a wide margin over the read latency of the full design. The message model, which has no cycles, takes the condition only once no response is on its way. The test ``own_row_dependency`` gives every row to lane 0, each depending on the one before it, and checks that no deadlock error rises.

What the models leave out
-------------------------

* Four lanes, four banks and 1,024 rows are cut to two, two and three. Pass sizes N below three are not modelled.
* Backward passes are not modelled separately. At three rows the mirror r to 2 - r keeps every row in its bank, so they are the same cases.
* A row is one stream beat and a block is one read of x(c). The column detail, the FMA timing and the lane's limit of eight outstanding reads (never reached at three rows) are left out. The time a lane takes for a row is a free input.
* Store words hold only "input" or "solved", not numbers.
* The host sends every row exactly once per load, and every stream beat arrives eventually.
* Stream errors, the registers, the ``hclk`` crossing and resets of one domain are left out.
* The pipeline model has no load, unload or invalid orders, which the message model covers, and it counts to four instead of 1,024.
