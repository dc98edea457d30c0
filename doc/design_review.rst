=============
Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets. The review gave
seventeen findings (R1 to R17), six of high severity, ten medium and one low.
A second reading of the plan found six more cases (R18 to R23) in ingress,
the command flow, the FMA array, abort, reset and the deadlock detector. Every
finding is fixed in the design that the *Specification* describes, and none is
left open. The change of the floorplan and the clock plan for the closure of
A0 (port bands, the lanes' clock chains, the store macros' middle buffers and
the clock port buffers) was reviewed again before it was built, by working
cases through the changed plan against the requirements. That review gave
R24 to R32. Rows whose fix is not yet built say so.

Each row names the test that covers it as the testbench runs it, or the
sign-off run or project script that does. Their results are kept with the
runs, not in this table. The tests are described in *Verification*, and the
Murphi models run by ``make model`` in *Protocol model*.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one slot set per FMA row, the array idles at least 34 cycles a row
       for the pipeline, the tree, the apply and the second tree. A row of 13
       blocks issues 84 columns in 118 cycles (71%), and a row of 3 blocks
       reaches 41%, against a goal of 85.
     - high
     - Two slot sets and a reduce adder in each FMA row, so the next row
       issues while the previous one finishes, and the previous row's
       ``Dinv`` columns issue first.
     - workload (``solve_rate_pct`` at least 85), short_rows
   * - R2
     - With one in-order request channel, a lane's prefetched read of
       ``x(10)`` for row 11 sits ahead of its own write of ``x(10)``. The
       read is held until ``ready(10)``, which needs that write, so the pass
       hangs.
     - high
     - Separate read and write channels at each lane port. Held reads are
       parked in the dispatcher, and writes meet only write arbitration.
     - ``make model``, short_rows, directed (own_row_dependency)
   * - R3
     - The index buffer had entries only for off-diagonal blocks, so a row
       with none (row 0 of a forward pass) had no end-of-row mark and took
       the next row's block as its own.
     - medium
     - One index entry per block, the ``Dinv`` block included.
     - workload, backward
   * - R4
     - At three FMA rows a six-element column issues twice. The latency
       budget grows to 66 cycles, the peak rate halves, and both halves of a
       column land in one slot.
     - high
     - ``ROWS`` is fixed at 6. No smaller value meets both the 64-cycle rule
       and the throughput goal, and it would need twice the slots.
     - latency assertions in every run, bank_collision
   * - R5
     - The kit's SRAM models OR each write into the old word, so writing
       ``x`` = 1.0 over ``b`` = 2.0 stores +Inf, and ``fakeram7_128x64`` has
       no model.
     - high
     - The project's own models of all three macros, in which a write
       replaces the word, for RTL and netlist simulation.
     - every run, since every solved word overwrites its right-hand side
       (backward also overwrites ``y``)
   * - R6
     - With ``sol_tready`` low at row 100 of a forward pass's unload, a
       backward pass started at once overwrites ``y(1023)`` before it is
       sent. A pass started while ``rhs_*`` is stalled reads ``b(600)``
       before it is loaded.
     - medium
     - A run starts only after its load has taken ``tlast`` and the previous
       unload has sent ``tlast``. Load and unload are options of each
       command.
     - pass_boundary
   * - R7
     - With synchronous-reset port registers, ``mat0_tready`` stays 1 until
       the edge after ``rst_n`` falls, so the upstream completes a transfer
       that the reset then drops.
     - medium
     - Every stream ``tready`` and ``sol_tvalid`` is forced low by the
       asynchronously asserted core reset.
     - core_reset, directed (short_reset)
   * - R8
     - The IR-drop limit was given in full to each level. 2.8% at the top
       plus 2.8% in the lane puts 5.6% on lane cells against 3%.
     - high
     - 2% for the top, to its cells and the lanes' pins, and 1% inside the
       lane.
     - sign-off IR check at both levels
   * - R9
     - Only M6 crosses the store macros east to west, because M5 and M7 run
       north to south. That is about 492 tracks over 42 um for the 552-bit
       bus and about 394 wires to the outer bank, about 30% overflow.
     - high
     - A macro-free strip of about 25 um in a spine of about 75 um, sized
       from a track count. Lanes about 260 x 87 um, die about 540 x 252 um.
     - top global route without overflow, floorplan check
   * - R10
     - An RVT scan flop at SS takes about 110 ps from clock to ``QN`` and
       40 ps of setup, so a stage has about 0.67 ns of logic, not 0.80 ns.
       The pass-through stages needed 1.55 ns where about 1.24 ns exist.
     - medium
     - 0.67 ns a stage. The bus flops sit within 0.32 ns of the inputs and
       0.24 ns of the outputs, 0.67 ns apart. Timing sets the FMA stage
       count.
     - placed timing at SS with scan flops, within 5% of the period, at both
       levels
   * - R11
     - Two 96 um lanes and a 55 um spine made 247 um in a 245 um die.
     - medium
     - The outline is redone with R9.
     - floorplan check
   * - R12
     - Every macro input needs 50 ps of hold. 888 store inputs at about five
       buffers each come to about 9% of the top's cell area, over the 7% cap.
     - medium
     - Macro clock pins are hung about 50 ps ahead of their input registers,
       and the skew figure reports them apart.
     - hold-buffer area script, flat timing after routing
   * - R13
     - An A0 repaired only to 5 ps of hold and 160 ps of slew leaves B0 to
       fix every near-zero path with at most about 2,160 new cells a lane.
     - medium
     - A0 repairs to about 130 ps of slew and leaves room beside port
       registers and macro inputs. B0 resizes before it inserts, and the
       first routed A0 hold histogram gives its estimate.
     - B0 sign-off runs, the ECO check of added instances and cell moves
   * - R14
     - A plain watchdog trips when the host pauses ``mat0_tvalid`` for long,
       and nothing clears held reads afterwards.
     - medium
     - The deadlock rule (every lane with work waits on a parked read, no
       write in flight, for 1,024 cycles) and an ``ABORT`` command that
       clears the pass.
     - deadlock_abort, directed (long_run)
   * - R15
     - Eleven macros with 10 um halos need about 277 um of a 236 um lane, and
       abutting pairs cover each other's left-edge pins.
     - medium
     - Pairs are mirrored to share a pin channel, and the lane is about
       260 um wide.
     - floorplan check, lane global route
   * - R16
     - The single-port ring takes ingress writes and apply reads. A half
       that must fill before it swaps needs 252 ``Dinv`` words for 42 short
       rows against a 128-word ring, and stalls for ever.
     - medium
     - Ring writes wait in a queue behind apply reads, a full ring holds
       back ingress, and a half swaps without filling (refined in R18).
     - short_rows
   * - R17
     - Smaller points. A registered ``scan_en`` switches with the chain
       data. The unload inside the throughput window capped the figure. The
       latency sum left out the return of the sums to the broadcast
       registers and the five-cycle write path. A stall that feeds zero
       products turns -0 into +0. "Readable" was not defined.
     - low
     - ``scan_en`` and ``test_mode`` are unregistered, with a buffer tree on
       ``scan_en``. The window ends at the last ready bit. The budget is
       restated at 53 cycles. A stall feeds no product. Readable is defined.
     - scan shift simulation, workload, latency assertions, fp_specials and
       the bit-exact comparison in every run
   * - R18
     - Handing over only whole rows hangs ingress twice. In a
       block-tridiagonal 6x6 stream the ring fills inside a ``Dinv`` block
       (21 rows leave 2 of its 128 words) while the writing half cannot be
       handed over. A row of 43 off-diagonal 6x6 blocks (258 words) never
       fits a 256-word half.
     - high
     - The halves swap at a block boundary, once the reading half is
       consumed and the writing half holds a complete index entry and no
       partly written off-diagonal block. The row's state is kept across the
       swap.
     - short_rows, long_rows
   * - R19
     - The next command's load could overwrite solutions that the previous
       unload had not yet sent.
     - high
     - ``rhs_tready`` is held low until the previous unload has sent
       ``tlast``.
     - pass_boundary
   * - R20
     - Freezing a stalled FMA pipeline deadlocks two lanes that each wait on
       a row that the other has finishing in its frozen pipeline. It also
       adds every wait to the 64-cycle latency of the rows in flight.
     - high
     - Only issue stalls. Issued products, reduces, applies and writes always
       advance, with a valid bit in each stage.
     - directed (cross_lane_finish), mixed, latency assertions
   * - R21
     - After an abort, the beats that the stream master still holds for the
       aborted pass are taken as rows of the next pass.
     - medium
     - Each lane, and a chosen load, takes and drops beats through ``tlast``
       before the next command can start.
     - deadlock_abort, directed (abort_write_in_flight, abort_held_read)
   * - R22
     - The AHB-Lite side accepted ``START`` while the core was in reset, and
       the command was lost. A reset of ``hresetn`` alone changed the
       request line, which the core could take as a new command.
     - medium
     - A ``CORE_RESET`` status bit, ERROR for every ``COMMAND`` write while
       the core is in reset, and a four-phase crossing reinitialized by either
       reset, whose core-side edge detector resets to 1.
     - core_reset, ahb
   * - R23
     - A matrix stream that arrives late was reported as a deadlock.
     - medium
     - The count runs only while every lane is stalled on a parked read or
       done, at least one is stalled, and no write is in flight.
     - deadlock_abort, directed (own_row_dependency, long_run)
   * - R24
     - An output port's band buffer adds about 25 ps to its path. The
       ``sol_tdata`` paths had 7 ps left at SS, and flat timing of run 17
       missed ``sol_tdata[71]`` by 14.2 ps where area recovery had taken the
       band buffer down to a BUFx2.
     - high
     - Open. Keeping the output band buffers at their size was tried in run
       19 together with two other changes, and that layout lost slew and hold
       elsewhere, so it was not kept. Flat setup misses by 14.2 ps on
       ``sol_tdata[71]`` and is listed in ``signoff/pending``.
     - ``make flat-timing`` (``closure-top-1.rst``)
   * - R25
     - The band region is exclusive, so a cell that the B0 ECO adds on a port
       net near the band has no legal site within 10 um outside it.
     - medium
     - The B0 ECO adds its new cells on band nets to the band group before it
       legalizes. Not yet built: the B0 flow is in progress.
     - B0 check of moves and additions (not yet run)
   * - R26
     - Each band cell needs a second wire from the band back up to M7 under
       pin stretches of 82 pins in 16 um, which could crowd the band.
     - medium
     - Judged at global route: the tightest areas stay in the spine (132% at
       x = 382, y = 135), and detailed routing ends with no violation.
     - global and detailed routing of run 17 (0 router violations)
   * - R27
     - A lane chain that closes the gap at SS closes about half of it at FF,
       which leaves the lanes late at FF and is trimmed on placement estimates.
     - medium
     - The last stage is sized for the smaller of the larger gap at SS and
       FF. Flat timing prints the routed skew and both hold figures.
     - ``make flat-timing`` (skew 93.7 ps SS, hold +9.1 ps SS and +6.2 ps FF
       on run 17)
   * - R28
     - ``port_cells`` and ``port_bands`` run at placement only, and the clock
       ports' band buffers, added after the tree, are not checked.
     - low
     - Open. Sign-off's placement and electrical checks cover the routed
       layout; the floorplan check stays on the placed stages.
     - ``make check-floorplan`` (placement)
   * - R29
     - A middle buffer placed on a store macro may be legalized about 21 um
       off its line, which leaves one feed segment long.
     - low
     - Closed at the top's clock nets. The clock tree hook holds every clock
       net of the top under 55 ps at SS on the placement estimate, and the
       feed buffers take no tap that would break that, so every clock pin of
       both levels and revisions is within 70 ps in both modes at SS, TT and
       FF (run 30, worst 62.4 ps). A long feed segment itself stays possible.
     - ``make check-clock-slew``
   * - R30
     - The bump grid keeps its six rows in the taller die, so the north gap
       over the north lanes grows from 29.2 to 39.4 um.
     - low
     - Kept. The sign-off drop analysis reads the grid as built.
     - sign-off ir of the top
   * - R31
     - The first global placement had no blockage over the bands, and the
       scan chains are ordered from its positions.
     - low
     - The band blockage is made after the tap cells, before both global
       placements.
     - ``scan_*`` checks of ``make check-floorplan``
   * - R32
     - The plan's text kept the old spine, strip and store heights, said that
       inputs get no buffer and named BUFx6f for far outputs.
     - low
     - The plan was corrected (*Floorplan*, Top outline and spine, Pins, Port
       bands, Pass-through stages, Clock tree).
     - this review
