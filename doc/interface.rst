=========
Interface
=========

``neap_trsv`` takes block rows on four matrix streams, one for each lane,
right-hand sides on one stream in, and gives solutions on one stream out. You
control it through an AHB-Lite slave on ``hclk`` and its interrupt. The memory
return bus of the chip passes through it on ``clk``. Every data port is
registered inside the top.

The streams are AXI4-Stream on ``clk`` with ``tdata``, ``tvalid``, ``tready``
and ``tlast`` only. A transfer happens at a rising edge at which ``tvalid``
and ``tready`` are both 1. Once ``tvalid`` is 1, ``tdata`` and ``tlast`` must
stay unchanged until the transfer, and ``tvalid`` must not wait for
``tready``. The block keeps these rules on ``sol_*``, except that a core reset
drops ``sol_tvalid`` at once. Each stream moves at most one beat a cycle, and
the block may hold ``tready`` low for any number of cycles.

Ports of neap_trsv
==================

Clocks and resets
-----------------

===========  ===  =====  =====  ===============  ===============================
port         dir  width  clock  edge             function
===========  ===  =====  =====  ===============  ===============================
``clk``      in   1             south, centre    core clock
``rst_n``    in   1             south, centre    core reset, asserted low
``hclk``     in   1             north            AHB-Lite clock
``hresetn``  in   1             north            AHB-Lite reset, asserted low
===========  ===  =====  =====  ===============  ===============================

Matrix streams
--------------

One stream for each lane ``L`` = 0 to 3. The beat format is in `Matrix
beat`_.

=================  ===  =====  =======  =====  ==============================
port               dir  width  clock    edge   function
=================  ===  =====  =======  =====  ==============================
``matL_tdata``     in   256    ``clk``  south  beat
``matL_tvalid``    in   1      ``clk``  south
``matL_tlast``     in   1      ``clk``  south  last beat of the lane's pass
``matL_tready``    out  1      ``clk``  south
=================  ===  =====  =======  =====  ==============================

Right-hand side and solution streams
------------------------------------

=================  ===  =====  =======  =====  ==============================
port               dir  width  clock    edge   function
=================  ===  =====  =======  =====  ==============================
``rhs_tdata``      in   256    ``clk``  south  ``b(r)`` and ``r``
``rhs_tvalid``     in   1      ``clk``  south
``rhs_tlast``      in   1      ``clk``  south  last beat of the load
``rhs_tready``     out  1      ``clk``  south
``sol_tdata``      out  256    ``clk``  south  ``x(r)`` and ``r``
``sol_tvalid``     out  1      ``clk``  south
``sol_tlast``      out  1      ``clk``  south  on row ``N-1``
``sol_tready``     in   1      ``clk``  south
=================  ===  =====  =======  =====  ==============================

Pass-through bus
----------------

``mrb_out_*`` is ``mrb_in_*`` delayed by exactly two ``clk`` cycles in
``func``, through two flops with no logic and no reset, in every state of
reset. In ``shift`` the two stages are part of the top's ``clk`` chains, and
``mrb_out_*`` carries chain data.

=================  ===  =====  =======  ======================  ============
port               dir  width  clock    edge                    function
=================  ===  =====  =======  ======================  ============
``mrb_in_data``    in   512    ``clk``  east, mid-height        data
``mrb_in_ctrl``    in   40     ``clk``  east, mid-height        control
``mrb_out_data``   out  512    ``clk``  west, mid-height        data
``mrb_out_ctrl``   out  40     ``clk``  west, mid-height        control
=================  ===  =====  =======  ======================  ============

AHB-Lite and interrupt
----------------------

