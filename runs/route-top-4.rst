Top routing, fourth series: run 13 and the post-route ECO
=========================================================

Run 13 is the first top layout that CI and a clean checkout build alike, and
the first with a post-route ECO stage. It ran at 8 threads, with the flow of
commit ``feb086c`` (the ECO stage's own commits included), on the lane of
the signed-off layout (its final DEF is byte-identical to that of the clean
clone of commit ``3053ad6``).

Why CI missed setup
-------------------

CI's run of commit ``9e7574c`` missed the top's setup by 0.5 ps, where run 12
of the same flow had kept 6.7 ps. Two things differed:

* The thread count. CI passes ``THREADS=4``, and placement and routing came
  out differently at 4 threads than at 8. Each level's configuration now pins
  its own count (4 for the lane, the count of its signed-off layout, and 8
  for the top), whatever ``THREADS`` a make call is given.
* The top's netlist. Its synthesis reads the routed lane's slow view, but no
  rule asked for the view, so the local build kept a netlist that an older
  view had shaped (30,738 cells) while CI synthesized another (30,942).
  The view is now a prerequisite of the top's synthesis, and each level's
  floorplan needs its netlist, so that ``make signoff`` also runs from a
  clean checkout, where it had stopped before synthesis. Synthesis gave the
  same netlist at 4 and 8 threads.

``make signoff THREADS=4`` in a clean clone of commit ``1cd397b`` then
synthesized both levels, built the same lane (same final DEF), gave the lane
SIGNOFF PASS (27 checks passed; the lock, which needs the lock folder beside
the checkout, N/A there) and built the same top as far as global routing (same
database checksum at ``5_1_grt``), where it was stopped to free the machine
for the top's ECO and sign-off runs. That commit had no ECO stage yet.

Changes of run 13
-----------------

* M7 straps every 3.6 um instead of 10.8 um. Each lane draws its supply
  through its M6 pins from the M7 straps that cross them. The sign-off drop
  analysis of run 12, rerun on run 12's floorplan with the grid rebuilt,
  read 2.29% on VDD at 10.8 um (2.30% on the full layout), 1.94% at 5.4 um,
  1.79% at 5.4 um with 0.8 um straps, 1.86% at 5.4 um with 2.0 um M8 straps,
  and 1.69% at 3.6 um. M7 carried a sixth of the routing demand at global
  route, so the straps' third of its tracks was spare.
* A buffer behind each constant output port whose tie stands farther than
  ``OUTPUT_PORT_REACH`` from its pin (all 54 reserved ``sol_tdata`` bits).
* Routed repair: 12 rounds (was 5), setup margin 10 ps and hold margin 8 ps
  (were 5), and a 15 ps setup margin at global route (was 10).

From the logs of run 13::

    placement: 618 output ports buffered, 26 inputs buffered beside their loads
    tree: worst slack max -135.8, min -45.5; 2,022 hold buffers; then max -5.1, min +10.0
    global route: 53,419 edges over the adjusted capacity, 5.0% of the die above 100%
    global route repair: -256.1 ps to -45.2 ps
    detailed route: 1,206 s, 0 violations
    routed: setup 13.26, hold -10.89, 3,173 pins at or over the 136 ps target
    round 13 kept: setup 11.74, hold 8.16, 1,003 pins at or over the target
    final report: setup +10.24 ps SS, hold +8.68 ps SS and +8.24 ps FF,
                  register skew 66.7 ps SS, worst slew 278 ps (scan_en tree root)

Sign-off on run 13 before the ECO (``--only slack,electrical,ir,power``)::

    PASS  slack        42 of 42 items passed (setup +8.4 ps, hold +0.7 ps at SS)
    OPEN  electrical   39 pins over at SS; worst scan_en_tree_6_1114/A 0.2533 ns
    PASS  power

The drop analysis in that run counted no power for the lanes, because a run
with ``--out`` outside ``build/signoff`` does not find the lane's own
report. Its generated scripts, rerun with each lane's 97.26 mW put back, read
1.69% on VDD and 1.19% on VSS (511 mW in all), under the top's 2%.

The slew misses had three kinds of cause: a port net that the flow keeps from
repair, whose only buffer stood in the spine up to 213 um from its pin
(``scan_en``, ``mat3_tdata[33]`` and ``[50]``); long repair-buffer wires; and
first pass-through stage flops driving their scan and data loads. No row lies
over the lanes, so a wire from a south or north pin crosses about 95 um of
lane before any buffer can stand.

Post-route ECO
--------------

``make eco-top`` (``flow/scripts/eco_route.tcl``) reads the saved routed
database, times it on its extracted wires with the project's constraints (so
that the port budgets count from the routed tree, as in sign-off), opens the
kept nets over the slew limit less 8%, and has the router's routed repair
mend slew, hold (6 ps margin) and setup (5 ps margin) and route again, in at
most eight rounds; fillers are laid anew. From its log::

    before: setup +5.44 ps, hold +2.88 ps, slew slack -118.0 ps
    3 kept nets over the slew limit opened: scan_en, mat3_tdata[50], mat3_tdata[33]
    round 1 kept: setup 5.99, hold 6.19, 879 pins at or over the 147 ps target
    rounds 2 and 6 undone (setup lost); round 9 kept: setup 5.09, hold 6.20, 607 pins
    after: setup +5.06 ps, hold +6.20 ps, slew slack -34.4 ps; 0 router violations
    final report: setup +6.80 ps SS, hold +11.97 ps SS and +7.52 ps FF, skew 66.6 ps

Sign-off after the ECO (``--only slack,electrical``)::

    OPEN  electrical   13 pins over at SS (3 at TT, 2 at FF);
                       worst load_slew71877/A 0.1967 ns, sol_tdata[236] 0.1852 ns
    PASS  slack        42 of 42 items passed (setup +1.8 ps, hold +4.1 ps at SS)

The ECO took the sign-off slew misses from 39 pins at SS to 13, and hold
on the input paths from 0.7 ps to 4.1 ps, but setup from 8.4 ps to 1.8 ps, on
an input path (``mat1_tdata[208]``) that the hold repair lengthened. The pins
left are long repair-buffer wires and the reserved ``sol_tdata[236]``, whose
buffer stands in the spine about 100 um of wire from its pin over a lane.
They are listed in ``signoff/pending``.

DRC of the top, from the windows of run 12
------------------------------------------

The sign-off command judges on ASAP7 only the DRC rules that stock blocks do
not break. ``V6.M7.AUX.2``, ``V7.M8.AUX.2`` and ``LIG.LISD.S.7`` are among
those it takes as stock, so they are noted and not judged. The 72
``M5.W.5`` and 14 ``M6.W.5`` markers of run 12's windows lie where a window's
cut ends a via's metal next to a router patch; the command counts only the
markers that touch their window. The two width rules, run on the whole of run
12's GDS in KLayout (the deck's own two lines, deep mode), found none.
