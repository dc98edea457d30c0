Lane clock tree and SRAM clock lead
===================================

The lane's clock tree reaches 13,665 registers and 188 clock gates. The eleven
SRAM clock pins are taken off the clock net before the tree is built and are
hung on it afterwards, ahead of the registers that drive their inputs, so that
the 50 ps macro input hold is met by the clock instead of by hold buffers.

First hook
----------

The first hook hung each macro clock pin straight on the tree net whose
arrival came closest to its target. Three faults showed in its log:

- The pin's 25 fF and a wire of up to 90 um slowed the chosen net, so the
  macro clocks came 23 to 108 ps after their targets, and hold repair still
  padded the macro inputs (worst ``u_index_buffer.g_half[1].u_macro.u_macro/ce_in``
  at -85.3 ps before repair, 5,040 hold buffers in all).
- The candidate nets included clock gate outputs. Both index macros were put
  on ``clknet_0__014474_``, the gated clock of
  ``u_fma_array.g_row[5].u_row.u_mul.g_gate[0]``, and diagonal ring 0 on that
  of ``u_diag_ring.u_spare_gate``. Eight of the eleven macros sat behind a gate.
  That changes the function, since those macros then clocked only when an
  unrelated enable was set.
- The target was taken at the slow corner. Hold binds at the fast corner, where
  all delays are about half, so a 50 ps lead at SS is only about 25 ps at FF.

Fix
---

Each macro now gets a chain of two buffers of its own. The feed buffer stands
at the chosen tap and loads it with one input, and the pin buffer stands beside
the macro clock pin and drives its 25 fF. Taps are taken only from the nets
that the clock reaches through buffers, never behind a clock gate. The lead is
held at the fast corner (``SRAM_CLOCK_LEAD`` = 50). For each macro the best ten
taps by arrival are timed in turn, in three passes so that each choice sees the
others. The pin buffer's size is then trimmed (BUFx4f to BUFx12f) to the
target, within 45 ps of slew at the macro pin.

The final run also lets hold repair use the HB delay cells (see *Top clock
tree*). From its clock tree log::

    [INFO CTS-0901]  Latency 398.2 - 413.6 ps, skew 15.4 ps, largest slew at a register 59.2 ps, wire 31463 um
    Clock tree: u_value_buffer.g_half\[0\].g_pair\[0\].u_macro.u_macro lead 44.7 ps fast, 93.7 ps slow
    Clock tree: u_value_buffer.g_half\[1\].g_pair\[2\].u_macro.u_macro lead 50.7 ps fast, 98.0 ps slow
    [INFO RSZ-0032] Inserted 2639 hold buffers.

Before repair, the hold misses of an intermediate run (one buffer a macro) fell
into these groups at the fast corner, against the 10 ps repair margin. No
macro input was among them.

==========================  =========  ===========
group                       ends       worst (ps)
==========================  =========  ===========
input port to register      437        -43.5
scan chain link (QN to SI)  1,906      -17.4
``scan_in`` to first flop   6          -23.3
register to register        172        -2.5
macro inputs                0
==========================  =========  ===========

The chain links miss where neighbouring flops sit on branches that split high
in the tree, so that 5% OCV on about 200 ps of unshared clock path outweighs
the flop's clock to output.

=================================  ==================  ==================
Figure                             first hook          final run
=================================  ==================  ==================
tree latency, SS                   426.6 to 441.8 ps   398.2 to 413.6 ps
tree skew                          15.2 ps             15.4 ps
macro lead at FF                   not measured        44.7 to 50.7 ps
macro lead at SS                   -58 to +27 ps       84.1 to 98.6 ps
macro taps behind a clock gate     8 of 11             none
worst hold before repair           -85.3 ps            -49.1 ps
hold cells after the tree          5,040               2,639
setup after repair                 +23.7 ps            +27.6 ps
=================================  ==================  ==================

The slow-corner lead of the first hook is the register arrival less the macro
clock arrival, taken from its log lines (``clock at 471.0 ps, target 369.6 ps``
and the like).

The equivalence checker proved the netlist of the clock tree stage with one
buffer a macro, and later the final routed netlist, equal to the RTL that the
lane was synthesized from (scan_en held at 0, eleven macros compared at their
pins).

Not checked here: the lead after routing and extraction, which the routed
timing report does not show, and the typical corner.