==================  ===  =====  ========  =====  =============================
port                dir  width  clock     edge   AHB-Lite signal
==================  ===  =====  ========  =====  =============================
``ahb_sel``         in   1      ``hclk``  north  ``HSEL``
``ahb_addr``        in   32     ``hclk``  north  ``HADDR``
``ahb_trans``       in   2      ``hclk``  north  ``HTRANS``
``ahb_write``       in   1      ``hclk``  north  ``HWRITE``
``ahb_size``        in   3      ``hclk``  north  ``HSIZE``
``ahb_burst``       in   3      ``hclk``  north  ``HBURST``, ignored
``ahb_prot``        in   4      ``hclk``  north  ``HPROT``, ignored
``ahb_wdata``       in   32     ``hclk``  north  ``HWDATA``
``ahb_ready``       in   1      ``hclk``  north  ``HREADY``
``ahb_rdata``       out  32     ``hclk``  north  ``HRDATA``
``ahb_readyout``    out  1      ``hclk``  north  ``HREADYOUT``
``ahb_resp``        out  1      ``hclk``  north  ``HRESP`` (1 is ERROR)
``irq``             out  1      ``hclk``  north  interrupt, level, high
==================  ===  =====  ========  =====  =============================

Scan
----

==============  ===  =====  =====  ============================================
port            dir  width  edge   function
==============  ===  =====  =====  ============================================
``scan_en``     in   1      north  scan shift enable, not registered
``test_mode``   in   1      north  test mode, not registered
``scan_in``     in   40     north  chain inputs: bits ``8L+7`` to ``8L`` lane
                                   ``L``, 32 to 38 top ``clk`` chains, 39 top
                                   ``hclk`` chain
``scan_out``    out  40     north  chain outputs, same bits
==============  ===  =====  =====  ============================================

Ports of trsv_lane
==================

Every port is on ``clk``. Every data port is registered inside the lane
(inputs go to a flop, outputs come from a flop). All transfers are
valid/ready, and happen at a rising edge at which both are 1.

=====================  ===  =====  =============================================
port                   dir  width  function
=====================  ===  =====  =============================================
``clk``                in   1      core clock
``rst_n``              in   1      synchronous reset from the top, asserted low
``scan_en``            in   1      scan shift enable, not registered
``test_mode``          in   1      test mode, not registered
``scan_in``            in   8      chain inputs
``scan_out``           out  8      chain outputs, tied 0 in RTL
``mat_tdata``          in   256    matrix beat
``mat_tvalid``         in   1
``mat_tlast``          in   1
``mat_tready``         out  1
``xb_rd_req_valid``    out  1      read request
``xb_rd_req_ready``    in   1
``xb_rd_req_row``      out  10     row to read
``xb_rd_req_hold``     out  1      1 for a read of ``x(c)``, parked until
                                   ``ready(c)``. 0 for a read of ``b(r)``,
                                   never parked.
``xb_rd_rsp_valid``    in   1      read response, in request order, no
                                   back-pressure
``xb_rd_rsp_data``     in   192
``xb_wr_valid``        out  1      write of ``x(r)``
``xb_wr_ready``        in   1
``xb_wr_row``          out  10
``xb_wr_data``         out  192
``ctl_start``          in   1      one-cycle pulse, the run begins and lane
                                   state is cleared
``ctl_abort``          in   1      one-cycle pulse, drop all work, then discard
                                   beats through ``tlast`` unless ``tlast`` was
                                   already taken
``ctl_dir``            in   1      0 forward, 1 backward. Stable from
                                   ``ctl_start`` to the end of the pass.
``ctl_rows``           in   11     ``N``, 1 to 1024. Stable likewise.
``sts_idle``           out  1      no pass open, and nothing buffered, in
                                   flight or being discarded
``sts_done``           out  1      ``tlast`` taken and every row of the pass
                                   accepted on ``xb_wr``
``sts_stalled``        out  1      an unfinished row, issue waiting for a read
                                   response, and nothing in flight (no
                                   product, reduce, apply or write)
``sts_error``          out  1      sticky stream error of this pass, cleared
                                   by ``ctl_start`` and ``ctl_abort``
``sts_issue``          out  1      1 in each cycle in which a column enters the
                                   FMA array
=====================  ===  =====  =============================================

A lane keeps at most 8 reads outstanding, which its response buffer holds.
``mat_tready`` is 0 in reset, before the first ``ctl_start``, and after
``tlast`` is taken until the next ``ctl_start``, except while the lane
discards after ``ctl_abort``. A pass is open from ``ctl_start`` until
``tlast`` is taken and every row is written, or until ``ctl_abort``. To
drop the stream of a command aborted before its run, the top sends
``ctl_start`` and then ``ctl_abort`` in the next cycle. The lane keeps no
beat of that stream and discards it through its ``tlast``.

Stream beats
============

Matrix beat
-----------

==========  =========  =======================================================
bits        field      meaning
==========  =========  =======================================================
191:0       data       column word, element ``i`` (FMA row ``i``) at
                       ``[32i+31:32i]``. Elements ``i >= n_r`` are ignored.
201:192     row        block row ``r``
211:202     col        block column ``c``, equal to ``row`` on a ``Dinv``
                       column
214:212     rsize      ``n_r``, 3 to 6
215         diag       1 for a column of ``Dinv(r)``, 0 for a column of
                       ``L(r,c)``
216         eob        last column of this block
217         eor        last column of the row, the ``Dinv`` block's last
                       column
218         nop        the beat carries no column. Allowed only as the single
                       ``tlast`` beat of a lane that has no row in the pass.
                       Its other fields are ignored and not checked.
255:219     reserved   0, ignored
==========  =========  =======================================================

A lane's stream for one pass carries its rows one after another. Each row
sends its off-diagonal blocks first, each block's columns ``j`` = 0 to
``n_c-1`` together and in order, then its ``Dinv`` block, columns 0 to
``n_r-1``, the last of them with ``eor`` = 1. A row with no off-diagonal
block is legal, and every row has a ``Dinv`` block. ``tlast`` is on the last
beat of the lane's last row, or on the ``nop`` beat.

Ingress checks every column beat. A violation sets the lane's ``sts_error``
and ``ERROR.STREAM``, and raises the ``ERROR`` interrupt. The pass then goes
on with unspecified numbers and may not end, and you must abort it. The checks
are:

* In a forward pass (``DIR`` = 0), ``col < row`` on an off-diagonal block. In
  a backward pass (``DIR`` = 1), ``col > row``.
* ``row < N`` and ``col < N``.
* ``rsize`` is 3 to 6.
* A ``Dinv`` block has exactly ``rsize`` columns and ``col == row``.

Other malformed streams (an off-diagonal block of more than six columns,
``rsize`` changing inside a row, ``tlast`` on a beat without ``eor``, a
``nop`` beat anywhere else) give unspecified results and may go undetected.

Right-hand-side beat
--------------------

==========  =========  =======================================================
bits        field      meaning
==========  =========  =======================================================
191:0       data       ``b(r)``, element ``i`` at ``[32i+31:32i]``
201:192     row        ``r``
255:202     reserved   ignored
==========  =========  =======================================================

Rows may come in any order and any number, and ``tlast`` ends the load. Each
beat overwrites word ``r`` of the store, for any ``r`` from 0 to 1023, so a
later beat for the same row wins. Words that the load does not write keep
their contents.

Solution beat
-------------

==========  =========  =======================================================
bits        field      meaning
==========  =========  =======================================================
191:0       data       store word ``r``, ``x(r)`` after the pass
201:192     row        ``r``
255:202     reserved   0
==========  =========  =======================================================

The unload sends rows 0, 1, up to ``N-1`` in that order, with ``tlast`` on
row ``N-1``.

Registers
=========

The block decodes ``ahb_addr[7:0]`` and ignores the bits above. Only 32-bit
transfers (``ahb_size`` = 2) at word-aligned addresses are accepted. Unused
bits read 0 and are ignored on writes.

======  ==============  ============  ============  ==============================
offset  name            access        reset         fields
======  ==============  ============  ============  ==============================
0x00    ``ID``          RO            0x4E540001    ``[31:0]`` identification
0x04    ``CONFIG``      RW            0x00000000    ``[0]`` DIR, ``[1]`` LOAD,
                                                    ``[2]`` UNLOAD
0x08    ``ROWS``        RW            0x00000400    ``[10:0]`` N
0x0C    ``COMMAND``     WO, reads 0   0x00000000    ``[0]`` START, ``[1]`` ABORT
0x10    ``STATUS``      RO            see below     ``[0]`` BUSY, ``[1]``
                                                    UNLOADING, ``[2]``
                                                    CORE_RESET
0x14    ``IRQ_STATUS``  W1C           0x00000000    ``[0]`` DONE, ``[1]``
                                                    UNLOADED, ``[2]`` ERROR
0x18    ``IRQ_ENABLE``  RW            0x00000000    same bits as ``IRQ_STATUS``
0x1C    ``ERROR``       RO            0x00000000    ``[0]`` DEADLOCK, ``[1]``
                                                    STREAM, ``[3:2]`` reserved
0x20    ``CYCLES``      RO            0x00000000    ``[31:0]`` cycles of the last
                                                    finished run
0x24    ``COLUMNS``     RO            0x00000000    ``[31:0]`` columns of the
                                                    last finished run
0x28    ``ROWS_DONE``   RO            0x00000000    ``[10:0]`` rows of the last
                                                    finished or aborted command
======  ==============  ============  ============  ==============================

``CONFIG``
   ``DIR`` is 0 for a forward pass and 1 for a backward pass. ``LOAD`` adds a
   load of ``rhs_*`` ahead of the run, and ``UNLOAD`` an unload on ``sol_*``
   after it. A command takes ``CONFIG`` and ``ROWS`` as they are at its
   ``START`` write, so a later write changes only the next command.

``ROWS``
   ``N``, the number of block rows in the pass. The range check of a write
   compares the whole 32-bit word.

``COMMAND``
   ``START`` begins a command. ``ABORT`` ends the current command's load or
   run (see `Abort`_). A write of 0 does nothing.

``STATUS``
   ``BUSY`` is 1 while a command is pending, loading, running or draining
   after an abort. A ``START`` write sets it until the command has crossed to
   the core, and an ``ABORT`` write until the ``ABORT`` enters the crossing.
   At all other times it shows the state of the core. ``UNLOADING`` is 1 while an unload is sending.
   At the end of a run with ``UNLOAD``, ``UNLOADING`` rises one ``clk`` cycle
   after ``BUSY`` falls, so one read can show both 0. ``UNLOADED`` marks the
   end of the unload. ``CORE_RESET`` is 1 from the assertion of ``rst_n``
   until the second ``hclk`` edge after the core leaves reset (the second
   ``clk`` edge after ``rst_n`` rises), whatever ``hresetn`` does. After any
   reset, ``BUSY`` and ``UNLOADING`` read 0 unless the core is still running
   a command, and ``CORE_RESET`` shows the core reset.

``IRQ_STATUS``
   ``DONE`` is set when a run ends, ``UNLOADED`` when an unload has sent its
   ``tlast`` beat, and ``ERROR`` when a bit of the ``ERROR`` register goes
   from 0 to 1. Writing 1 to a bit clears it.

``IRQ_ENABLE``
   ``irq`` is the OR of the ``IRQ_STATUS`` bits whose ``IRQ_ENABLE`` bit is 1.
   ``irq`` follows a write of ``IRQ_STATUS`` or ``IRQ_ENABLE`` at the edge
   that ends the write, and a core event at the ``hclk`` edge after its
   ``IRQ_STATUS`` bit is set.

``ERROR``
   ``DEADLOCK`` is set by the deadlock detector (see *Specification*, section
   "Dependencies, deadlock and abort"). ``STREAM`` is set when a lane's
   ingress check fails. Both bits stay set, through an abort, until the next
   ``START`` clears them.

``CYCLES``
   The ``clk`` cycles from the start of the run to the cycle in which its
   last ready bit is set. It saturates at 0xFFFFFFFF.

``COLUMNS``
   The block columns, off-diagonal and ``Dinv``, that entered the FMA arrays
   of the four lanes in the run. It saturates at 0xFFFFFFFF.

``ROWS_DONE``
   The rows written by the last command that finished or was aborted. It is
   ``N`` for a finished run, the rows whose ready bit was set before the
   abort for an aborted run, and 0 for a command aborted in its wait or load
   phase.

Events of the core reach the registers within four ``hclk`` cycles. The
counters of a run are updated no later than its ``DONE`` bit, or, for an
aborted command, no later than ``BUSY`` falls. ``BUSY`` falls in the same
``hclk`` cycle in which ``DONE`` is set.

Transfers and error responses
-----------------------------

The block takes a transfer when ``ahb_sel``, ``ahb_ready`` and
``ahb_trans[1]`` are 1 at an ``hclk`` edge. ``IDLE`` and ``BUSY`` transfers,
and cycles with ``ahb_sel`` low, get OKAY with no wait state. ``ahb_burst``
and ``ahb_prot`` are ignored, so a burst is served as a sequence of single
transfers.

Every transfer that is taken has one wait state. In the first cycle of its
data phase ``ahb_readyout`` is 0 and ``ahb_resp`` 0. In the second cycle the
transfer ends with OKAY (``ahb_readyout`` 1, ``ahb_resp`` 0), or the ERROR
response begins (``ahb_readyout`` 0, ``ahb_resp`` 1) and ends in the third
cycle (``ahb_readyout`` 1, ``ahb_resp`` 1). ``ahb_rdata`` is valid in the
cycle in which a read ends with OKAY. A write takes effect at the edge that
ends its last wait state, one edge before the write ends. A transfer that gets
ERROR changes nothing. The response registers have no reset, so that a
transfer can be taken at the first edge after ``hresetn`` rises. While
``hresetn`` is low their sequence ends within four ``hclk`` edges from any
state, including a transfer under way and the unknown state after power-up.
From the fourth edge at which ``hresetn`` is low, ``ahb_readyout`` is 1 and
``ahb_resp`` 0 until a transfer is taken after the reset.

The following transfers get ERROR:

===================================================  =====================
transfer                                             read or write
===================================================  =====================
``ahb_size`` other than 2, or ``ahb_addr[1:0]``      both
other than 0
offset 0x2C to 0xFC                                  both
to ``ID``, ``STATUS``, ``ERROR``, ``CYCLES``,        write
``COLUMNS`` or ``ROWS_DONE``
to ``CONFIG`` or ``ROWS`` while ``BUSY``             write
to ``ROWS`` of 0 or more than 1024                   write
to ``COMMAND`` with ``START`` while ``BUSY``         write
to ``COMMAND`` with both ``START`` and ``ABORT``     write
any ``COMMAND`` write while ``CORE_RESET``           write
===================================================  =====================

Commands
========

A command runs up to four phases in the ``clk`` domain.

======================  ===============================  ===============================
phase                   ends when                        at the ports
======================  ===============================  ===============================
wait                    the previous command's unload    every stream of this command
                        has sent ``tlast``, and every    is held (``tready`` 0)
                        lane and bank is idle
load (if ``LOAD``)      ``rhs_*`` has taken ``tlast``    ``rhs_tready`` may be 1, and
                                                         each beat is written to the
                                                         store
run                     ``N`` distinct rows have been    the scoreboard is cleared and
                        written and every lane has       the lanes start. Each
                        taken its ``tlast`` and written  ``matL_tready`` may be 1 until
                        its rows                         that lane takes ``tlast``.
unload (if ``UNLOAD``)  ``sol_*`` has sent ``tlast``     rows 0 to ``N-1`` on ``sol_*``
======================  ===============================  ===============================

Outside its load and an abort's drain, ``rhs_tready`` is 0, and outside an
unload ``sol_tvalid`` is 0. Each ``matL_tready`` is 0 until the run begins,
and from the cycle after the stream's ``tlast`` is taken at the pin until the
next run begins, except while an abort drains the stream. The block
therefore never takes a beat of a command ahead of its run.

``BUSY`` is 1 from the ``START`` write through the end of the run, and
``DONE`` is raised when the run ends. ``UNLOADING`` is 1 during the unload,
and ``UNLOADED`` is raised when it sends ``tlast``. Because ``BUSY`` is 0
during an unload, you can set ``CONFIG`` and ``ROWS`` and write the next
``START`` while the previous command unloads. The new command then waits
until that unload's ``tlast``.

Abort
-----

``ABORT`` acts on the command that is pending, loading or running. Each lane
drops its work and takes and drops its matrix beats through ``tlast`` unless
it had already taken it. A command aborted before its run has given no beat
to the lanes, so each lane takes and drops its whole stream, starting once
the lane has taken the ``tlast`` of the previous command's stream. If the
command chose ``LOAD`` and its load has not taken ``tlast``, ``rhs_*`` beats
are taken and dropped through ``tlast``, at once, even while an earlier
command is still unloading. Parked reads are dropped, and writes already
accepted by the crossbar complete. ``BUSY`` falls when every lane and bank is
idle and these streams are drained. No interrupt is raised, ``ROWS_DONE`` is
updated, and ``CYCLES`` and ``COLUMNS`` keep the last finished run. An unload
that has started always completes.

Where requests meet
===================

Store and crossbar
------------------

============================================  ===============================
requests                                      outcome
============================================  ===============================
several lanes write one bank in one cycle     one write a cycle, round-robin
                                              over the lanes. A write waits
                                              for at most three others.
a write and a read on one bank in one cycle   the write goes first, and the
                                              read waits for a cycle with no
                                              write to that bank
several lanes read one bank                   one read a cycle, round-robin
                                              over the lanes. Each lane gets
                                              its responses in the order of
                                              its requests.
two lanes read the same word                  both get it, one after the
                                              other in round-robin order
a read of ``x(c)`` (hold 1) before ``c`` is   parked until ``ready(c)``, then
written                                       sent to the bank, and returns
                                              the new word. The lane's later
                                              reads wait behind it, and the
                                              other lanes go on.
a read of ``x(c)`` in the cycle in which      ``ready(c)`` is set in the cycle
``c`` is written in its bank                  after the bank write. The read
                                              stays parked until then, and
                                              sees the new word.
a read of ``b(r)`` (hold 0)                   never parked. Only the lane of
                                              row ``r`` reads it, before that
                                              lane writes ``x(r)``.
the load or unload and a lane                 never meet, because the load
                                              and unload use the store only
                                              outside a run
============================================  ===============================

Passes and streams
------------------

============================================  ===============================
requests                                      outcome
============================================  ===============================
a row reads ``c``, which an earlier pass      the scoreboard is cleared at
wrote                                         the start of every run, so the
                                              read waits until this pass
                                              writes ``c``
rows of two passes                            a run begins only after the
                                              previous run has ended. A lane
                                              takes no beat of a pass before
                                              its run begins, and none after
                                              its ``tlast`` until the next
                                              run.
a row read by the pass but missing from       its readers stay parked, and
every lane's stream                           the deadlock detector reports
                                              it
a row missing and read by no one              the run never ends and no
                                              error is reported. You must
                                              abort.
a row sent twice                              the results are unspecified
the next command's load and the previous      ``rhs_tready`` stays 0 until
command's unload                              the unload has sent ``tlast``.
                                              The load then overwrites
                                              words.
an unload and a run                           the unload starts after its
                                              run has ended. The next
                                              command's load and run wait for
                                              its ``tlast``.
matrix beats offered before the run           held until the run begins,
                                              or dropped through ``tlast`` if
                                              the command is aborted first
two load beats for one row                    the later beat wins
============================================  ===============================

Registers and commands
----------------------

============================================  ===============================
requests                                      outcome
============================================  ===============================
``START`` while ``BUSY``                      ERROR, no effect
``START`` while only ``UNLOADING``            OKAY. ``BUSY`` is 1 and the
                                              command waits for the unload's
                                              ``tlast``.
write to ``CONFIG`` or ``ROWS`` while         ERROR, no effect
``BUSY``
write to ``CONFIG`` or ``ROWS`` while only    OKAY, used by the next
``UNLOADING``                                 ``START``
write to ``IRQ_STATUS`` or ``IRQ_ENABLE``     OKAY at any time
during a pass
clearing an ``IRQ_STATUS`` bit in the cycle   the bit stays set
of its event
reading ``STATUS`` or a counter while the     the old or the new value
core changes it
``START`` followed at once by ``ABORT``       the command is aborted.
                                              Commands reach the core in the
                                              order of their writes.
``ABORT`` racing the end of the run           the order is free. Either the
                                              run ends with ``DONE`` and the
                                              abort does nothing, or the
                                              command is aborted with no
                                              ``DONE``.
``ABORT`` while not ``BUSY``                  OKAY, no effect
``START`` while an abort drains               ERROR, because ``BUSY`` is 1
a second ``ABORT`` while one drains           OKAY, no further effect
============================================  ===============================

Abort in each phase
-------------------

============================================  ===============================
phase of the command                          outcome of ``ABORT``
============================================  ===============================
wait, behind an earlier command's unload      the command is dropped, its
                                              streams are drained, and the
                                              earlier unload goes on.
                                              ``ROWS_DONE`` reads 0.
load                                          every beat that ``rhs_*``
                                              takes up to the fourth ``clk``
                                              edge after the ``ABORT`` write
                                              ends is written, and later
                                              beats are dropped. An
                                              ``ABORT`` that waits for the
                                              previous command to cross
                                              counts from its request
                                              (*Specification*, section
                                              "Clocks and resets"). Words
                                              that are not written keep
                                              their contents. ``rhs_*`` and
                                              the lanes' streams are
                                              drained. ``ROWS_DONE`` reads 0.
run                                           the lanes drop their work and
                                              drain their streams.
                                              ``ROWS_DONE`` holds the rows
                                              written.
unload (``BUSY`` is 0)                        no effect, the unload completes
no command                                    no effect
============================================  ===============================

Resets
------

============================================  ===============================
event                                         outcome
============================================  ===============================
``rst_n`` asserted in the wait, load or run   the command is dropped, every
phase                                         stream ``tready`` goes 0 at
                                              once, ``BUSY`` reads 0, and no
                                              interrupt is raised
``rst_n`` asserted during an unload           ``sol_tvalid`` goes 0 at once,
                                              the unload ends without
                                              ``tlast``, ``UNLOADING`` reads
                                              0, and ``UNLOADED`` is not
                                              raised
``rst_n`` asserted around a ``COMMAND``       ERROR if ``CORE_RESET`` is 1 at
write                                         the edge that ends its last
                                              wait state, normally the first
                                              cycle of its data phase. A
                                              ``START`` that ended with OKAY
                                              and has not reached the core
                                              when ``rst_n`` is asserted is
                                              dropped with ``BUSY``.
``hresetn`` asserted during a pass            the core goes on to the end of
                                              the command. ``BUSY`` and
                                              ``UNLOADING`` show it, and its
                                              ``DONE``, ``UNLOADED`` and
                                              error bits are not reported.
``hresetn`` asserted during an AHB transfer   the transfer is abandoned and
                                              has no effect unless its data
                                              phase had ended. A ``START``
                                              that has ended with OKAY but
                                              has not yet reached the core
                                              (normally at the third ``clk``
                                              edge after its end) is
                                              dropped, and ``BUSY`` then
                                              reads 0.
first AHB transfer after ``hresetn`` rises    served normally, with up to two
                                              more wait states than usual
first ``COMMAND`` write after ``CORE_RESET``  served normally
falls
first stream beat after ``rst_n`` rises       taken normally once a command
                                              enables the stream
============================================  ===============================

What each reset does to the inside of the block is given in *Specification*,
section "Clocks and resets".
